# Chip scan chains stitched by placement
# Chain i enters on the link_data[i] pad and leaves through the scan input of
# the out_data[i] pad multiplexer. It takes its share of the link_clk flops
# first, near the link pads, then a lockup latch, then its band of clk flops
# from west to east, then segment i of every engine, a lockup latch behind
# the engines, and ends on the out_data[i] port register beside its pad.
# Global placement keeps the port registers near the output stream, so the
# latch, the port register and the pad multiplexer are moved beside the pad
# here, and legalization gives them their sites. The other stream port
# registers and the divided clock's multiplexer move beside their pads with
# them, so data and forwarded clock leave from beside their pads.
# The chip flops of the two clocks together are shared out equal to one
# flop, and the engine's own segments differ by one flop, so chain lengths
# differ by three flops at most.

# Scan flops of a clock, with their centres
proc scan_flops_of {names} {
    set found {}
    foreach name $names {
        set inst [[ord::get_db_block] findInst $name]
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        lappend found [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $found
}

# Shares of the given lengths in order of y, each share walked in 50 um
# rows, east and west in turn and eastward in its top row, towards the
# engines. Hops then run along the rows. Walked in columns instead, every
# column of a share that spans a macro crosses it, and the middle column's
# SRAMs leave only the gaps beside them for wires across them.
proc chain_shares {flops lengths} {
    set flops [lsort -integer -index 2 $flops]
    set strip [expr {50 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set shares {}
    set start 0
    foreach length $lengths {
        set share [lrange $flops $start [expr {$start + $length - 1}]]
        incr start $length
        set top_row [expr {[lindex $share end 2] / $strip}]
        set keyed {}
        foreach entry $share {
            lassign $entry inst x y
            set row [expr {$y / $strip}]
            lappend keyed [list $entry $row [expr {($top_row - $row) % 2 ? -$x : $x}]]
        }
        set keyed [lsort -integer -index 2 $keyed]
        set keyed [lsort -integer -index 1 $keyed]
        lappend shares [lmap entry $keyed {lindex $entry 0 0}]
    }
    return $shares
}

# A share with no synchronizer's first stage at either end
# At the head a first stage would be the chain's first flop or follow a
# lockup latch, and at the tail it would feed a lockup latch or an engine's
# scan input, where it no longer feeds its second stage alone. An end that
# is a first stage trades places with the nearest flop inside that is not.
proc inner_first_stages {share} {
    set count [llength $share]
    foreach end [list 0 [expr {$count - 1}]] {
        if {![string match *first_stage* [[lindex $share $end] getName]]} {
            continue
        }
        set step [expr {$end == 0 ? 1 : -1}]
        for {set index [expr {$end + $step}]} {$index > 0 && $index < $count - 1} {incr index $step} {
            if {![string match *first_stage* [[lindex $share $index] getName]]} {
                set inside [lindex $share $index]
                lset share $index [lindex $share $end]
                lset share $end $inside
                break
            }
        }
    }
    return $share
}

# Lengths of count shares of total, equal to one
proc equal_lengths {total count} {
    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        lappend lengths [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    }
    return $lengths
}

# A pin's net, made when the pin has none
proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# A lockup latch behind the element clocked by clock_net, open while that
# clock is low, so the next element sees the data half a cycle later. It
# starts at location, and legalization moves it to the nearest free site.
proc lockup_latch {data_net clock_net location name} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] $name]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] ${name}_tie]
    [$latch findITerm D] connect $data_net
    [$latch findITerm GATE_N] connect $clock_net
    [$latch findITerm RESET_B] connect [net_of [$tie findITerm L_HI] ${name}_reset_n]
    lassign $location x y
    foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    return [net_of [$latch findITerm Q] ${name}_q]
}

# The element's scan data input moved to net
proc scan_data_from {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    if {$old ne "NULL"} {
        remove_dangling_ties $old
    }
}

# Tie cells left driving nothing
proc remove_dangling_ties {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# Cells moved to the free core area nearest a pad on the east side, that is
# the east edge of the gap below, between or above the engines
proc move_beside_pad {cells pad} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set margin [expr {20 * $dbu}]
    set core [$block getCoreArea]
    set pad_box [$pad getBBox]
    set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]

    # Free spans of the east column, between the engines' boxes
    set spans {}
    set bottom [$core yMin]
    set engines [lsort -integer -index 1 [lmap engine [block_instances] {
        if {[[$engine getMaster] getName] ne "viterbi_engine"} continue
        list $engine [[$engine getBBox] yMin] [[$engine getBBox] yMax]
    }]]
    foreach entry $engines {
        lassign $entry engine low high
        lappend spans [list $bottom $low]
        set bottom $high
    }
    lappend spans [list $bottom [$core yMax]]

    set best ""
    foreach span $spans {
        lassign $span low high
        set y [expr {min(max($pad_y, $low + $margin), $high - $margin)}]
        if {$best eq "" || abs($y - $pad_y) < abs($best - $pad_y)} {
            set best $y
        }
    }
    foreach cell $cells {
        $cell setLocation [expr {[$core xMax] - $margin}] $best
        $cell setPlacementStatus PLACED
    }
}

