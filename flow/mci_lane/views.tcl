# Lane views for the top

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/mci_lane/setup.tcl
set stage $::env(VIEW_STAGE)
set views $results/views
file mkdir $views

# The constraints are read without driving cells (MCI_VIEW_SDC), which would be counted into every arc.
load_stage $stage
estimate_parasitics -placement

# One corner's timing model a session, since a session with several gives every view the slow clock-to-output.
set corner $::env(VIEW_CORNER)
write_timing_model -library_name mci_lane_$corner $views/mci_lane_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/mci_lane.lef
}
log_step "$corner views of $block from $stage written"
