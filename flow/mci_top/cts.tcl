# Top clock tree

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/mci_top/setup.tcl
load_stage 3_place

# The tree balances the top's registers against each lane's clock pin plus the insertion delay of its timing view.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}[tool_options tree_options $cts_max_skew]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $results/reports/cts.rpt

# Read the constraints again, so the port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# repair both modes
repair_modes $setup_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 4_cts
check_constrained
check_macros
check_supplies
save_stage 4_cts
