# Lane views for the top

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/mci_lane/setup.tcl
set stage $::env(VIEW_STAGE)
set views $results/views
file mkdir $views

# The constraints are read without driving cells (MCI_VIEW_SDC), which would be counted into every arc.
load_stage $stage
estimate_parasitics -placement

# abstract and slow-corner timing model
write_abstract_lef -bloat_occupied_layers $views/mci_lane.lef
write_timing_model -library_name mci_lane_ss $views/mci_lane_ss.lib
log_step "views of $block from $stage written"
