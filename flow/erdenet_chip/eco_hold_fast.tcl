# Fourth chip ECO stage: hold, removal and SRAM input slew at the fast
# corner alone, on the third stage's routed database and extraction.
#
# The ECO stages load both corners, and with both loaded the divided output
# clock takes the slow corner's latency up to its divider at the fast corner
# too. The third stage then read +0.040 ns where its one-corner report read
# -0.001 ns, at the decode reset's removal check on the output stream's
# flops. Here the fast corner is loaded alone, as sign-off loads it, and
# each endpoint under the margin gets a delay cell. With nothing short the
# stage changes no cell and routes nothing.
#
# The SRAMs allow 0.38 ns of input slew at the fast corner and 0.595 ns at
# the slow one, a closer pair than the cells' own slews follow. The third
# stage judges SRAM pins at the slow corner only, and the rebuild at bea7aa3
# left one metric SRAM's BIST address pin at 0.381 ns here.

source flow/common/setup.tcl
source [file join $::level_dir finishing.tcl]
set ::eco_stage 15_eco_hold_fast

# Fast corner alone, in func mode
define_corners fast
foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db [file join $::build_dir 14_eco_limits.odb]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
source $::platform_dir/setRC.tcl
source [file join $::level_dir settings.tcl]
apply_routing_settings
set_dont_use [concat {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2} $::env(FLOW_DONT_USE)]
read_spef -corner fast [file join $::build_dir parasitics 14_eco_limits_fast.spef]
source flow/common/eco_procs.tcl
source flow/common/eco_limit_procs.tcl

set changes [open [file join $::report_dir 15_eco_hold_fast_changes.txt] w]
fconfigure $changes -buffering line
puts $changes [format "before hold_fast_worst %.3f tns %.3f" \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
remove_fillers

# Cells as routed
set masters [cell_masters]
global_route -start_incremental

# SRAM inputs near their fast limit
# Outputs are judged by load in the third stage, so the load bound here is
# out of reach.
buffer_macro_pins [macro_pins_near_limits RM_IHPSG13_* 0.36 1.0] sg13g2_buf_8 sg13g2_buf_4 eco_fast_pin

# Delay cells at the short endpoints
# Setup is not loaded here, so only endpoints with 3 ns of setup slack at
# the fast corner take a cell. The delay cell costs about 0.25 ns there and
# under 1 ns at the slow corner.
delay_hold_endpoints 0.03 3.0 sg13g2_dlygate4sd3_1 3 eco_fast_hold

# Added cells placed and their nets routed
place_and_route_again [changed_cells $masters] 1

# Antenna rounds
for {set round 2} {$round <= 4} {incr round} {
    set pins [antenna_pins [file join $::report_dir 15_eco_hold_fast_antennas_[expr {$round - 1}].rpt]]
    puts $changes "round $round: [llength $pins] gate pins break an antenna rule"
    if {[llength $pins] == 0} {
        break
    }
    global_route -start_incremental
    place_and_route_again [insert_diodes $pins eco_fast_hold_antenna_diode_$round] $round
}
if {![design_is_routed]} {
    puts "15_eco_hold_fast: some nets are not routed"
}

# Fill, the database and its extraction
# Both corners' parasitics are written for the mode reports, and the fast
# one is read back for the stage's own figure.
filler_placement $::fill_cells
check_placement -verbose
save_stage 15_eco_hold_fast

set folder [file join $::build_dir parasitics]
set nominal [file join $folder 15_eco_hold_fast.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
write_spef $nominal
foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $nominal > [file join $folder 15_eco_hold_fast_$corner.spef]
}
read_spef -corner fast [file join $folder 15_eco_hold_fast_fast.spef]
report_check_types -violators -max_slew -max_capacitance > [file join $::report_dir 15_eco_hold_fast_after_electrical.txt]
puts $changes [format "after hold_fast_worst %.3f tns %.3f" \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
close $changes
