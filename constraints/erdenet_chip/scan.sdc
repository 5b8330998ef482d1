# Scan pins in shift
# Chains 0 to 7 enter on link_data[7:0] and leave on out_data[7:0]. The
# tester drives and strobes them within 40% of the shift period.

set scan_inputs [get_ports {link_data[0] link_data[1] link_data[2] link_data[3] link_data[4] link_data[5] link_data[6] link_data[7]}]
set scan_outputs [get_ports {out_data[*]}]

if {$chip_mode eq "shift"} {
    set scan_budget [expr {0.4 * $core_period}]
    set_input_delay -clock clk -max $scan_budget $scan_inputs
    set_input_delay -clock clk -min 0.0 $scan_inputs
    set_output_delay -clock clk -max $scan_budget $scan_outputs
    set_output_delay -clock clk -min 0.0 $scan_outputs
}

# Scan inputs in the flow's own mode
# The tester launches scan data with clk, in phase with link_clk in shift,
# and each chain's first flop sits on the link_clk tree, which ends later
# than the pad path. The flow holds clk and link_clk apart, so it times that
# hold against link_clk, and repair delays the path into each chain.
if {$chip_mode eq "flow"} {
    set_input_delay -clock link_clk -min 0.0 -add_delay $scan_inputs
}
