# The chip against the targets that sign-off does not measure (openroad)

package require json

set report_lines {}
set misses 0
proc judge {passed item text} {
    set line "[expr {$passed ? "PASS" : "MISS"}] [format %-22s $item] $text"
    lappend ::report_lines $line
    puts $line
    if {!$passed} {
        incr ::misses
    }
}

proc finish {} {
    set stream [open $::env(TARGETS_REPORT) w]
    puts $stream "database $::env(TARGETS_DATABASE), engine $::env(TARGETS_ENGINE_DATABASE)"
    foreach line $::report_lines {
        puts $stream $line
    }
    puts $stream "check_targets: $::misses misses"
    close $stream
    puts "check_targets: $::misses misses, see $::env(TARGETS_REPORT)"
    exit [expr {$::misses > 0}]
}

foreach name {TARGETS_DATABASE TARGETS_ENGINE_DATABASE TARGETS_LIBERTY TARGETS_SDC TARGETS_SIGNOFF TARGETS_REPORT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "check_targets: $name is not set"
        exit 1
    }
}
file mkdir [file dirname $::env(TARGETS_REPORT)]
foreach file [list $::env(TARGETS_DATABASE) $::env(TARGETS_ENGINE_DATABASE)] {
    if {![file isfile $file]} {
        judge 0 database "$file is missing, so no target can be checked"
        finish
    }
}

read_db $::env(TARGETS_DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set engine_db [odb::dbDatabase_create]
odb::read_db $engine_db $::env(TARGETS_ENGINE_DATABASE)
set engine_block [[$engine_db getChip] getBlock]

proc um {value} {
    return [expr {$value / $::dbu}]
}

proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Utilization
# The plan counts the standard cells of both levels and every SRAM over the
# chip's core, fill and decap excluded.
proc block_areas {block} {
    set areas {cells 0.0 cell_count 0 srams 0.0 sram_count 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
            dict set areas cells [expr {[dict get $areas cells] + [master_area $master]}]
            dict incr areas cell_count
        } elseif {[string match RM_IHPSG13_* [$master getName]]} {
            dict set areas srams [expr {[dict get $areas srams] + [master_area $master]}]
            dict incr areas sram_count
        }
    }
    return $areas
}

set engine_name [$engine_block getName]
set engines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $engine_name} {
        lappend engines $inst
    }
}
set chip_areas [block_areas $block]
set engine_areas [block_areas $engine_block]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set used [expr {[dict get $chip_areas cells] + [dict get $chip_areas srams]
    + [llength $engines] * ([dict get $engine_areas cells] + [dict get $engine_areas srams])}]
set utilization [expr {100.0 * $used / $core_area}]
set utilization_target 53.0
judge [expr {abs($utilization - $utilization_target) < 0.5}] utilization [format \
    "%.1f%%, %.0f um2 of cells and SRAMs (%d chip cells, %d engines of %d cells, %d SRAMs) over %.0f um2 of core (requirements: %.0f%%, to the percent)" \
    $utilization $used [dict get $chip_areas cell_count] [llength $engines] [dict get $engine_areas cell_count] \
    [expr {[dict get $chip_areas sram_count] + [llength $engines] * [dict get $engine_areas sram_count]}] $core_area $utilization_target]

# Square core, to one row
set row_height 0.0
foreach row [$block getRows] {
    if {[[$row getSite] getClass] eq "CORE"} {
        set row_height [um [[$row getSite] getHeight]]
        break
    }
}
set difference [expr {abs($core_width - $core_height)}]
judge [expr {$difference <= $row_height}] "square core" [format \
    "%.2f x %.2f um, %.2f um apart (requirements: square, to one %.2f um row)" $core_width $core_height $difference $row_height]

