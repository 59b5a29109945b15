# Lane views for the top

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/mci_lane/setup.tcl
set views $results/views
file mkdir $views

# The constraints are read without driving cells (MCI_VIEW_SDC), which would be counted into every arc.
set ::clock_tree_built 1
load_stage final/$block
read_spef $results/final/$block.spef

# One corner's timing model a session, since a session with several gives every view the slow clock-to-output.
set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${block}_$corner $views/${block}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$block.lef
}
log_step "$corner views of $block written from the routed lane"
