# Flat timing across the levels, one mode and one corner a session (sta)

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# Stop at a missing input, since nothing after it can be judged.
proc give_up {text} {
    fail $text
    puts "flat timing: [llength $::failures] failures"
    exit 1
}

foreach name {FLAT_DESIGN FLAT_NETLISTS FLAT_LIBERTY FLAT_SDC FLAT_MODE FLAT_CORNER FLAT_REPORT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        give_up "$name is not set"
    }
}
set design $::env(FLAT_DESIGN)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set top_spef [expr {[info exists ::env(FLAT_SPEF)] ? [string trim $::env(FLAT_SPEF)] : ""}]
set block_spefs [expr {[info exists ::env(FLAT_BLOCK_SPEF)] ? $::env(FLAT_BLOCK_SPEF) : ""}]
set clocks [expr {[info exists ::env(FLAT_CLOCKS)] ? $::env(FLAT_CLOCKS) : "propagated"}]

# Setup is judged at the slow corner and hold at the fast one. The flow
# writes each corner's SPEF from the nominal extraction with its capacitance
# unit scaled (1.12 pF slow, 0.88 pF fast), and OpenSTA applies that unit to
# every value, so each corner must get its own file and never the nominal one.
set checks {slow max fast min}
set capacitance_units {slow 1.12 fast 0.88}
if {![dict exists $checks $corner]} {
    give_up "FLAT_CORNER is $corner, not slow or fast"
}
set path_delay [dict get $checks $corner]
set check_name [dict get {max setup min hold} $path_delay]
file mkdir [file dirname $report]

proc readable {file} {
    if {![file isfile $file] || ![file readable $file]} {
        give_up "cannot read $file"
    }
}

# Liberty, both netlists and the link
foreach file $::env(FLAT_LIBERTY) {
    readable $file
    if {[catch {read_liberty $file} message]} {
        give_up "read_liberty $file: $message"
    }
}
foreach file $::env(FLAT_NETLISTS) {
    readable $file
    if {[catch {read_verilog $file} message]} {
        give_up "read_verilog $file: $message"
    }
}
if {[catch {link_design $design} message] || ![sta::network_is_linked]} {
    give_up "link_design $design failed"
}

# Cells without a timing view
# The pad ring's fillers, corners and bond pads have no Liberty and are linked
# as empty boxes. Any other cell without a view is a missing library.
set physical_only {sg13g2_Filler* sg13g2_Corner bondpad_*}
set unknown_cells {}
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical] || [get_property $instance liberty_cell] ne "NULL"} {
        continue
    }
    set cell [get_property $instance ref_name]
    set known 0
    foreach pattern $physical_only {
        if {[string match $pattern $cell]} {
            set known 1
        }
    }
    if {!$known} {
        dict incr unknown_cells $cell
    }
}
if {[dict size $unknown_cells] > 0} {
    give_up "cells without a timing view: $unknown_cells"
}

# Hardened blocks by their netlists
# A block's Liberty view must not be loaded, or its instances would be timed
# as abstracts. Each instance gets the block's own SPEF under its path.
set block_instances {}
foreach {module spef} $block_spefs {
    if {[llength [get_lib_cells -quiet */$module]] > 0} {
        give_up "a Liberty view of $module is loaded, so its instances would not be flat"
    }
    set instances [get_cells -quiet -hierarchical -filter "ref_name == $module"]
    if {[llength $instances] == 0} {
        give_up "no instance of $module in $design"
    }
    foreach instance $instances {
        if {![get_property $instance is_hierarchical]} {
            give_up "[get_full_name $instance] is a leaf cell, so $module is not read from its netlist"
        }
        lappend block_instances [get_full_name $instance] $spef
    }
}

