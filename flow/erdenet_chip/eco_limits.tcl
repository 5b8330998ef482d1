# Third chip ECO stage on the second one's routed database: the SRAM pins
# and clock sinks that rerouting left at or near their limits, and the few
# hold endpoints short at sign-off. Only the nets of the cells it adds are
# routed again, since a broader round rerouted long nets into the engines'
# ports and lost setup there.

source flow/common/setup.tcl
source flow/common/parasitics.tcl
source [file join $::level_dir finishing.tcl]
set ::clock_tree_built 1
set ::eco_stage 14_eco_limits
load_stage [file join $::build_dir 13_eco_pins.odb]
source flow/common/eco_procs.tcl
source flow/common/eco_limit_procs.tcl

set changes [open [file join $::report_dir 14_eco_limits_changes.txt] w]
fconfigure $changes -buffering line
remove_fillers

# The second ECO's extraction
# As in that stage, this database is not extracted before detailed routing.
foreach corner {slow fast} {
    read_spef -corner $corner [file join $::build_dir parasitics 13_eco_pins_$corner.spef]
}
puts $changes [format "before setup_slow_worst %.3f hold_slow_worst %.3f hold_fast_worst %.3f" \
    [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}] \
    [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e9}] \
    [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]]
report_check_types -violators -max_slew -max_capacitance -max_fanout > [file join $::report_dir 14_eco_limits_before_electrical.txt]

# Cells as routed
set masters [cell_masters]
global_route -start_incremental

# SRAM pins near their limits
# On the second stage's wires, 6 inputs stood at up to 0.598 ns of slew and
# 2 outputs at up to 73 fF. Pins above 0.56 ns or 58 fF are buffered here.
buffer_macro_pins [macro_pins_near_limits RM_IHPSG13_* 0.56 0.058] sg13g2_buf_8 sg13g2_buf_4 eco_limit_pin

# Clock sinks near the typical-corner limit
# Sign-off holds clock slew to 150 ps at the typical corner, which is about
# 185 ps at the slow corner here. Sinks above 165 ps at the slow corner get
# a buffer, link_clk's too unless they serve the link ports.
buffer_far_clock_sinks 0.165 sg13g2_buf_8 eco_limit_sink {clk link_clk}

# Slow gates on the worst paths
buffer_slow_gates_on_paths 0.1 0.8 sg13g2_buf_4 eco_limit_gate

# Far loads of slow nets
# On the 3,460 um die two decision_data nets ran about 800 um from the
# second stage's buffer beside their SRAM read flops to the demapper's
# gates, at 3.2 ns of slew against sign-off's 2.5 ns.
buffer_far_loads 2.0 300.0 sg13g2_buf_4 14_eco_limits_far_loads.txt eco_limit_far

# Setup, then hold at the few short endpoints
# Setup is repaired to a margin of 0.1 ns, since rerouting the changed nets
# took up to 24 ps back on the 2,700 um core. No hold repair over the whole
# design: at a margin of 0.1 ns it rerouted 685 nets in a trial and lost
# 2 ns of setup.
repair_timing -setup -setup_margin 0.1 -repair_tns 100
delay_hold_endpoints 0.03 1.0 sg13g2_dlygate4sd3_1 3 eco_limit_hold

# Added and resized cells
place_and_route_again [changed_cells $masters] 1

# Antenna rounds, fill, the database and its extraction
finish_eco_stage 2 4 eco_limit_antenna_diode
