# Second chip ECO stage on the first one's routed database: the SRAM pins'
# own slew and load limits, slow clock sinks, the hold misses that repair
# leaves, the nets that the router shorted to the supply straps, and the
# antenna breaks that all this rerouting brings

source flow/common/setup.tcl
source flow/common/parasitics.tcl
source [file join $::level_dir finishing.tcl]
set ::clock_tree_built 1
set ::eco_stage 13_eco_pins
load_stage [file join $::build_dir 12_eco.odb]
source flow/common/eco_procs.tcl
source flow/common/eco_limit_procs.tcl

set block [ord::get_db_block]
set changes [open [file join $::report_dir 13_eco_pins_changes.txt] w]
fconfigure $changes -buffering line
remove_fillers

# The first ECO's extraction
# Extracting here would leave wires that detailed routing then rejects as
# non-orthogonal (DRT-1010), so the first stage's SPEF is read instead.
proc read_first_extraction {} {
    foreach corner {slow fast} {
        read_spef -corner $corner [file join $::build_dir parasitics 12_eco_$corner.spef]
    }
}
read_first_extraction
puts $changes [format "before setup_slow_worst %.3f hold_slow_worst %.3f hold_fast_worst %.3f" \
    [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}] \
    [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e9}] \
    [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]]
report_check_types -violators -max_slew -max_capacitance -max_fanout > [file join $::report_dir 13_eco_pins_before_electrical.txt]

# Nets that the router shorted, planned and routed afresh
# The incremental global router plans a net again only when its pins have
# moved, so a net whose wires are taken up keeps its old guide, and every
# earlier round routed these nets into the same shorts. A full global route
# plans only the nets that have no wires, here in 15 seconds, but it drops
# the parasitics that were read, so the caller reads them again.
proc route_marked_nets {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts $::changes "round 1: [llength $nets] nets with markers planned and routed again"
    global_route -allow_congestion
    set_routing_layers -signal $::route_bottom_layer-$::route_top_layer
    detailed_route -output_drc [file join $::report_dir ${::eco_stage}_drc_1.rpt] \
        -droute_end_iter $::route_iterations -verbose 1
}

# Supply straps beside SRAM pin edges
# The router reached the channels from Metal5 over an SRAM by a wrong-way
# jog across the straps that run within 6 um of its pin edge, and shorted
# two nets there to VDD and VSS. Global routing keeps Metal5 off a band of
# 60 um along every SRAM's pin edge, so that fresh guides reach a channel
# on a vertical layer beside the bank.
foreach inst [block_instances] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] / 1000.0}]
    set right [expr {[$box xMax] / 1000.0}]
    if {[$inst getOrient] eq "MX"} {
        set top [expr {[$box yMax] / 1000.0}]
        set band [list $left [expr {$top - 60.0}] $right $top]
    } else {
        set bottom [expr {[$box yMin] / 1000.0}]
        set band [list $left $bottom $right [expr {$bottom + 60.0}]]
    }
    set_global_routing_region_adjustment $band -layer Metal5 -adjustment 1.0
}

# Nets shorted by the router
# They are routed first, while the channel mouths beside the banks still
# have room. In the run that routed them after the SRAM pin buffers, the
# buffers' nets had taken that room, and the shorts stayed. Their own
# parasitics stay the first extraction's.
route_marked_nets [nets_with_markers [file join $::report_dir 12_eco_drc_4.rpt]]
read_first_extraction

# Cells as routed
set masters [cell_masters]

# SRAM pins, clock sinks, setup and hold
global_route -start_incremental
buffer_macro_pins [macro_pin_violators RM_IHPSG13_* 13_eco_pins_macro_pins.txt] sg13g2_buf_8 sg13g2_buf_4 eco_pin
buffer_far_clock_sinks 0.18 sg13g2_buf_8 eco_clock_sink
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin $::hold_margin -setup_margin 0.0
delay_hold_endpoints 0.02 2.0 sg13g2_dlygate4sd3_1 3 eco_hold

# Added and resized cells
place_and_route_again [changed_cells $masters] 2

# Antenna rounds, fill, the database and its extraction
finish_eco_stage 3 5 eco_pins_antenna_diode