# The pad cell on a port
proc pad_of {port_name} {
    set port [[ord::get_db_block] findBTerm $port_name]
    foreach iterm [[$port getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "stitch_level_chains: no pad on $port_name"
}

# The cell that drives a pad's core side
proc pad_driver {pad} {
    foreach iterm [[[$pad findITerm c2p] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "stitch_level_chains: nothing drives [$pad getName]"
}

proc stitch_level_chains {chain_count} {
    set block [ord::get_db_block]

    # Scan flops by clock; TAP flops are no scan flops
    set link_names [lmap flop [all_registers -clock link_clk] {[sta::sta_to_db_inst $flop] getName}]
    set core_names {}
    foreach flop [all_registers] {
        set name [[sta::sta_to_db_inst $flop] getName]
        if {[lsearch -exact $link_names $name] < 0} {
            lappend core_names $name
        }
    }
    set link_flops [scan_flops_of $link_names]
    set core_flops [scan_flops_of $core_names]

    # Chain ends: the port register in front of each out_data pad multiplexer
    set tails {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set mux [$block findInst "g_scan_output\\\[$chain\\\].u_scan_output_mux.u_cell"]
        if {$mux eq "NULL"} {
            error "stitch_level_chains: no scan output multiplexer for chain $chain"
        }
        set tail ""
        foreach iterm [[[$mux findITerm A0] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm SCD] ne "NULL"} {
                set tail [$iterm getInst]
            }
        }
        if {$tail eq ""} {
            error "stitch_level_chains: out_data\[$chain\] has no scan flop behind its multiplexer"
        }
        lappend tails [list $mux $tail]
    }
    set tail_insts [lmap entry $tails {lindex $entry 1}]
    set body_flops {}
    foreach entry $core_flops {
        if {[lindex $entry 0] ni $tail_insts} {
            lappend body_flops $entry
        }
    }

    # Engines in index order
    set engine_names {}
    foreach inst [block_instances] {
        if {[[$inst getMaster] getName] eq "viterbi_engine"} {
            lappend engine_names [$inst getName]
        }
    }
    set engines [lmap name [lsort -dictionary $engine_names] {$block findInst $name}]

    # Chip flops of both clocks shared out equal to one, with the spare ones
    # on the last chains, since the engine's stitcher gives its spare flops
    # to the first segments
    set link_lengths [equal_lengths [llength $link_flops] $chain_count]
    set chip_lengths [lreverse [equal_lengths [expr {[llength $link_flops] + [llength $body_flops]}] $chain_count]]
    set core_lengths [lmap link $link_lengths chip $chip_lengths {expr {$chip - $link}}]
    set link_shares [chain_shares $link_flops $link_lengths]
    set core_shares [chain_shares $body_flops $core_lengths]
    set report {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        # Head: the core side of the link_data pad (the bond pad shares its net)
        set pad_net ""
        foreach iterm [[[$block findBTerm "link_data\[$chain\]"] getNet] getITerms] {
            set core_side [[$iterm getInst] findITerm p2c]
            if {$core_side ne "NULL"} {
                set pad_net [$core_side getNet]
            }
        }
        set previous $pad_net
        set last ""
        set flops 0
        set latches 0

        # link_clk flops, then a lockup latch on their clock
        set share [inner_first_stages [lindex $link_shares $chain]]
        foreach inst $share {
            scan_data_from [$inst findITerm SCD] $previous
            set previous [net_of [$inst findITerm Q] "scan_chain_${chain}_[incr flops]"]
            set last $inst
        }
        if {$last ne ""} {
            set previous [lockup_latch $previous [[$last findITerm CLK] getNet] [$last getLocation] "scan_lockup_${chain}_link"]
            incr latches
        }

        # clk flops of the chain's band
        foreach inst [inner_first_stages [lindex $core_shares $chain]] {
            scan_data_from [$inst findITerm SCD] $previous
            set previous [net_of [$inst findITerm Q] "scan_chain_${chain}_[incr flops]"]
        }

        # Segment of every engine, then a lockup latch on the engines' clock
        foreach engine $engines {
            scan_data_from [$engine findITerm "scan_in\[$chain\]"] $previous
            set previous [net_of [$engine findITerm "scan_out\[$chain\]"] "scan_chain_${chain}_[$engine getName]"]
        }
        lassign [lindex $tails $chain] mux tail
        if {[llength $engines]} {
            set engine [lindex $engines end]
            set previous [lockup_latch $previous [[$engine findITerm clk] getNet] [$tail getLocation] "scan_lockup_${chain}_engines"]
            incr latches
        }

        # The out_data port register, then the pad multiplexer
        scan_data_from [$tail findITerm SCD] $previous
        incr flops
        scan_data_from [$mux findITerm A1] [[$tail findITerm Q] getNet]

        # Chain end beside the out_data pad
        set latch [$block findInst "scan_lockup_${chain}_engines"]
        set latch_tie [$block findInst "scan_lockup_${chain}_engines_tie"]
        move_beside_pad [lsearch -all -inline -not [list $latch $latch_tie $tail $mux] NULL] [pad_of "out_data\[$chain\]"]
        lappend report "scan chain $chain: $flops chip flops, $latches lockup latches, [llength $engines] engine segments"
    }

    # Stream flags and the forwarded clock beside their pads
    foreach port {out_valid out_frame_start out_clk} {
        set pad [pad_of $port]
        move_beside_pad [list [pad_driver $pad]] $pad
    }

    foreach line $report {
        puts $line
    }
    return $report
}