# SPEF units for the corner
proc spef_header {file} {
    readable $file
    set stream [open $file]
    set header {}
    for {set line 0} {$line < 40 && [gets $stream text] >= 0} {incr line} {
        if {[regexp {^\*(DESIGN|C_UNIT|R_UNIT|DIVIDER)\s+(.*)$} $text -> key value]} {
            dict set header $key [string trim $value {" }]
        }
    }
    close $stream
    foreach key {DESIGN C_UNIT R_UNIT DIVIDER} {
        if {![dict exists $header $key]} {
            give_up "$file has no *$key line"
        }
    }
    return $header
}

proc check_spef {file module} {
    set header [spef_header $file]
    set expected [dict get $::capacitance_units $::corner]
    lassign [dict get $header C_UNIT] scale unit
    if {$unit ne "PF" || abs($scale - $expected) > 1e-6} {
        fail "$file has C_UNIT [dict get $header C_UNIT], the $::corner corner needs $expected PF"
    }
    if {[lindex [dict get $header R_UNIT] 0] != 1} {
        fail "$file has R_UNIT [dict get $header R_UNIT], and the flow scales no resistance"
    }
    if {[dict get $header DESIGN] ne $module} {
        fail "$file is the extraction of [dict get $header DESIGN], not of $module"
    }
    return [dict get $header DIVIDER]
}

# A SPEF or SDC that names an object the netlist lacks only warns, so
# every warning of these readers fails.
proc read_strictly {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        give_up "$command: $message"
    }
    set warnings [regexp -all -line {^Warning} $text]
    if {$warnings > 0} {
        regexp -line {^Warning.*$} $text first
        fail "$command: $warnings warnings, first: $first"
    }
}

# Parasitics of the top, then of each block instance
set spef_lines {}
if {$top_spef eq ""} {
    fail "no SPEF of $design, so its nets are not annotated"
} else {
    sta::set_path_divider [check_spef $top_spef $design]
    read_strictly [list read_spef $top_spef]
    lappend spef_lines "$design $top_spef"
}
foreach {instance spef} $block_instances {
    set module [get_property [get_cells $instance] ref_name]
    sta::set_path_divider [check_spef $spef $module]
    read_strictly [list read_spef -path $instance $spef]
    lappend spef_lines "$instance $spef"
}
sta::set_path_divider /

# Constraints of the mode
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built [expr {$clocks eq "propagated"}]
foreach file $::env(FLAT_SDC) {
    readable $file
    read_strictly [list read_sdc $file]
}
if {$::clock_tree_built} {
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Annotation
# A driver whose pin drives nothing (a tree's dummy load, an unused SRAM
# output) has no wire to annotate, nor has a port's net that only joins a pad
# to its bond pad by abutment. Both are counted apart.
proc pad_net {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {!([string match bondpad_* $cell] || ([string match sg13g2_IOPad* $cell] && [get_property $pin lib_pin_name] eq "pad"))} {
            return 0
        }
    }
    return [expr {[llength [get_ports -quiet -of_objects $net]] == 1}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated_nets {}
set floating_outputs 0
set pad_nets 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count] && $count > 0} {
        fail "$count drivers are partially unannotated"
    }
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
        continue
    }
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
        fail "report_parasitic_annotation names $pin_name, which is no pin"
        continue
    }
    set net [$pin net]
    if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        incr floating_outputs
    } elseif {[pad_net $net]} {
        incr pad_nets
    } else {
        lappend unannotated_nets [get_full_name $net]
    }
}
if {[llength $unannotated_nets] > 0} {
    fail "[llength $unannotated_nets] nets are not annotated, first [lrange $unannotated_nets 0 4]"
}

# Unconstrained endpoints and unclocked registers
# Registers whose clock the mode holds by case analysis are timed in another
# mode, and so are the endpoints that only they and bounded inputs reach, and
# a forwarded clock's output port carries no data. Everything else fails.
proc held_pin {pin} {
    return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

proc held_register {instance} {
    set clock_pins [get_pins -quiet -of_objects $instance -filter "is_register_clock"]
    if {[llength $clock_pins] == 0} {
        return 0
    }
    foreach pin $clock_pins {
        if {![held_pin $pin]} {
            return 0
        }
    }
    return 1
}

proc bounded_from {port endpoint} {
    set paths [find_timing_paths -from $port -to $endpoint -path_delay max -group_path_count 10 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return 0
    }
    foreach path $paths {
        if {![$path is_path_delay]} {
            return 0
        }
    }
    return 1
}

proc clock_port {name} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $name} {
                return 1
            }
        }
    }
    return 0
}

