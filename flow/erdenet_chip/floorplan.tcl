# Chip floorplan: die and core, scan flops, macro columns, halos, channel
# blockages and the pad ring

# Die and core
# The core holds the measured 3.95 mm2 of cells and SRAMs at 53% utilization.
# It grew from 2,700 um by ten rows (37.8 um, half the strap pitch) when the
# engine's third start-state array added about 44,000 um2 to each engine,
# which keeps the straps' distances to the core ring as they were.
# Pads are 180 um deep behind 70 um bond pads and the seal ring, and at
# least 40 um are left between the pads and the core for the core ring. The
# core's bottom edge is the first row grid line (3.78 um) above the margin,
# and its height is a whole number of rows within one row of its width, so
# that the rows fill it exactly. The die is square, and its side is the
# core's top edge plus the margin, rounded up to a whole micron.
set core_side 2737.8
set core_margin 360.0
set row_pitch 3.78
set core_bottom_edge [expr {$row_pitch * ceil($core_margin / $row_pitch)}]
set core_top_edge [expr {$core_bottom_edge + $row_pitch * round($core_side / $row_pitch)}]
set die_size [expr {ceil($core_top_edge + $core_margin)}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_size $die_size] \
    -core_area [list $core_margin $core_bottom_edge [expr {$core_margin + $core_side}] [expr {$core_top_edge + 0.01}]]
make_ihp_tracks

