# ECO stage on the routed and filled database: the last hold, setup and slew
# misses, repaired in place and routed incrementally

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

# Cells as routed
remove_fillers
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repairs
# Setup is repaired on global-route parasitics, which ran 0.36 ns optimistic
# on the ACS array's branch-metric paths of the 1,180 um engine. The repair
# stopped at +0.087 ns there, where the extracted slack was -0.270 ns.
set eco_setup_margin 0.5
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $::hold_margin -setup_margin $eco_setup_margin

# Added and resized cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
        lappend changed $inst
        puts $changes "added $name $master"
    } elseif {[dict get $masters $name] ne $master} {
        lappend changed $inst
        puts $changes "resized $name [dict get $masters $name] to $master"
    }
}
puts $changes "[llength $changed] cells added or resized"

# Legal places for the changed cells alone
# Every other cell is locked, so that no routed cell moves.
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed go, and are routed again
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $nets} {
            lappend nets $net
        }
    }
}
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts $changes "[llength $nets] nets routed again"
global_route -end_incremental -congestion_report_file [file join $::report_dir 12_eco_congestion.rpt]

if {[llength $nets] > 0} {
    set_routing_layers -signal $::route_bottom_layer-$::route_top_layer
    proc route_in_detail {} {
        detailed_route -output_drc [file join $::report_dir 12_eco_drc.rpt] \
            -droute_end_iter $::route_iterations -verbose 1
    }
    route_in_detail
    set round 0
    while {[check_antennas -report_file [file join $::report_dir 12_eco_antennas.rpt]] > 0 && $round < 3} {
        repair_antennas $::antenna_diode -iterations $::antenna_iterations -ratio_margin $::antenna_ratio_margin
        route_in_detail
        incr round
    }
}
if {![design_is_routed]} {
    error "eco: some nets are not routed"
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
