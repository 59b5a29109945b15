# Constraints of one mode on the final database

source $::env(FLOW_DIR)/common.tcl

# Read the mode's constraints with the tree built, so the port budgets count from it, as the final stage does.
set ::clock_tree_built 1
load_stage final/$block
read_spef $results/final/$block.spef
write_sdc $::env(HANDOFF_SDC)
log_step "constraints of $block written from [file tail $::env(FLOW_SDC)]"