# Scan flops
# Every flop but the TAP's becomes its scan twin before the first placement,
# and its scan enable joins the scan_en pad. TAP flops stay out of the
# chains, which scan_replace would not allow for. A twin has two more pins
# than its flop, so each flop is rebuilt under its own name with its nets
# moved across. Scan data stay open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set tap_flops [lmap flop [all_registers -clock tck] {[sta::sta_to_db_inst $flop] getName}]
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
        set scan_enable [[[$iterm getInst] findITerm p2c] getNet]
    }
}
if {$scan_enable eq ""} {
    error "floorplan: no input pad on scan_en"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
        continue
    }
    set name [$inst getName]
    if {[lsearch -exact $tap_flops $name] >= 0} {
        incr kept
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "floorplan: $swapped flops swapped for scan flops, $kept TAP flops kept"

# Macros by query, each kind in index order
proc instances_of {master_name {pattern *}} {
    set found {}
    foreach inst [block_instances] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
set cell_srams [instances_of RM_IHPSG13_1P_1024x64_c2_bm_bist *cell_store*]
set metric_srams [instances_of RM_IHPSG13_1P_1024x64_c2_bm_bist *metric_store*]
set decision_srams [instances_of RM_IHPSG13_1P_512x32_c2_bm_bist]
set engines [instances_of viterbi_engine]
if {[llength $cell_srams] != 4 || [llength $metric_srams] != 3 || [llength $decision_srams] != 3 || [llength $engines] ni {2 3}} {
    error "floorplan: found [llength $cell_srams] cell, [llength $metric_srams] metric and [llength $decision_srams] decision SRAMs and [llength $engines] engines"
}

# Sizes in microns
proc microns {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set big_master [$db findMaster RM_IHPSG13_1P_1024x64_c2_bm_bist]
set small_master [$db findMaster RM_IHPSG13_1P_512x32_c2_bm_bist]
set engine_master [$db findMaster viterbi_engine]
set big_width [microns [$big_master getWidth]]
set big_height [microns [$big_master getHeight]]
set small_width [microns [$small_master getWidth]]
set small_height [microns [$small_master getHeight]]
set engine_width [microns [$engine_master getWidth]]
set engine_height [microns [$engine_master getHeight]]

# Column widths
# West: cell SRAMs and the link receiver. Middle: metric and decision SRAMs
# around the demapper, scheduler, registers, output stream, BIST and TAP.
# East: the engines, flush with the core's east edge. A wire across a row of
# SRAMs runs only in the gaps beside the columns, or over free core area
# beside them. The gap between the SRAM columns, which the middle column's
# metric writes cross, holds wires alone and keeps the 41 um that served
# on the first 2,560 um core. The rest of the width goes to the gap before
# the engines, which carries engine 0's port wiring along its SRAM channels
# and gives the logic at the engines' ports room beside them. Engines stack
# with 60 um channels between them.
set engine_gap 60.0
set column_gap 41.0
set engine_port_gap [expr {($core_right - $core_left) - 2 * $big_width - $engine_width - $column_gap}]
if {$engine_port_gap < 50.0} {
    error "floorplan: the columns leave [format %.2f $engine_port_gap] um before the engines"
}
set west_x $core_left
set middle_x [expr {$core_left + $big_width + $column_gap}]
set east_x [expr {$core_right - $engine_width}]

# Channel heights
# Two SRAMs whose pin edges face each other share a channel, which holds
# their read registers and about 700 pin wires. Backs face across 20 um.
set pin_channel 100.0
set back_gap 20.0

# Placement on the site and row grid, rounded towards the core's origin
proc snap_x {x} {
    return [expr {0.48 * floor($x / 0.48 + 1e-6)}]
}
proc snap_y {y} {
    global core_bottom
    return [expr {$core_bottom + 3.78 * floor(($y - $core_bottom) / 3.78 + 1e-6)}]
}
proc snap_y_up {y} {
    global core_bottom
    return [expr {$core_bottom + 3.78 * ceil(($y - $core_bottom) / 3.78 - 1e-6)}]
}
proc place_at {name x y orientation} {
    place_macro -macro_name $name -location [list [snap_x $x] [snap_y $y]] -orientation $orientation -exact
}

# Middle column
# Nothing but the narrow gaps beside the column carries a wire across a
# full-width SRAM, so the units' logic sits at mid-height and each SRAM pair
# lies level with the ports of the engine that uses it. From the top: metric
# SRAM 1 and decision SRAM 1 (engine 1) around the top channel, the logic,
# then decision SRAMs 2 and 0 and metric SRAMs 0 and 2 (engine 0) around two
# channels, with the metric SRAMs flush with the core's bottom edge. Decision
# SRAMs sit at the column's west side, so that the logic and the wires into
# the engines' ports have the 370 um beside them. At the east side they left
# those wires the 50 um port gap alone, and global routing overflowed there
# (10,288 against 578 here).
lassign $metric_srams metric_0 metric_1 metric_2
lassign $decision_srams decision_0 decision_1 decision_2
set decision_x $middle_x
set middle_channels {}
set y [expr {$core_top - $big_height}]
place_at $metric_1 $middle_x $y R0
lappend middle_channels [list [expr {$y - $pin_channel}] $y]
set y [expr {$y - $pin_channel - $small_height}]
place_at $decision_1 $decision_x $y MX
set middle_logic_top $y

set y $core_bottom
place_at $metric_2 $middle_x $y MX
set y [expr {$y + $big_height}]
lappend middle_channels [list $y [expr {$y + $pin_channel}]]
set y [expr {$y + $pin_channel}]
place_at $metric_0 $middle_x $y R0
set y [expr {$y + $big_height + $back_gap}]
place_at $decision_0 $decision_x $y MX
set y [expr {$y + $small_height}]
lappend middle_channels [list $y [expr {$y + $pin_channel}]]
set y [expr {$y + $pin_channel}]
place_at $decision_2 $decision_x $y R0
set middle_logic_bottom [expr {$y + $small_height}]

# West column
# Bank B (cell SRAMs 2 and 3) at the top and bank A (0 and 1) with its pin
# channel level with the decision SRAMs' channel, each pair around its pin
# channel, and the link receiver between the banks. With bank A's channel
# 145 um lower, the wires between the two channels jogged in the 40 um gap
# between the columns, and global routing overflowed there (1,148 in all,
# against 688 with the channels level). About 185 nets leave each channel across
# the SRAM between it and the logic, and for both banks that SRAM lies
# beside free area of the middle column rather than beside a full-width
# metric SRAM, whose own crossing wires would share the gap.
lassign $cell_srams cell_0 cell_1 cell_2 cell_3
set y [expr {$core_top - $big_height}]
place_at $cell_3 $west_x $y R0
set bank_b_channel [list [expr {$y - $pin_channel}] $y]
set y [expr {$y - $pin_channel - $big_height}]
place_at $cell_2 $west_x $y MX
set y [expr {$middle_logic_bottom - $small_height - $pin_channel - $big_height}]
place_at $cell_0 $west_x $y MX
set y [expr {$y + $big_height}]
set bank_a_channel [list $y [expr {$y + $pin_channel}]]
set y [expr {$y + $pin_channel}]
place_at $cell_1 $west_x $y R0

# East column
# Engines stacked from engine 0 at the bottom, ports west, 60 um apart for
# the out_* nets and the east supplies. The stack is centred, so the gaps
# above and below it carry those nets too. Engine 0 keeps R0, which puts its
# metric ports (399 to 535 um from its south edge) level with the metric
# channel and its configuration ports (819 to 1079 um) beside the logic, and
# leaves its decision ports about 600 um below their channel. Engine 1 is
# mirrored about its x axis, which brings its metric and decision ports up
# to the top channel and its configuration ports down to the logic.
set engine_orientations {R0 MX}
set engine_count [llength $engines]
set stack_height [expr {$engine_count * $engine_height + ($engine_count - 1) * $engine_gap}]
if {$engine_count != [llength $engine_orientations] || $stack_height > $core_top - $core_bottom} {
    error "floorplan: $engine_count engines need [format %.2f $stack_height] um of the core's [format %.2f [expr {$core_top - $core_bottom}]]"
}
# Each engine above the first starts on the first row at least 60 um above
# the one below it.
set y [snap_y [expr {$core_bottom + (($core_top - $core_bottom) - $stack_height) / 2}]]
set engine_channels {}
foreach engine $engines orientation $engine_orientations {
    place_at $engine $east_x $y $orientation
    set y [expr {$y + $engine_height}]
    set next [snap_y_up [expr {$y + $engine_gap}]]
    lappend engine_channels [list $y $next]
    set y $next
}
set engine_channels [lrange $engine_channels 0 end-1]

# Halos
# Rows are cut 10 um around every macro, and slivers under 20 um go. The gap
# between the SRAM columns is kept for wires alone.
set macro_halo 10.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20
create_blockage -region [list [expr {$west_x + $big_width}] $core_bottom $middle_x $core_top]

# Channel mouths
# Soft blockages keep the global placer off the ends of the SRAM pin
# channels, where their wires leave, and out of the engine channels, which
# carry the out_* nets. Buffers and legalized cells may still go there.
set mouth 30.0
foreach channel [list $bank_a_channel $bank_b_channel] {
    lassign $channel bottom top
    create_blockage -soft -region [list [expr {$west_x + $big_width - $mouth}] $bottom [expr {$west_x + $big_width}] $top]
}
foreach channel $middle_channels {
    lassign $channel bottom top
    create_blockage -soft -region [list $middle_x $bottom [expr {$middle_x + $mouth}] $top]
    create_blockage -soft -region [list [expr {$middle_x + $big_width - $mouth}] $bottom [expr {$middle_x + $big_width}] $top]
}
foreach channel $engine_channels {
    lassign $channel bottom top
    create_blockage -soft -region [list $east_x $bottom $core_right $top]
}

# Pad ring
source [file join $::level_dir pad_ring.tcl]

# Floorplan figures
set figures [open [file join $::report_dir 2_floorplan_figures.txt] w]
puts $figures [format "die                 %.2f x %.2f um" $die_size $die_size]
puts $figures [format "core                %.2f x %.2f um at (%.2f, %.2f)" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $core_left $core_bottom]
puts $figures [format "west column         %.2f um, cell SRAMs %.2f x %.2f" $big_width $big_width $big_height]
puts $figures [format "column gap          %.2f um" $column_gap]
puts $figures [format "middle column       %.2f um, decision SRAMs %.2f x %.2f" $big_width $small_width $small_height]
puts $figures [format "engine port gap     %.2f um" $engine_port_gap]
puts $figures [format "east column         %.2f um, engines %.2f x %.2f" $engine_width $engine_width $engine_height]
puts $figures [format "pin channels        %.2f um, SRAM backs %.2f um apart" $pin_channel $back_gap]
puts $figures "engine channels     [join [lmap channel $engine_channels {format %.2f [expr {[lindex $channel 1] - [lindex $channel 0]}]}] {, }] um"
puts $figures [format "middle logic region %.2f x %.2f um at y %.2f to %.2f" $big_width [expr {$middle_logic_top - $middle_logic_bottom}] $middle_logic_bottom $middle_logic_top]
puts $figures [format "macro halo          %.2f um, channel mouths %.2f um" $macro_halo $mouth]
puts $figures [format "scan flops          %d, TAP flops kept %d" $swapped $kept]
close $figures