proc accepted_endpoint {name} {
    set pin [sta::find_pin $name]
    if {[get_property $pin is_port]} {
        return [expr {[clock_port $name] || [held_pin $pin]}]
    }
    if {[held_register [get_cells -of_objects $pin]]} {
        return 1
    }
    set starts 0
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[get_property $start is_port]} {
            if {[get_property $start direction] ne "input" || ![bounded_from [get_ports [get_full_name $start]] $pin]} {
                return 0
            }
        } elseif {![held_register [get_cells -of_objects $start]]} {
            return 0
        }
        incr starts
    }
    return [expr {$starts > 0}]
}

proc accepted_clock_pin {name} {
    return [held_pin [sta::find_pin $name]]
}

set setup_kinds {
    multiple_clock {}
    no_clock accepted_clock_pin
    unconstrained_endpoints accepted_endpoint
    loops {}
    generated_clocks {}
}
set all_kinds {no_input_delay no_output_delay multiple_clock no_clock unconstrained_endpoints loops generated_clocks}
set setup_lines {}
dict for {kind filter} $setup_kinds {
    set flags [lmap name $all_kinds {expr {$name eq $kind}}]
    foreach problem [sta::check_timing_cmd {*}$flags] {
        set objects [lrange $problem 1 end]
        set left {}
        foreach object $objects {
            if {$filter eq "" || ![$filter $object]} {
                lappend left $object
            }
        }
        lappend setup_lines "[lindex $problem 0] [llength $objects], [llength $left] not held by the mode"
        if {[llength $left] > 0 || [llength $objects] == 0} {
            fail "check_setup: [lindex $problem 0] [llength $left] not held by the mode, first [lrange $left 0 4]"
        }
    }
}

# Slack of the corner's check
set worst [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $path_delay]]
set violations [sta::endpoint_violation_count $path_delay]
set worst_endpoint ""
set lowest ""
foreach end [find_timing_paths -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
    if {$lowest eq "" || [get_property $end slack] < $lowest} {
        set lowest [get_property $end slack]
        set worst_endpoint [get_full_name [get_property $end endpoint]]
    }
}
if {$worst < 0.0} {
    fail [format "%s slack %.3f ns at %s in mode %s, tns %.3f ns over %d endpoints, worst at %s" \
        $check_name $worst $corner $mode $total $violations $worst_endpoint]
}

# Report
set summary [format "flat %s %s %s wns %.3f tns %.3f violating %d worst %.3f unannotated %d failures %d" \
    $mode $corner $check_name [expr {min(0.0, $worst)}] $total $violations $worst [llength $unannotated_nets] [llength $::failures]]
set stream [open $report w]
puts $stream $summary
puts $stream "design $design, mode $mode, corner $corner, clocks $clocks"
foreach file $::env(FLAT_NETLISTS) {
    puts $stream "netlist $file"
}
foreach line $spef_lines {
    puts $stream "parasitics $line"
}
puts $stream "unannotated nets [llength $unannotated_nets], outputs that drive nothing $floating_outputs, pad to bond pad nets $pad_nets"
foreach line $setup_lines {
    puts $stream "check_setup $line"
}
foreach line $::failures {
    puts $stream "FAIL $line"
}
puts $stream ""
close $stream
report_checks -path_delay $path_delay -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 3 >> $report
report_checks -path_delay $path_delay -group_path_count 50 -endpoint_path_count 1 -format end -digits 3 >> $report

puts $summary
if {[llength $::failures] > 0} {
    puts "flat timing: [llength $::failures] failures, see $report"
    exit 1
}
puts "flat timing: $mode $corner passed"
