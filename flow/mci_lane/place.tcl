# Lane placement

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/mci_lane/setup.tcl
load_stage 2_floorplan
set_routing_layers -signal $routing_layers

# first placement, for the scan order
log_step "global placement"
global_placement -density $place_density -timing_driven

# Stitch the chains by location, then place again with the scan wires in view.
scan_stitch $scan_chains 0 scan_in scan_out $sync_first_stage BUFx2_ASAP7_75t_R
hold_spares 1
global_placement -density $place_density -timing_driven -incremental

# Buffer every port, so no port meets logic directly, then repair and legalize.
estimate_parasitics -placement
buffer_ports
repair_drivers $slew_margin
repair_setup 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 3_place
check_constrained
check_macros
check_supplies
save_stage 3_place
