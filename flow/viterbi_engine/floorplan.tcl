# Engine floorplan: SRAMs north and south, ACS array between, ports west

# Die and core
# A placement at 900 x 1000 um came out at 57% cell density, over the 55%
# that leaves room for the clock tree and hold repair, and 1100 um gave 52%.
# The third start-state array of the 176-step look-ahead took the placed
# cells to 57% at 1100 um again, and 1180 um brings them back near 52%.
# Core edges lie on the site (0.48 um) and row (3.78 um) grid: 1833 sites
# by 306 rows.
set die_width 900.0
set die_height 1180.0
set die_area [list 0 0 $die_width $die_height]
set core_area {10.08 11.34 889.92 1168.02}
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
make_ihp_tracks

# Survivor SRAMs
# Each is flush with the core's east edge and with its own north or south
# edge. The north one stands upright (pins on its south edge), the south one
# is mirrored so that its pins face north, both towards the ACS array. The
# west column beside them holds the port registers.
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set srams {}
foreach inst [block_instances] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 2} {
    error "floorplan: expected two $sram_master instances, found [llength $srams]"
}

set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set master [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set sram_left [expr {$core_right - $sram_width}]

lassign $srams north_sram south_sram
place_macro -macro_name $north_sram -location [list $sram_left [expr {$core_top - $sram_height}]] -orientation R0 -exact
place_macro -macro_name $south_sram -location [list $sram_left $core_bottom] -orientation MX -exact

# Halos
# A 10 um ring around each SRAM keeps cells off its edges. Rows are cut there.
set macro_halo 10.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pin channels
# Soft blockages keep the global placer out of a 20 um band in front of each
# SRAM's pin edge, so the 150 pin wires leave it without crossing a packed
# array. Buffers and legalized cells may still use the band.
set channel_depth 20.0
set north_pin_edge [expr {$core_top - $sram_height - $macro_halo}]
set south_pin_edge [expr {$core_bottom + $sram_height + $macro_halo}]
create_blockage -soft -region [list $sram_left [expr {$north_pin_edge - $channel_depth}] $core_right $north_pin_edge]
create_blockage -soft -region [list $sram_left $south_pin_edge $core_right [expr {$south_pin_edge + $channel_depth}]]

# Ports on the west edge
# Interfaces lie in bands from south to north, each bus in index order. The
# control band, with clk and rst_n, falls in the middle of the edge, so that
# the clock and the reset enter level with the middle of the ACS array.
set interfaces [list \
    [list test_mode scan_en scan_in* scan_out*] \
    [list decision_write decision_address* decision_data*] \
    [list metric_valid metric_ready metric_word*] \
    [list rst_n clk ctl_start ctl_enable ctl_done mbist_start mbist_done mbist_fail] \
    [list cfg_*]]
set port_count [llength [get_ports *]]
set edge_bottom 20.0
set edge_top [expr {$die_height - 20.0}]
set band_bottom $edge_bottom
set placed_count 0
foreach patterns $interfaces {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    set names [lsort -dictionary -unique $names]
    set band_top [expr {$band_bottom + ($edge_top - $edge_bottom) * [llength $names] / double($port_count)}]
    set_io_pin_constraint -pin_names $names -region [format "left:%.2f-%.2f" $band_bottom $band_top]
    set_io_pin_constraint -pin_names $names -group -order
    set band_bottom $band_top
    incr placed_count [llength $names]
}
if {$placed_count != $port_count} {
    error "floorplan: $placed_count of $port_count ports belong to an interface band"
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2
