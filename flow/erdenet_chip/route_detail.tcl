# Chip detailed routing stage, with a bounded number of passes
# The chip enters detailed routing with global-route overflow around engine
# 0's ports. Its first pass took 20 minutes and left over 43,000 markers,
# so the router stops after its second pass, what is left is reported as
# markers, and antennas are checked but repaired by no extra round here.

source flow/common/setup.tcl
source [file join $::level_dir finishing.tcl]
set ::clock_tree_built 1
load_stage [file join $::build_dir 9_route_global.odb]

set_routing_layers -signal $::route_bottom_layer-$::route_top_layer
set passes 2
detailed_route -output_drc [file join $::report_dir 10_route_detail_drc.rpt] \
    -output_maze [file join $::report_dir 10_route_detail_maze.log] \
    -droute_end_iter $passes -drc_report_iter_step 2 -verbose 1
check_antennas -report_file [file join $::report_dir 10_route_detail_antennas.rpt]

if {![design_is_routed]} {
    puts "route_detail: some nets are not routed"
}
report_design_area
save_stage 10_route_detail
