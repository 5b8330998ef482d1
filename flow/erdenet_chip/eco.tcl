# Chip ECO stage on the routed and filled database: the last setup and hold
# misses and the antenna breaks, mended in place and routed incrementally

source flow/common/setup.tcl
source flow/common/parasitics.tcl
source [file join $::level_dir finishing.tcl]
set ::clock_tree_built 1
load_stage [file join $::build_dir 11_fill.odb]
foreach corner {slow fast} {
    read_spef -corner $corner [file join $::build_dir parasitics 11_fill_$corner.spef]
}

set block [ord::get_db_block]
set changes [open [file join $::report_dir 12_eco_changes.txt] w]
puts $changes [format "before setup_slow_worst %.3f hold_fast_worst %.3f" \
    [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}] \
    [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]]
report_check_types -violators -max_slew -max_capacitance -max_fanout > [file join $::report_dir 12_eco_before_electrical.txt]

# ECO procedures
source flow/common/eco_procs.tcl
set ::eco_stage 12_eco

# Cells as routed
remove_fillers
set masters [cell_masters]

# Antenna pins of the routed chip
# repair_antennas routes its diodes' nets through an incremental global
# route of its own, which on this chip had not ended after 15 minutes. The
# diodes go in here instead, and their nets are routed with the ECO's.
set pins [antenna_pins [file join $::report_dir 12_eco_antennas_0.rpt]]
puts $changes "round 1: [llength $pins] gate pins break an antenna rule"

# Setup and hold
# No repair_design: on this chip it takes about 45 minutes over its 25,700
# nets (0.1 s a net with global-route parasitics). The slow nets and the
# clock fanout are mended in place beforehand.
global_route -start_incremental
buffer_slow_drivers 1.8 sg13g2_buf_4 12_eco_slew_before.txt eco_slew
split_clock_fanout 8 sg13g2_buf_16
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin $::hold_margin -setup_margin 0.0
insert_diodes $pins eco_antenna_diode_1

# Added and resized cells
set changed [changed_cells $masters]
place_and_route_again $changed 1 [nets_with_markers [file join $::report_dir 10_route_detail_drc.rpt]]

# Further antenna rounds
# Rerouted nets, the hold buffers' among them, can break the rule anew. A
# round of diodes costs a detailed route of a few minutes, and three rounds
# at most are run.
for {set round 2} {$round <= 3} {incr round} {
    set pins [antenna_pins [file join $::report_dir 12_eco_antennas_[expr {$round - 1}].rpt]]
    puts $changes "round $round: [llength $pins] gate pins break an antenna rule"
    if {[llength $pins] == 0} {
        break
    }
    global_route -start_incremental
    place_and_route_again [insert_diodes $pins eco_antenna_diode_$round] $round
}
# Repair on the routed wires
# The rounds above route several hundred nets again, and in the first
# complete run 81 of them came out over 1 mm longer, with slew, capacitance
# and slack misses of their own at sign-off. One more round reads the
# extracted wires, buffers the nets that are slow now, repairs setup and
# hold, gives the last antenna pins a diode, and routes those changes.
set masters [cell_masters]
read_routed_parasitics 12_eco_routed
set pins [antenna_pins [file join $::report_dir 12_eco_antennas_3.rpt]]
puts $changes "round 4: [llength $pins] gate pins break an antenna rule"
global_route -start_incremental
buffer_slow_drivers 1.8 sg13g2_buf_4 12_eco_slew_routed.txt eco_routed_slew
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin $::hold_margin -setup_margin 0.0
insert_diodes $pins eco_antenna_diode_4
place_and_route_again [changed_cells $masters] 4

check_antennas -report_file [file join $::report_dir 12_eco_antennas.rpt]
if {![design_is_routed]} {
    puts "eco: some nets are not routed"
}

# Fill again
filler_placement $::fill_cells
check_placement -verbose

save_stage 12_eco

# Slack after the ECO, extracted once the database is written
read_routed_parasitics 12_eco
puts $changes [format "after setup_slow_worst %.3f hold_fast_worst %.3f" \
    [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}] \
    [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]]
close $changes
report_check_types -violators -max_slew -max_capacitance -max_fanout > [file join $::report_dir 12_eco_after_electrical.txt]
report_stage 12_eco
