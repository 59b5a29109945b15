# Lane placement

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/mci_lane/setup.tcl
load_stage 2_floorplan
set_routing_layers -signal $routing_layers

# first placement, for the scan order
log_step "global placement"
global_placement -density $place_density -timing_driven

# Registers that a tight port budget ties to an edge start beside the pin that they serve, at its height, and
# stay there through the second placement while the rest settles around them.
set edge_cells {}
if {[info exists edge_registers]} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    foreach {first last pin side} $edge_registers {
        for {set bit $first} {$bit <= $last} {incr bit} {
            set inst [$block findInst "u_ptfeed.pte_out\[$bit\]\$_DFF_P_"]
            set term [$block findBTerm "$pin\[$bit\]"]
            if {$inst eq "NULL" || $term eq "NULL"} { fail "no register or pin for $pin bit $bit" }
            set y [expr {([[$term getBBox] yMin] + [[$term getBBox] yMax]) / 2}]
            set width [[$inst getMaster] getWidth]
            set x [expr {$side eq "west" ? round($edge_offset * $micron) : [[$block getDieArea] xMax] - round($edge_offset * $micron) - $width}]
            $inst setLocation $x $y
            lappend edge_cells $inst
        }
    }
    detailed_placement
    foreach inst $edge_cells { $inst setPlacementStatus FIRM }
    log_step "[llength $edge_cells] pass-through registers placed beside their pins"
}

# Stitch the chains by location, then place again with the scan wires in view.
scan_stitch $scan_chains 0 scan_in scan_out $sync_first_stage BUFx2_ASAP7_75t_R
hold_spares 1
global_placement -density $place_density -timing_driven -incremental

foreach inst $edge_cells { $inst setPlacementStatus PLACED }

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
