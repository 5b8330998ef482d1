# Output stream against the forwarded out_clk
# The port registers launch on out_clk_div, or on clk in capture, and the
# receiver captures on the next rising edge of out_clk, leaving it 45% of the
# out_clk period.

set stream_outputs [get_ports {out_data[*] out_valid out_frame_start}]
set stream_flags [get_ports {out_valid out_frame_start}]

if {$chip_mode in {func capture flow}} {
    set stream_budget [expr {0.45 * $stream_period}]
    set_output_delay -clock out_clk -max $stream_budget $stream_outputs
    set_output_delay -clock out_clk -min 0.0 $stream_outputs
}

# Divided clocks in the flow's own mode
# The flow loads both corners in one session, where out_clk_div and the
# forwarded out_clk take the slow corner's latency up to the divider at the
# fast corner too. The flow then shows out_* hold misses of about 5.6 ns and
# removal misses of 2.2 ns at the port registers that a session of one
# corner does not have, and its repair strung delay cells into their reset.
# Sign-off modes time these paths at each corner alone, so the flow leaves
# their hold and removal to them.
if {$chip_mode eq "flow"} {
    set_false_path -hold -to $stream_outputs
    set_false_path -hold -to [get_clocks out_clk_div]
}

# Stream flags in scan shift
# Only out_data[7:0] carry scan data in shift. The tester does not sample
# out_valid and out_frame_start then, so their paths are bounded instead.
if {$chip_mode eq "shift"} {
    set_max_delay 9.7 -ignore_clock_latency -to $stream_flags
    set_false_path -hold -to $stream_flags
}

# Held stream pins
# In the TAP modes the output stream's clock is held, so its pins keep their levels.
if {$chip_mode in {mbist jtag}} {
    set_case_analysis 0 $stream_outputs
}
