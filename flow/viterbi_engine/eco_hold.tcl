# Second engine ECO stage on the first one's routed database: hold endpoints
# that stay short on the first stage's extraction get a delay cell each.
#
# The first stage repairs hold on the filled database's parasitics, and the
# nets that it splits have none, so its repair can count a miss as mended.
# In one build its repair reported +0.051 ns on the south survivor SRAM's
# BIST data inputs, which the extraction after routing put at -0.081 ns.
# With nothing short here, this stage changes no cell and routes nothing.

source flow/common/setup.tcl
source flow/common/parasitics.tcl
source [file join $::level_dir finishing.tcl]
set ::clock_tree_built 1
set ::eco_stage 13_eco_hold
load_stage [file join $::build_dir 12_eco.odb]
source flow/common/eco_procs.tcl
source flow/common/eco_limit_procs.tcl

set changes [open [file join $::report_dir 13_eco_hold_changes.txt] w]
fconfigure $changes -buffering line
remove_fillers

# The first stage's extraction
foreach corner {slow fast} {
    read_spef -corner $corner [file join $::build_dir parasitics 12_eco_$corner.spef]
}
puts $changes [format "before setup_slow_worst %.3f hold_slow_worst %.3f hold_fast_worst %.3f" \
    [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}] \
    [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e9}] \
    [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]]

# Delay cells at the short endpoints
# Only endpoints with 1 ns of setup slack or more take one, since the delay
# cell costs about that much at the slow corner.
set masters [cell_masters]
global_route -start_incremental
delay_hold_endpoints $::hold_margin 1.0 sg13g2_dlygate4sd3_1 3 eco_hold

# Added cells placed and their nets routed
place_and_route_again [changed_cells $masters] 1

# Antenna rounds, fill, the database and its extraction
finish_eco_stage 2 4 eco_hold_antenna_diode