# Die, and the gap between core and pads that holds the core ring
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_target 3460.0
set ring_gap 40.0
proc side_of {box die} {
    set distances [list \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

set inner_edges {}
set pads {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match PAD* $type] || $type eq "PAD_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    set side [side_of $box $die]
    lappend pads $inst $side
    set edge [dict get [list west [$box xMax] east [$box xMin] south [$box yMax] north [$box yMin]] $side]
    if {![dict exists $inner_edges $side]} {
        dict set inner_edges $side $edge
    } elseif {$side in {west south}} {
        dict set inner_edges $side [expr {max([dict get $inner_edges $side], $edge)}]
    } else {
        dict set inner_edges $side [expr {min([dict get $inner_edges $side], $edge)}]
    }
}
set gaps {}
foreach {side core_edge sign} [list west [$core xMin] 1 east [$core xMax] -1 south [$core yMin] 1 north [$core yMax] -1] {
    if {[dict exists $inner_edges $side]} {
        dict set gaps $side [um [expr {$sign * ($core_edge - [dict get $inner_edges $side])}]]
    } else {
        dict set gaps $side 0.0
    }
}
set smallest_gap [tcl::mathfunc::min {*}[dict values $gaps]]
judge [expr {abs($die_width - $die_target) <= 1.0 && abs($die_height - $die_target) <= 1.0 && $smallest_gap >= $ring_gap}] die [format \
    "%.2f x %.2f um, core to pads %s um (plan: %.0f um square, %.0f um for the core ring)" $die_width $die_height \
    [join [lmap {side gap} $gaps {format "%s %.1f" $side $gap}] ", "] $die_target $ring_gap]

# Pads on each side
# Signal pads by interface as the requirements place them, supply pads as
# the plan counts them per side.
set planned_supplies {
    west {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 2 sg13g2_IOPadIOVss 2}
    east {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 2 sg13g2_IOPadIOVss 2}
    north {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
    south {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
}
set port_sides {
    link_* west
    out_* east
    clk north rst_n north spi_* north
    tck south tms south tdi south tdo south test_mode south scan_en south
}
set signal_count 0
set wrong_sides {}
set supply_counts {}
foreach {inst side} $pads {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "PAD_POWER"} {
        dict incr supply_counts "$side $master"
        continue
    }
    set pad_pin [$inst findITerm pad]
    set ports [expr {$pad_pin eq "NULL" || [$pad_pin getNet] eq "NULL" ? {} : [[$pad_pin getNet] getBTerms]}]
    if {[llength $ports] != 1} {
        lappend wrong_sides "[$inst getName] (no port)"
        continue
    }
    incr signal_count
    set port [[lindex $ports 0] getName]
    set expected ""
    foreach {pattern planned_side} $port_sides {
        if {$expected eq "" && [string match $pattern $port]} {
            set expected $planned_side
        }
    }
    if {$expected ne $side} {
        lappend wrong_sides "$port on $side"
    }
}
set supply_misses {}
dict for {side planned} $planned_supplies {
    dict for {master count} $planned {
        set found [expr {[dict exists $supply_counts "$side $master"] ? [dict get $supply_counts "$side $master"] : 0}]
        if {$found != $count} {
            lappend supply_misses "$side $found $master for $count"
        }
    }
}
judge [expr {$signal_count == 43 && [llength $wrong_sides] == 0 && [llength $supply_misses] == 0}] "pads" [format \
    "%d signal pads, %d on the wrong side%s, %d supply pads, %d sides off the plan%s (requirements: 43 signal pads, link west, stream east, control and test north and south, six of each supply)" \
    $signal_count [llength $wrong_sides] [expr {[llength $wrong_sides] ? " ([join [lrange $wrong_sides 0 4] {, }])" : ""}] \
    [tcl::mathop::+ 0 {*}[dict values $supply_counts]] [llength $supply_misses] \
    [expr {[llength $supply_misses] ? " ([join [lrange $supply_misses 0 3] {, }])" : ""}]]

# Scan chains
# Chains are followed by connectivity from each link_data pad through scan
# data pins (SCD), lockup latch inputs and engine segments to the output
# multiplexer of its out_data pad. Buffers, delay cells and inverters on the
# way are passed through.
proc repeater {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc latch {inst} {
    return [regexp {^sg13g2_dl[hl]} [[$inst getMaster] getName]]
}

# Chain pins that a net reaches: {kind iterm-or-bterm}
proc chain_loads {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found [list flop $iterm]
        } elseif {$pin eq "D" && [latch $inst]} {
            lappend found [list latch $iterm]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
            lappend found [list segment $iterm]
        } elseif {[info exists ::end_muxes([$inst getName])] && $pin in {A0 A1}} {
            # The pad's last flop may feed both inputs, as scan and as functional data.
            if {[lsearch -exact -index 0 $found end] < 0} {
                lappend found [list end $iterm]
            }
        } elseif {[repeater $inst] && $depth < 32} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[chain_loads [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm]
        }
    }
    return $found
}

# Clock ports behind a clock pin, with the number of inversions on the way
# Clock buffers, inverters and gates pass their clock input, a multiplexer
# both data inputs, a divider flop its clock and a pad its own pin.
proc clock_sources {net {depth 0}} {
    if {$depth > 64} {
        return {}
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list [list [$bterm getName] 0]]
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set inverting [string match sg13g2_inv* $master]
    set found {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getIoType] eq "OUTPUT" || [$iterm getNet] eq "NULL" || $pin ni {A A0 A1 CLK pad}} {
            continue
        }
        foreach source [clock_sources [$iterm getNet] [expr {$depth + 1}]] {
            lassign $source port inversions
            lappend found [list $port [expr {$inversions + $inverting}]]
        }
    }
    return [lsort -unique $found]
}

