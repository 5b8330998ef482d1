# Clocks of every mode

set core_period [expr {$chip_mode eq "shift" ? 40.0 : 9.708}]
set link_period 40.0
set tck_period 100.0

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# Cell link clock, forwarded by the front end
# In shift it runs in phase with clk at the same period, so the two are timed
# together there.
if {$chip_mode in {func shift capture flow}} {
    create_clock -name link_clk -period $link_period [get_ports link_clk]
} else {
    # The link is idle while the TAP drives the chip, so its clock is held.
    set_case_analysis 0 [get_ports link_clk]
}

# Output stream clock
# The output stream's clock_mux passes clk divided by four, or clk itself in
# test mode, where its select (test_mode) is high. In shift and capture the
# port registers therefore run on clk with the rest of their chains, and
# out_clk follows clk. out_clk_div is defined on that cell's output and
# out_clk is its copy forwarded on the pin, so data and clock leave on one
# edge pair.
set stream_clock_cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *output_stream*u_cell]
if {[llength $stream_clock_cell] != 1} {
    error "clocks.sdc: expected one clock_mux cell in the output stream, found [llength $stream_clock_cell]"
}
set stream_clock_pin [get_pins -of_objects $stream_clock_cell -filter "direction == output"]
set stream_period [expr {$chip_mode in {func flow} ? 4 * $core_period : $core_period}]
switch $chip_mode {
    func -
    flow {
        if {$chip_mode eq "flow"} {
            # The flow leaves test_mode free but times the divided clock as in
            # functional use, so the mux's select is held here alone.
            set_case_analysis 0 [get_pins -of_objects $stream_clock_cell -filter "lib_pin_name == S"]
        }
        create_generated_clock -name out_clk_div -source [get_ports clk] -divide_by 4 $stream_clock_pin
        create_generated_clock -name out_clk -source $stream_clock_pin -master_clock out_clk_div -divide_by 1 [get_ports out_clk]
    }
    shift -
    capture {
        create_generated_clock -name out_clk -source $stream_clock_pin -master_clock clk -divide_by 1 [get_ports out_clk]
    }
    mbist -
    jtag {
        # The output stream is idle while the TAP drives the chip, so its clock is held.
        set_case_analysis 0 $stream_clock_pin
    }
}

# TAP clock
if {$chip_mode in {mbist jtag flow}} {
    create_clock -name tck -period $tck_period [get_ports tck]
} else {
    # The TAP is idle outside the TAP modes, so its clock is held.
    set_case_analysis 0 [get_ports tck]
}

# Margins
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
