# Top clock tree

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/mci_top/setup.tcl
load_stage 3_place

# The tree balances the top's registers against each lane's clock pin plus the insertion delay of its timing view.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}[tool_options tree_options $cts_max_skew]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $results/reports/cts.rpt

# repair both modes on the built tree
finish_clock_tree $setup_margin $hold_margin