proc clock_domain {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return "none"
    }
    set sources [clock_sources [$iterm getNet]]
    if {[llength [lsort -unique [lmap source $sources {lindex $source 0}]]] != 1} {
        return "unclear ([join $sources {, }])"
    }
    return [lindex $sources 0 0]
}

proc rising {inst} {
    set sources [clock_sources [[$inst findITerm CLK] getNet]]
    return [expr {[llength $sources] > 0 && [llength [lsearch -all -index 1 $sources {*[13579]}]] == 0}]
}

# Engine segments, from each scan_in port to its scan_out port
set engine_flops 0
foreach inst [$engine_block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr engine_flops
    }
}
set segments {}
set segment_problems {}
set chain_count 8
for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$engine_block findBTerm "scan_in\[$index\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set flops 0
    while {$net ne "NULL"} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            lappend segment_problems "segment $index branches or breaks after $flops flops"
            break
        }
        lassign [lindex $loads 0] kind pin
        if {$kind eq "port"} {
            if {[$pin getName] ne "scan_out\[$index\]"} {
                lappend segment_problems "segment $index ends on [$pin getName]"
            }
            break
        }
        if {$kind ne "flop"} {
            lappend segment_problems "segment $index reaches a $kind"
            break
        }
        incr flops
        set net [[[$pin getInst] findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
        lappend segment_problems "segment $index has no start or an open flop"
    }
    lappend segments $flops
}

# Output multiplexer of each chain's out_data pad
array set end_muxes {}
set chain_problems $segment_problems
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "out_data\[$chain\]"]
    set mux ""
    if {$bterm ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
            set pad_input [[$iterm getInst] findITerm c2p]
            if {$pad_input ne "NULL" && [$pad_input getNet] ne "NULL"} {
                set driver [[$pad_input getNet] getFirstOutput]
                if {$driver ne "NULL" && [string match sg13g2_mux2* [[[$driver getInst] getMaster] getName]]} {
                    set mux [[$driver getInst] getName]
                }
            }
        }
    }
    if {$mux eq ""} {
        lappend chain_problems "no multiplexer drives the pad of out_data\[$chain\]"
    } else {
        set end_muxes($mux) $chain
    }
}

