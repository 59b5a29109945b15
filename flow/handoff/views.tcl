# Views of a level for hand-off

source $::env(FLOW_DIR)/common.tcl
set views $::env(HANDOFF_VIEWS)
file mkdir $views

# The constraints come without driving cells, which would be counted into every arc of the model.
set ::clock_tree_built 1
load_stage final/$block
read_spef $results/final/$block.spef

# Write one corner's timing model a session, since with several loaded every model gets the slow clock-to-output.
set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${block}_$corner $views/${block}_$corner.lib
log_step "$corner timing model of $block written"

# write the abstract once, with the slow corner
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$block.lef
    log_step "abstract of $block written"
}
