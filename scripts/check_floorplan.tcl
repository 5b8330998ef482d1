# The placed engine and the flow's settings against the plan's floorplan and scan targets

source flow/common/setup.tcl
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "6_detail_place"}]
load_stage [file join $::build_dir $stage.odb] func

# Targets
# The engine is 900 x 1180 um, for about 50% cell density around its two
# survivor SRAMs. The bound leaves room for the clock tree and the repairs
# still to come.
set die_target {900.0 1180.0}
set cell_density_max 0.55
set halo 10.0
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set signal_layers {Metal2 Metal5}
set supply_pin_layer TopMetal1
set chain_count 8

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set misses {}
proc miss {text} {
    lappend ::misses $text
    puts "MISS $text"
}
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

set srams {}
foreach inst [block_instances] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}

# Planted faults
# CHECK_FAULT plants one fault, to show that the checks below catch it.
set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]
switch $fault {
    "" {}
    moved_macro {
        set inst [lindex $srams 0]
        lassign [$inst getOrigin] x y
        $inst setPlacementStatus PLACED
        $inst setOrigin [expr {$x - 50 * $dbu}] $y
        $inst setPlacementStatus FIRM
    }
    flipped_macro {
        set inst [lindex $srams 0]
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MX" : "R0"}]
        $inst setPlacementStatus FIRM
    }
    wrong_layer {
        set_routing_layers -signal Metal2-TopMetal1
    }
    default {
        error "check_floorplan: unknown CHECK_FAULT $fault"
    }
}

# Die and core
set die [$block getDieArea]
set core [$block getCoreArea]
if {abs([um [$die dx]] - [lindex $die_target 0]) > 1.0 || abs([um [$die dy]] - [lindex $die_target 1]) > 1.0} {
    miss "die is [um [$die dx]] x [um [$die dy]] um, the plan has [join $die_target { x }]"
}

# Utilization as the plan counts it: cells and SRAMs over the core
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set cell_density [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2), cell density %.1f%%" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $cell_density}]]
if {$cell_density > $cell_density_max} {
    miss [format "cell density %.1f%% is over %.0f%%" [expr {100 * $cell_density}] [expr {100 * $cell_density_max}]]
}

# SRAMs: north upright, south mirrored, both flush east, pins to the array
if {[llength $srams] != 2} {
    miss "[llength $srams] $sram_master instances, the plan has two"
} else {
    set by_height [lsort -integer -index 1 [lmap inst $srams {list $inst [[$inst getBBox] yMin]}]]
    lassign [lmap entry $by_height {lindex $entry 0}] south north
    foreach {inst side orient} [list $north north R0 $south south MX] {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} {
            miss "$side SRAM $name is [$inst getOrient], its pins face the array only as $orient"
        }
        if {[$box xMax] != [$core xMax]} {
            miss "$side SRAM $name ends at x [um [$box xMax]], not on the core's east edge [um [$core xMax]]"
        }
        set edge [expr {$side eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
        if {!$edge} {
            miss "$side SRAM $name is not flush with the core's $side edge"
        }
    }
}

# Halos and pin channels
foreach sram $srams {
    set box [$sram getBBox]
    set x0 [expr {[$box xMin] - $halo * $dbu}]
    set y0 [expr {[$box yMin] - $halo * $dbu}]
    set x1 [expr {[$box xMax] + $halo * $dbu}]
    set y1 [expr {[$box yMax] + $halo * $dbu}]
    set inside 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            incr inside
        }
    }
    if {$inside > 0} {
        miss "$inside cells lie within the ${halo} um halo of [$sram getName]"
    }
    set pin_edge [expr {[$sram getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
    set channel 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage isSoft] && [$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax]
            && ([$area yMin] == $pin_edge + $halo * $dbu || [$area yMax] == $pin_edge - $halo * $dbu)} {
            set channel 1
        }
    }
    if {!$channel} {
        miss "no soft blockage along the pin channel of [$sram getName]"
    }
}

# Ports: signals on the west edge on Metal2 to Metal5, supplies on TopMetal1
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne $supply_pin_layer} {
                    miss "supply pin $name has a shape on $layer, not $supply_pin_layer"
                }
            } else {
                if {[$box xMin] != [$die xMin]} {
                    miss "port $name is not on the west edge"
                }
                set level [[$tech findLayer $layer] getRoutingLevel]
                if {$level < [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
                    || $level > [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]} {
                    miss "port $name is on $layer"
                }
            }
        }
    }
}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        miss "no $net pins for the chip to join"
    }
}

# Routing layers of the flow
set min_layer [$tech findRoutingLayer [$block getMinRoutingLayer]]
set max_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
if {$min_layer eq "NULL" || $max_layer eq "NULL"} {
    miss "the database holds no signal routing layers"
} elseif {[list [$min_layer getName] [$max_layer getName]] ne $signal_layers} {
    miss "signal routing layers are [$min_layer getName] to [$max_layer getName], the plan has [join $signal_layers { to }]"
}

# Scan: every flop a scan flop, chains from scan_in to scan_out of equal length
set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
        dict set scan_flops [$inst getName] 0
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GATE] eq "NULL" && [$master findMTerm Q] ne "NULL"} {
        incr plain_flops
    }
}
if {$plain_flops > 0} {
    miss "$plain_flops flops are not scan flops"
}
# The next scan flop or the chain's end from a net, through the buffers that
# port buffering and repair put on chain nets
proc chain_step {net end} {
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
        set next_nets {}
        foreach net $nets {
            if {$net eq $end} {
                return end
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
                    return [$iterm getInst]
                }
            }
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
                    foreach out [[$iterm getInst] getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next_nets [$out getNet]
                        }
                    }
                }
            }
        }
        set nets $next_nets
    }
    return none
}

set scan_enable [[$block findBTerm scan_en] getNet]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set end [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set step [expr {$net eq "NULL" ? "none" : [chain_step $net $end]}]
    while {$step ni {end none} && $length <= [dict size $scan_flops]} {
        dict incr scan_flops [$step getName]
        incr length
        set step [chain_step [[$step findITerm Q] getNet] $end]
    }
    if {$step ne "end"} {
        miss "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    }
    lappend lengths $length
}

# Scan enable reaches every scan flop, through buffers only
set enabled 0
foreach name [dict keys $scan_flops] {
    set net [[[$block findInst $name] findITerm SCE] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL" && $net ne $scan_enable} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq $scan_enable} {
        incr enabled
    }
}
if {$enabled != [dict size $scan_flops]} {
    miss "[expr {[dict size $scan_flops] - $enabled}] scan flops are not enabled by scan_en"
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
set repeated [llength [lsearch -all -not [dict values $scan_flops] {[01]}]]
if {$unchained > 0 || $repeated > 0} {
    miss "$unchained scan flops are in no chain and $repeated in more than one"
}
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    miss "chain lengths [join $lengths {, }] differ by more than one flop"
}
puts "scan flops [dict size $scan_flops], chain lengths [join $lengths {, }]"

if {[llength $misses] > 0} {
    puts "check_floorplan: [llength $misses] misses"
    exit 1
}
puts "check_floorplan: all targets met"