# Chip chains
set chip_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr chip_flops
    }
}
set chain_lines {}
set lengths {}
set complete 0
set chained_chip_flops 0
set engine_domain [expr {[llength $engines] ? [clock_domain [lindex $engines 0] clk] : "none"}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "link_data\[$chain\]"]
    set net "NULL"
    if {$bterm ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
            set pad_output [[$iterm getInst] findITerm p2c]
            if {$pad_output ne "NULL"} {
                set net [$pad_output getNet]
            }
        }
    }
    if {$net eq "NULL"} {
        lappend chain_problems "chain $chain: no pad output on link_data\[$chain\]"
        lappend lengths 0
        continue
    }

    # Elements in order: {kind domain name}
    set elements {}
    set flops 0
    set ended 0
    while {[llength $elements] <= $chip_flops + $chain_count * [llength $engines]} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_problems "chain $chain branches or breaks after $flops flops"
            break
        }
        lassign [lindex $loads 0] kind pin
        if {$kind eq "port"} {
            lappend chain_problems "chain $chain reaches the port [$pin getName] without its multiplexer"
            break
        }
        set inst [$pin getInst]
        if {$kind eq "end"} {
            if {$end_muxes([$inst getName]) != $chain} {
                lappend chain_problems "chain $chain ends at the pad of out_data\[$end_muxes([$inst getName])\]"
            } else {
                incr complete
            }
            set ended 1
            break
        }
        switch $kind {
            flop {
                lappend elements [list flop [clock_domain $inst CLK] [$inst getName]]
                incr flops
                incr chained_chip_flops
                set net [[$inst findITerm Q] getNet]
            }
            latch {
                lappend elements [list latch [clock_domain $inst GATE_N] [$inst getName]]
                set net [[$inst findITerm Q] getNet]
            }
            segment {
                set index [string range [[$pin getMTerm] getName] 8 end-1]
                lappend elements [list segment $engine_domain "[$inst getName]/$index"]
                incr flops [lindex $segments $index]
                set net [[$inst findITerm "scan_out\[$index\]"] getNet]
            }
        }
        if {$net eq "NULL"} {
            lappend chain_problems "chain $chain is open after [lindex $elements end 2]"
            break
        }
    }
    lappend lengths $flops

    # Lockup latches
    # A latch must separate flops of clk and link_clk, and must follow an
    # engine segment that a chip flop follows.
    set previous ""
    set latched 0
    set latch_count 0
    set segment_count 0
    set missing {}
    foreach element $elements {
        lassign $element kind domain name
        if {[string match unclear* $domain] || $domain eq "none"} {
            lappend chain_problems "chain $chain: the clock of $name is $domain"
        }
        if {$kind eq "latch"} {
            set latched 1
            incr latch_count
            continue
        }
        if {$previous ne "" && !$latched} {
            lassign $previous previous_kind previous_domain previous_name
            if {$domain ne $previous_domain} {
                lappend missing "$previous_name ($previous_domain) to $name ($domain)"
            } elseif {$previous_kind eq "segment" && $kind eq "flop"} {
                lappend missing "engine segment $previous_name to $name"
            }
        }
        if {$kind eq "segment"} {
            incr segment_count
        }
        set previous $element
        set latched 0
    }
    if {[llength $missing] > 0} {
        lappend chain_problems "chain $chain has no lockup latch at [join $missing {, }]"
    }

    # The chain ends on a rising-edge chip flop beside its pad.
    set last [lindex $elements end]
    if {$ended && ([lindex $last 0] ne "flop" || ![rising [$block findInst [lindex $last 2]]])} {
        lappend chain_problems "chain $chain ends on [lindex $last 2], not on a rising-edge chip flop"
    }
    lappend chain_lines [format "chain %d: %d flops, %d lockup latches, %d engine segments" $chain $flops $latch_count $segment_count]
}

