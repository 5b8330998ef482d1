# Final database of the chip, taken from the fourth ECO stage: checks of the
# routed layout, then the database, DEF and netlist for sign-off and the GDS.
# Its wires are the ECO's, whose extraction the mode reports read.

source flow/common/setup.tcl
set ::clock_tree_built 1
load_stage [file join $::build_dir 15_eco_hold_fast.odb]

check_placement -verbose
# The bounded routing may leave nets open, which sign-off's routing check
# then lists, so they are reported here and do not stop the stage.
if {![design_is_routed -verbose]} {
    puts "final: some nets are not routed"
}
check_antennas -report_file [file join $::report_dir final_antennas.rpt]
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [file join $::report_dir final_grid_$net.rpt]
}

# Routing obstructions of the global-route stage
# They only kept the router off the pad ring and the bond pads' zone, and the
# stream would draw them as obstruction shapes. Each lies on Metal2 to Metal5
# outside the core.
set block [ord::get_db_block]
set core [$block getCoreArea]
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        continue
    }
    if {[$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax] \
        || [$box yMax] <= [$core yMin] || [$box yMin] >= [$core yMax]} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
puts "final: $removed routing obstructions removed"

# The DEF lies beside the database, where the stream's technology file
# finds its LEFs.
global_connect
write_db [file join $::build_dir final.odb]
write_def [file join $::build_dir final.def]
write_verilog [file join $::build_dir final.v]
report_design_area
