# Hold repair with the fast corner alone, in one sign-off mode
# With both corners in one session the divided clock out_clk_div takes the
# slow corner's latency up to its divider at the fast corner too. The flow's
# own repair therefore leaves that clock's hold and removal to this stage,
# which reads the fast corner alone, as sign-off does. Setup at the slow
# corner is judged again by the stages that follow.

source flow/common/setup.tcl
source [file join $::level_dir finishing.tcl]
set mode $::env(FLOW_HOLD_MODE)
set database [file join $::build_dir $::env(FLOW_HOLD_FROM).odb]

define_corners fast
foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $database
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
source $::platform_dir/setRC.tcl
source [file join $::level_dir settings.tcl]
set_dont_use [concat {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2} $::env(FLOW_DONT_USE)]
estimate_parasitics -placement

set report [open [file join $::report_dir 8_hold_$mode.txt] w]
puts $report [format "before hold_fast_worst %.3f tns %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts $report [format "after hold_fast_worst %.3f tns %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
close $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> [file join $::report_dir 8_hold_$mode.txt]

global_connect
write_db [file join $::build_dir $::env(FLOW_HOLD_TO).odb]