set chained_engine_flops [tcl::mathop::+ 0 {*}$segments]
if {$chained_chip_flops != $chip_flops} {
    lappend chain_problems "[expr {$chip_flops - $chained_chip_flops}] of $chip_flops chip scan flops are in no chain"
}
if {$chained_engine_flops != $engine_flops} {
    lappend chain_problems "[expr {$engine_flops - $chained_engine_flops}] of $engine_flops engine scan flops are in no segment"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
judge [expr {$complete == $chain_count && [llength $chain_problems] == 0}] "scan chains" [format \
    "%d chains from link_data to out_data pads, engine segments %s (requirements: eight chains, a lockup latch at every domain crossing)" \
    $complete [join $segments {, }]]
foreach line $chain_lines {
    lappend ::report_lines "     $line"
    puts "     $line"
}
foreach problem $chain_problems {
    lappend ::report_lines "     $problem"
    puts "     $problem"
}
judge [expr {$spread <= 1.0}] "chain lengths" [format "%d to %d flops, %.2f%% apart (requirements: within 1%%)" $shortest $longest $spread]

# Signal layers
# Signal and clock wires stay on Metal1 to Metal5, as the requirements set.
# Each port's pin lies on its bond pad's TopMetal2 by the kit's pad design,
# so pins are left out and only wires are read.
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set high_nets {}
set wired_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
        continue
    }
    incr wired_nets
    set decoder [odb::new_dbWireDecoder]
    $decoder begin [$net getWire]
    set highest ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        }
        if {$layer ne "NULL" && [$layer getName] ni $signal_layers} {
            set highest [$layer getName]
            break
        }
    }
    odb::delete_dbWireDecoder $decoder
    if {$highest ne ""} {
        lappend high_nets "[$net getName] on $highest"
    }
}
judge [expr {$wired_nets > 0 && [llength $high_nets] == 0}] "signal layers" [format \
    "%d of %d routed signal and clock nets have wires above Metal5%s (requirements: signals on Metal1 to Metal5)" \
    [llength $high_nets] $wired_nets [expr {[llength $high_nets] ? ", [join [lrange $high_nets 0 4] {, }]" : ""}]]

# IR drop shares
# Each level's static drop at the workload's power comes from its own
# sign-off run, which must be of the database checked here. Drops add and
# scale with current, so at 1.25 times the power the two together must stay
# within 2% on each rail.
proc file_hash {file} {
    return [lindex [exec sha256sum $file] 0]
}

proc level_drops {level database} {
    set folder [file join $::env(TARGETS_SIGNOFF) $level]
    set file [file join $folder report.json]
    if {![file isfile $file]} {
        return [list error "no sign-off report $file"]
    }
    set stream [open $file]
    set report [json::json2dict [read $stream]]
    close $stream
    set recorded ""
    dict for {input hash} [dict get $report inputs] {
        if {[file normalize $input] eq [file normalize $database]} {
            set recorded $hash
        }
    }
    if {$recorded ne [file_hash $database]} {
        return [list error "$file is not from $database as it stands"]
    }
    if {![dict exists $report checks ir]} {
        return [list error "$file holds no ir check"]
    }
    set drops {}
    foreach item [dict get $report checks ir items] {
        if {[regexp {^drop/(\S+)$} [dict get $item name] -> net] && [regexp {^([-0-9.eE+]+) %} [dict get $item text] -> share]} {
            dict set drops $net $share
        }
    }
    if {![dict exists $drops VDD] || ![dict exists $drops VSS]} {
        set first [lindex [dict get $report checks ir items] 0]
        return [list error "no drop on VDD and VSS in $file ([expr {$first eq "" ? "no items" : [dict get $first text]}])"]
    }
    if {![file isdirectory [file join $folder ir]]} {
        return [list error "no ir folder beside $file"]
    }
    return [list drops $drops]
}

set share_limits {viterbi_engine 0.5 erdenet_chip 1.1}
set level_databases [list viterbi_engine $::env(TARGETS_ENGINE_DATABASE) erdenet_chip $::env(TARGETS_DATABASE)]
set level_drops {}
dict for {level database} $level_databases {
    set limit [dict get $share_limits $level]
    lassign [level_drops $level $database] kind value
    if {$kind eq "error"} {
        judge 0 "IR drop $level" "cannot be read: $value (requirements: $limit% of the 2% at 1.25 times the power)"
        continue
    }
    dict set level_drops $level $value
    set worst [tcl::mathfunc::max {*}[dict values $value]]
    judge [expr {$worst <= $limit}] "IR drop $level" [format "VDD %.3f%%, VSS %.3f%% at the workload's power (plan: %.1f%%)" \
        [dict get $value VDD] [dict get $value VSS] $limit]
}
if {[dict size $level_drops] == 2} {
    set totals {}
    foreach net {VDD VSS} {
        dict set totals $net [expr {1.25 * ([dict get $level_drops viterbi_engine $net] + [dict get $level_drops erdenet_chip $net])}]
    }
    judge [expr {[tcl::mathfunc::max {*}[dict values $totals]] <= 2.0}] "IR drop total" [format \
        "VDD %.3f%%, VSS %.3f%%, engine and chip together at 1.25 times the power (requirements: 2%% on each rail)" \
        [dict get $totals VDD] [dict get $totals VSS]]
} else {
    judge 0 "IR drop total" "cannot be formed without both levels' drops (requirements: 2% on each rail at 1.25 times the power)"
}

