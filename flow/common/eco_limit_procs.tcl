# Procedures of the later ECO stages, for the SRAM pins, clock sinks
# and hold endpoints that stand near their limits. They share ::changes and
# ::eco_stage with eco_procs.tcl.

# A place beside a macro pin
# The point lies the given distance outside the macro's edge nearest the
# pin, where legalization finds the closest free site.
proc beside_macro_pin {pin distance} {
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    set outside [expr {round($distance * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set edges [list \
        [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $outside}] $y] \
        [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $outside}] $y] \
        [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $outside}]] \
        [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $outside}]]]
    lassign [lindex [lsort -integer -stride 2 -index 0 $edges] 1] x y
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Macro pins over their own limits, as the timer reports them
proc macro_pin_violators {master_pattern report_name} {
    set report [file join $::report_dir $report_name]
    report_check_types -violators -max_slew -max_capacitance > $report
    set pins {}
    set file [open $report r]
    while {[gets $file line] >= 0} {
        if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        if {[string match $master_pattern [get_property [get_cells -of_objects $pin] ref_name]]} {
            dict set pins [get_full_name $pin] $pin
        }
    }
    close $file
    return $pins
}

# Macro pins within a margin of their limits
# Rerouting moves an SRAM pin's load and slew by a few percent, so pins
# just under the SRAM's own limits are taken too: inputs above the given
# slew, and outputs whose net carries more than the given load.
proc macro_pins_near_limits {master_pattern slew_limit load_limit} {
    set pins {}
    foreach cell [get_cells -filter "ref_name =~ $master_pattern" *] {
        foreach pin [get_pins -of_objects $cell] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} {
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                set slew [get_property $pin slew_max]
                if {$slew ne "" && $slew > $slew_limit} {
                    dict set pins [get_full_name $pin] $pin
                }
                continue
            }
            sta::redirect_string_begin
            report_net -digits 4 [get_full_name $net]
            set text [sta::redirect_string_end]
            if {[regexp {Total capacitance:\s*[\d.]+-([\d.]+)} $text -> load] && $load > $load_limit} {
                dict set pins [get_full_name $pin] $pin
            }
        }
    }
    puts $::changes "[dict size $pins] $master_pattern pins above $slew_limit ns or $load_limit pF"
    return $pins
}

# Buffers at SRAM pins
# The SRAMs allow 0.595 ns of slew at an input and 64 fF of load at an
# output, far below the 2.5 ns that repair works to. An output gets a buffer
# beside the pin that takes the whole net, and an input a buffer beside the
# pin that drives it alone.
proc buffer_macro_pins {pins output_buffer input_buffer prefix} {
    set outputs 0
    set inputs 0
    dict for {name pin} $pins {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
            continue
        }
        set place [beside_macro_pin $pin 4.0]
        set count [expr {$outputs + $inputs}]
        if {[get_property $pin direction] eq "output"} {
            insert_buffer -buffer_cell $output_buffer -net [get_full_name $net] -location $place \
                -buffer_name ${prefix}_buffer_$count -net_name ${prefix}_net_$count
            incr outputs
        } else {
            insert_buffer -buffer_cell $input_buffer -load_pins [list $pin] \
                -location $place -buffer_name ${prefix}_buffer_$count -net_name ${prefix}_net_$count
            incr inputs
        }
    }
    puts $::changes "$outputs macro outputs and $inputs macro inputs buffered"
}

