# Top routing

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/mci_top/setup.tcl
set ::clock_tree_built 1
load_stage 4_cts
set_routing_layers -signal $routing_layers -clock $clock_layers

# global route, with the congestion report kept
set_global_routing_layer_adjustment $routing_layers $layer_adjustment
global_route -congestion_report_file $results/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
log_step "global route done"

# Repair slews and setup on the global routes, then route the changed nets again. Hold waits for the
# routed database (eco.tcl), because the global routes put the loader's clock about 70 ps later at FF than
# the placement and the extracted layout do, and hold repair here padded the lanes' outputs by up to 500 ps.
repair_drivers $slew_margin
repair_timing -setup -setup_margin $setup_margin
reroute_repaired

# detailed route
route_detailed $fill_cells