# link_clk insertion delay
# The latency of the rising edge at every link_clk register, from the pad
# through the built tree, at the slow corner in mode func.
set insertion_limit 3.5
set tree_built 0
foreach net [$block getNets] {
    if {[string match clknet_* [$net getName]]} {
        set tree_built 1
        break
    }
}
if {!$tree_built} {
    judge 0 "link_clk insertion" "cannot be measured, [file tail $::env(TARGETS_DATABASE)] has no clock tree (requirements: at most $insertion_limit ns)"
    finish
}
if {[catch {
    foreach lib $::env(TARGETS_LIBERTY) {
        read_liberty $lib
    }
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    foreach sdc $::env(TARGETS_SDC) {
        read_sdc $sdc
    }
    set spef [expr {[info exists ::env(TARGETS_SPEF)] ? $::env(TARGETS_SPEF) : ""}]
    if {$spef ne ""} {
        # The flow scales the nominal extraction to 1.12 pF at the slow corner.
        set stream [open $spef]
        set header [read $stream 2000]
        close $stream
        if {![regexp -line {^\*C_UNIT\s+1\.12\s+PF} $header]} {
            error "$spef is not scaled to the slow corner (C_UNIT 1.12 PF)"
        }
        sta::redirect_string_begin
        read_spef $spef
        set spef_messages [sta::redirect_string_end]
        set warnings [regexp -all -line {^(\[WARNING|Warning)} $spef_messages]
        if {$warnings > 0} {
            error "$spef does not match the database, $warnings warnings"
        }
        set parasitics "extracted, $spef"
    } else {
        set routed 0
        set guided 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
                set routed 1
            }
            if {[llength [$net getGuides]] > 0} {
                set guided 1
            }
        }
        if {$routed} {
            # Extracted here as the flow extracts, its capacitance scaled to the slow corner
            set nominal [file join [file dirname $::env(TARGETS_REPORT)] targets_nominal.spef]
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
            write_spef $nominal
            set spef [file join [file dirname $::env(TARGETS_REPORT)] targets_slow.spef]
            exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT 1.12 PF/" $nominal > $spef
            read_spef $spef
            set parasitics "extracted here, $spef"
        } else {
            source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
            estimate_parasitics [expr {$guided ? "-global_routing" : "-placement"}]
            set parasitics [expr {$guided ? "estimated from global routes" : "estimated from placement"}]
        }
    }
    set latencies {}
    foreach pin [all_registers -clock link_clk -clock_pins] {
        lappend latencies [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
} message]} {
    judge 0 "link_clk insertion" "cannot be measured: $message"
    finish
}
if {[llength $latencies] == 0} {
    judge 0 "link_clk insertion" "cannot be measured, no register is clocked by link_clk"
    finish
}
set latencies [lsort -real -index 0 $latencies]
set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies {lindex $entry 0}]] / [llength $latencies]}]
lassign [lindex $latencies end] latest latest_pin
judge [expr {$latest <= $insertion_limit}] "link_clk insertion" [format \
    "%.3f ns at %s, %.3f ns mean, %.3f ns earliest over %d registers, slow corner, parasitics %s (requirements: at most %.1f ns)" \
    $latest $latest_pin $mean [lindex $latencies 0 0] [llength $latencies] $parasitics $insertion_limit]
finish
