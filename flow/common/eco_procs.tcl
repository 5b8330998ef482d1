# Procedures of the ECO stages, which share the open file ::changes
# for their record and ::eco_stage for their report names

# Antenna pins named by a check of the routed wires
proc antenna_pins {report_file} {
    check_antennas -report_file $report_file
    set pins {}
    set pin ""
    set report [open $report_file r]
    while {[gets $report line] >= 0} {
        if {[regexp {^\s*Pin:\s*(\S+)/([^/\s]+)} $line -> instance terminal]} {
            set pin [list $instance $terminal]
        } elseif {[regexp {VIOLATED} $line] && $pin ne "" && $pin ni $pins} {
            lappend pins $pin
        }
    }
    close $report
    return $pins
}

# A diode beside each antenna pin
# A diode of 2.0 um2 raises the cumulative limit from 200 to about 40,000,
# so one beside a pin serves. Legalization moves it to a free site. The
# report escapes brackets in names, which the database may not.
proc insert_diodes {pins prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::antenna_diode]
    set diodes {}
    foreach pin $pins {
        lassign $pin instance_name terminal
        set instance [$block findInst $instance_name]
        if {$instance eq "NULL"} {
            set instance [$block findInst [string map {\\ ""} $instance_name]]
        }
        if {$instance eq "NULL"} {
            puts $::changes "antenna pin $instance_name/$terminal not found"
            continue
        }
        set iterm [$instance findITerm $terminal]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set diode [odb::dbInst_create $block $master ${prefix}_[llength $diodes]]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$iterm getNet]
        lappend diodes $diode
    }
    global_connect
    puts $::changes "[llength $diodes] antenna diodes inserted ($prefix)"
    return $diodes
}

# A buffer after each slow driver
# Some routed nets run 400 to 1,100 um from a gate of the smallest strength,
# and their slew reached 4.4 ns against the library's 2.5 ns. A strong buffer
# beside the driver takes over the long wire. Output pads are left out,
# since sign-off holds them to their tables' range.
proc buffer_slow_drivers {limit buffer report_name prefix} {
    set report [file join $::report_dir $report_name]
    report_check_types -violators -max_slew > $report
    set nets {}
    set file [open $report r]
    while {[gets $file line] >= 0} {
        if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name slew]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$slew <= $limit || $pin eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set nets [get_full_name $net] $net
        }
    }
    close $file

    set count 0
    foreach name [dict keys $nets] {
        set net [dict get $nets $name]
        if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set cell [get_cells -of_objects $driver]
        if {[string match sg13g2_IOPad* [get_property $cell ref_name]]} {
            continue
        }
        set box [[sta::sta_to_db_inst $cell] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        insert_buffer -buffer_cell $buffer -net $name -location [list $x $y] \
            -buffer_name ${prefix}_buffer_$count -net_name ${prefix}_net_$count
        incr count
    }
    puts $::changes "$count slow nets buffered above $limit ns"
}

# Clock nets within the fanout limit
# The tree builder gave the TAP clock's root buffer 16 branches, against the
# library's fanout limit of 8. Each group of eight loads, taken in order of
# position, gets a buffer of its own, so that every branch gains the same
# delay.
proc split_clock_fanout {limit buffer} {
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set loads {}
        set driven 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driven 1
            } elseif {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
            }
        }
        if {!$driven || [llength $loads] <= $limit} {
            continue
        }
        set loads [lsort -real -index 0 $loads]
        for {set first 0} {$first < [llength $loads]} {incr first $limit} {
            set group [lrange $loads $first [expr {$first + $limit - 1}]]
            set pins {}
            set sum_x 0.0
            set sum_y 0.0
            foreach load $group {
                lassign $load x y inst terminal
                lappend pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$terminal]
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set x [expr {$sum_x / [llength $group] / 1000.0}]
            set y [expr {$sum_y / [llength $group] / 1000.0}]
            insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins $pins \
                -location [list $x $y] -buffer_name eco_clock_split_$count \
                -net_name eco_clock_split_net_$count
            incr count
        }
    }
    puts $::changes "$count clock branch buffers inserted"
}

# Nets with markers left by detailed routing
# Their wires are taken up with the ECO's own nets, so that the router meets
# the markers again on fresh paths.
proc nets_with_markers {report_file} {
    set block [ord::get_db_block]
    set nets {}
    set report [open $report_file r]
    while {[gets $report line] >= 0} {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet [string map {\\ ""} $name]]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $nets} {
                lappend nets $net
            }
        }
    }
    close $report
    puts $::changes "[llength $nets] nets with routing markers"
    return $nets
}

# Cells and their masters, and what changed since
proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc changed_cells {masters} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $masters $name]} {
            lappend changed $inst
            puts $::changes "added $name $master"
        } elseif {[dict get $masters $name] ne $master} {
            lappend changed $inst
            puts $::changes "resized $name [dict get $masters $name] to $master"
        }
    }
    puts $::changes "[llength $changed] cells added or resized"
    return $changed
}

# Legal places for the changed cells, then new wires for their nets
# Every other cell is locked, so that no routed cell moves. The nets of the
# changed cells lose their wires and are routed again, globally within the
# incremental session that the caller opened, then in detail.
proc place_and_route_again {changed round {marked {}}} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach inst $changed {
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set nets {}
    foreach net $marked {
        dict set nets $net 1
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets $net 1
            }
        }
    }
    foreach net [dict keys $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts $::changes "round $round: [dict size $nets] nets routed again"
    global_route -end_incremental -allow_congestion
    if {[dict size $nets] > 0} {
        set_routing_layers -signal $::route_bottom_layer-$::route_top_layer
        detailed_route -output_drc [file join $::report_dir ${::eco_stage}_drc_$round.rpt] \
            -droute_end_iter $::route_iterations -verbose 1
    }
}
