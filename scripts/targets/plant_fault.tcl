# Copy of the chip's database with one planted fault for the target checks (openroad)

read_db $::env(TARGETS_DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set fault $::env(TARGETS_FAULT)

set latches {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_dl[hl]} [[$inst getMaster] getName]]} {
        lappend latches [$inst getName]
    }
}
set latches [lsort $latches]
if {[llength $latches] < 2} {
    error "plant_fault: the database holds [llength $latches] latches, too few to plant in"
}

switch $fault {
    chain_cut {
        # Every load of the last lockup latch loses its scan data. Repair may
        # have put a buffer between the latch and the next flop's SCD pin.
        set latch [$block findInst [lindex $latches end]]
        set cut 0
        foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
            if {[$iterm getInst] ne $latch} {
                puts "plant_fault: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] cut from [$latch getName]"
                $iterm disconnect
                incr cut
            }
        }
        if {$cut == 0} {
            error "plant_fault: [$latch getName] drives nothing to cut"
        }
    }
    latch_removed {
        # The first lockup latch is taken out and its loads moved to its input.
        set latch [$block findInst [lindex $latches 0]]
        set input [[$latch findITerm D] getNet]
        foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
            if {[$iterm getInst] ne $latch} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        puts "plant_fault: [$latch getName] removed"
        odb::dbInst_destroy $latch
    }
    non_square {
        # The core loses 100 um at its top.
        set core [$block getCoreArea]
        $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - 100 * $dbu}]]
        puts "plant_fault: core top moved down 100 um"
    }
    slow_link_tree {
        # Six delay cells between the link_clk pad and its tree.
        set pad_output ""
        foreach iterm [[[$block findBTerm link_clk] getNet] getITerms] {
            if {[[$iterm getInst] findITerm p2c] ne "NULL"} {
                set pad_output [[$iterm getInst] findITerm p2c]
            }
        }
        set root [$pad_output getNet]
        set loads {}
        foreach iterm [$root getITerms] {
            if {$iterm ne $pad_output} {
                lappend loads $iterm
            }
        }
        set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
        set first [[[lindex $loads 0] getInst] getBBox]
        set x [$first xMin]
        set y [$first yMin]
        set net $root
        for {set index 0} {$index < 6} {incr index} {
            set cell [odb::dbInst_create $block $master planted_link_delay_$index]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect $net
            set net [odb::dbNet_create $block planted_link_delay_net_$index]
            [$cell findITerm X] connect $net
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        puts "plant_fault: six sg13g2_dlygate4sd3_1 between [[$pad_output getInst] getName] and its [llength $loads] loads"
    }
    wire_above_metal5 {
        # A clock leaf net gains a strap on TopMetal1 beside its first pin.
        set net ""
        foreach candidate [$block getNets] {
            if {[$candidate getSigType] eq "CLOCK" && [$candidate getWire] ne "NULL"} {
                set net $candidate
                break
            }
        }
        lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
        set encoder [odb::new_dbWireEncoder]
        $encoder append [$net getWire]
        $encoder newPath [[ord::get_db_tech] findLayer TopMetal1] ROUTED
        $encoder addPoint $x $y
        $encoder addPoint [expr {$x + 20 * $dbu}] $y
        $encoder end
        odb::delete_dbWireEncoder $encoder
        puts "plant_fault: TopMetal1 strap on [$net getName]"
    }
    default {
        error "plant_fault: unknown TARGETS_FAULT $fault"
    }
}
write_db $::env(TARGETS_PLANTED)
