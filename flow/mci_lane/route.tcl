# Lane routing

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/mci_lane/setup.tcl
set ::clock_tree_built 1
load_stage 4_cts
set_routing_layers -signal $routing_layers -clock $clock_layers

# global route, with the congestion report kept
set_global_routing_layer_adjustment $routing_layers $layer_adjustment
global_route -congestion_report_file $results/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
log_step "global route done"

# repair on global routes, then route the changed nets again
repair_drivers $slew_margin
repair_modes $setup_margin $hold_margin
reroute_repaired

# detailed route
route_detailed $fill_cells
