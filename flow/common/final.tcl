# Final database of a level: checks of the routed layout, then the database,
# DEF and netlist that sign-off and the GDS are made from

source flow/common/setup.tcl
set ::clock_tree_built 1
load_stage [file join $::build_dir 13_eco_hold.odb]

check_placement -verbose
if {![design_is_routed -verbose]} {
    error "final: some nets are not routed"
}
check_antennas -report_file [file join $::report_dir final_antennas.rpt]
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [file join $::report_dir final_grid_$net.rpt]
}

# The DEF lies beside the database, where the stream's technology file
# finds its LEFs.
global_connect
write_db [file join $::build_dir final.odb]
write_def [file join $::build_dir final.def]
write_verilog [file join $::build_dir final.v]
report_design_area