# Registers on the link ports
# Those that capture link_data and the link's other inputs, and those that
# drive its outputs.
proc link_port_registers {} {
    set inputs {}
    set outputs {}
    foreach port [get_ports link_*] {
        if {[get_full_name $port] eq "link_clk"} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set names {}
    foreach path [find_timing_paths -from $inputs -group_path_count 1000 -endpoint_path_count 1] {
        lappend names [get_full_name [get_property $path endpoint]]
    }
    if {[llength $outputs] > 0} {
        foreach path [find_timing_paths -to $outputs -group_path_count 1000 -endpoint_path_count 1] {
            lappend names [get_full_name [get_property $path startpoint]]
        }
    }
    set cells {}
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            dict set cells [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    puts $::changes "[dict size $cells] link port registers"
    return $cells
}

# Buffers before far clock sinks
# Some register-tree leaves reach sinks up to 1.8 mm apart, and their far
# sinks see up to 530 ps of slew at the typical corner. The slow sinks of
# each net, in groups of at most four within 100 um, get a buffer of their
# own, and the net's other loads stay on its driver, so that no leaf
# buffer's subtree is delayed. Macros' clock pins are left alone, since a
# later SRAM clock would turn all its inputs into hold misses. Without
# link_clk among the clocks, its whole leaves are left alone too. With it,
# only its port registers are: a trial moved one of them 1.47 ns from the
# others, beyond sign-off's port skew limit.
proc buffer_far_clock_sinks {limit buffer prefix {clocks clk}} {
    set kept {}
    set ports {}
    if {"link_clk" in $clocks} {
        set ports [link_port_registers]
    } else {
        foreach pin [all_registers -clock link_clk -clock_pins] {
            dict set kept [get_full_name [get_nets -of_objects $pin]] 1
        }
    }
    set nets {}
    foreach pin [all_registers -clock $clocks -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set net [get_full_name [get_nets -of_objects $pin]]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [dict exists $kept $net]
            || [dict exists $ports [get_full_name $cell]]} {
            continue
        }
        dict lappend nets $net $pin
    }

    set count 0
    foreach name [dict keys $nets] {
        set loads {}
        foreach pin [dict get $nets $name] {
            set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
            lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
                [expr {([$box yMin] + [$box yMax]) / 2000.0}] $pin]
        }

        # Groups by place
        set groups {}
        foreach load [lsort -real -index 0 $loads] {
            lassign $load x y pin
            set placed 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [lindex $groups $index] group_x group_y pins
                if {[llength $pins] < 4 && abs($x - $group_x) + abs($y - $group_y) < 100} {
                    set size [llength $pins]
                    lappend pins $pin
                    set group_x [expr {($group_x * $size + $x) / ($size + 1)}]
                    set group_y [expr {($group_y * $size + $y) / ($size + 1)}]
                    lset groups $index [list $group_x $group_y $pins]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list $x $y [list $pin]]
            }
        }

        foreach group $groups {
            lassign $group x y pins
            insert_buffer -buffer_cell $buffer -net $name -load_pins $pins \
                -location [list $x $y] -buffer_name ${prefix}_buffer_$count \
                -net_name ${prefix}_net_$count
            incr count
        }
    }
    puts $::changes "[dict size $nets] clock nets with slow sinks, $count sink buffers inserted"
}

# Delay cells at the hold misses that repair leaves
# repair_timing can stop with a few endpoints short (RSZ-0064), here the
# cell store's data inputs, whose SRAM needs 1.03 ns of hold at the slow
# corner. Each such endpoint with ample setup slack gets a delay cell beside
# it, and the check repeats on the new timing.
proc delay_hold_endpoints {margin setup_room delay_cell passes prefix} {
    set count 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        # Endpoints first, since a later query frees the paths
        set names {}
        foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
            lappend names [get_full_name [get_property $path endpoint]]
        }
        set ends {}
        foreach name [lsort -unique $names] {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                continue
            }
            set setup [get_property $pin slack_max]
            if {$setup ne "" && $setup > $setup_room} {
                dict set ends $name $pin
            }
        }
        if {[dict size $ends] == 0} {
            break
        }
        dict for {name pin} $ends {
            set iterm [sta::sta_to_db_pin $pin]
            set place [beside_macro_pin $pin 4.0]
            if {![[[$iterm getInst] getMaster] isBlock]} {
                lassign [$iterm getAvgXY] found x y
                set place [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
            }
            insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
                -location $place -buffer_name ${prefix}_delay_$count -net_name ${prefix}_delay_net_$count
            incr count
        }
        puts $::changes "hold pass $pass: [dict size $ends] endpoints delayed"
    }
    puts $::changes "$count delay cells inserted"
}

