# Top with the late-change lane

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/mci_top/setup.tcl
set ::clock_tree_built 1

# The top's own netlist and layout stay as signed off. Only the lane's timing views are new, since the
# lane's outline and pins did not change.
read_db $::env(ECO_TOP_START)
read_sdc $::env(FLOW_SDC)
apply_parasitics

# time the top from its own extraction with the new lane views
extract_for_timing $results/7_eco_late.spef
report_stage 7_eco_late
lassign [mode_slacks $results/7_eco_late.spef] setup hold
log_step "top with the ECO lane: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"

check_macros
check_supplies
save_stage 7_eco_late