# Buffers after slow gates on the worst paths
# A gate of the smallest strength on a long net can take over a nanosecond
# on a path that repair_timing leaves as it is: an sg13g2_o21ai_1, the
# kit's only o21ai, drove seven loads over 0.096 pF in 1.2 ns. The output
# net of each gate whose own delay on a path under the margin exceeds the
# limit gets a buffer beside the gate.
proc buffer_slow_gates_on_paths {margin delay_limit buffer prefix} {
    set nets {}
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
        set previous_cell ""
        set previous_arrival 0.0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set cell ""
            catch {set cell [get_full_name [get_cells -of_objects $pin]]}
            if {$cell ne "" && $cell eq $previous_cell && [get_property $pin direction] eq "output"
                    && $arrival - $previous_arrival > $delay_limit} {
                dict set nets [get_full_name [get_nets -of_objects $pin]] $cell
            }
            set previous_cell $cell
            set previous_arrival $arrival
        }
    }

    set count 0
    dict for {name cell} $nets {
        set box [[sta::sta_to_db_inst [get_cells $cell]] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        insert_buffer -buffer_cell $buffer -net $name -location [list $x $y] \
            -buffer_name ${prefix}_buffer_$count -net_name ${prefix}_net_$count
        puts $::changes "slow gate $cell: net $name buffered"
        incr count
    }
    puts $::changes "$count slow gates buffered above $delay_limit ns"
}

# A buffer at the far loads of a slow net
# A strong buffer beside the driver does not help a net whose loads lie far
# down a long wire. The loads farther from the driver than the given
# distance get a buffer of their own at their centre, fed by the long wire.
proc buffer_far_loads {limit distance buffer report_name prefix} {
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
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
        set far {}
        set sum_x 0.0
        set sum_y 0.0
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
            set length [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]
            if {$length > $distance} {
                lappend far $load
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
        }
        if {[llength $far] == 0} {
            continue
        }
        set location [list [expr {$sum_x / [llength $far] / 1000.0}] [expr {$sum_y / [llength $far] / 1000.0}]]
        insert_buffer -buffer_cell $buffer -net $name -load_pins $far -location $location \
            -buffer_name ${prefix}_buffer_$count -net_name ${prefix}_net_$count
        puts $::changes "far loads of $name: [llength $far] pins buffered at $location"
        incr count
    }
    puts $::changes "$count nets with far loads buffered above $limit ns"
}


# Antenna rounds, fill, the database and its extraction
# Every round of the stage reroutes nets, which can break the rule anew, so
# diodes come last, one round each until none is needed.
proc finish_eco_stage {first_round last_round diode_prefix} {
    set stage $::eco_stage
    for {set round $first_round} {$round <= $last_round} {incr round} {
        set pins [antenna_pins [file join $::report_dir ${stage}_antennas_[expr {$round - 1}].rpt]]
        puts $::changes "round $round: [llength $pins] gate pins break an antenna rule"
        if {[llength $pins] == 0} {
            break
        }
        global_route -start_incremental
        place_and_route_again [insert_diodes $pins ${diode_prefix}_$round] $round
    }

    check_antennas -report_file [file join $::report_dir ${stage}_antennas.rpt]
    if {![design_is_routed]} {
        puts "$stage: some nets are not routed"
    }

    # Fill again
    filler_placement $::fill_cells
    check_placement -verbose

    save_stage $stage

    # Slack after the ECO, extracted once the database is written
    read_routed_parasitics $stage
    puts $::changes [format "after setup_slow_worst %.3f hold_slow_worst %.3f hold_fast_worst %.3f" \
        [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}] \
        [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e9}] \
        [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]]
    close $::changes
    report_check_types -violators -max_slew -max_capacitance -max_fanout > [file join $::report_dir ${stage}_after_electrical.txt]
    report_stage $stage
}
