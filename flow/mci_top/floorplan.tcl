# Top floorplan

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/mci_top/setup.tcl
load_netlist $::env(FLOW_NETLIST)

proc snap {value grid} {
    format %.3f [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Size the die from the lane's abstract: two rows of four lanes, the bands and the margins.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $lane_master]
set lane_width [expr {[$master getWidth] / double($micron)}]
set lane_height [expr {[$master getHeight] / double($micron)}]
set die_width [snap [expr {2 * $side_margin + $lanes_per_row * $lane_width + ($lanes_per_row - 1) * $lane_channel}] 0.054]
set die_height [snap [expr {$south_band + 2 * $lane_height + $lane_channel + $north_band}] 0.27]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers
log_step "die $die_width x $die_height um, lanes $lane_width x $lane_height um"

# Place the lanes in R0, north row first, on the row and site grid.
set lanes [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} continue
    $inst getName
}]]
if {[llength $lanes] != 2 * $lanes_per_row} { fail "found [llength $lanes] lanes, not [expr {2 * $lanes_per_row}]" }
set lane_step [expr {$lane_width + $lane_channel}]
set row_y [list [snap [expr {$south_band + $lane_height + $lane_channel}] 0.27] [snap $south_band 0.27]]
foreach name $lanes {
    regexp {u_lane(\d+)} $name -> index
    set row [expr {$index / $lanes_per_row}]
    set column [expr {$index % $lanes_per_row}]
    set x [snap [expr {$side_margin + $column * $lane_step}] 0.054]
    place_macro -macro_name $name -location [list $x [lindex $row_y $row]] -orientation R0
    [$block findInst $name] setPlacementStatus FIRM
    log_step "lane $name at $x [lindex $row_y $row]"
}

# rows and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $lane_halo -halo_width_y $lane_halo

source $::env(FLOW_DIR)/mci_top/pdn.tcl

# Pass-through ports sit at the height and on the layer of the lane pin that they feed or leave.
proc lane_pin_of {port} {
    global lane_master
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $lane_master} { return $iterm }
    }
    return ""
}
set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match pt_in* $name]} {
        set x 0
    } elseif {[string match pt_out* $name]} {
        set x $die_width
    } else {
        continue
    }
    set iterm [lane_pin_of $name]
    if {$iterm eq ""} continue
    set box [$iterm getBBox]
    set layer ""
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] { set layer [[$shape getTechLayer] getName] }
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.048 0.048}
    incr placed
}
log_step "$placed pass-through ports placed level with their lane pins"

# North: clock, reset, AXI read port and vector stream. South: output links. Scan beside the pass-through.
set north_row_y [lindex $row_y 0]
set_io_pin_constraint -pin_names {clk rst_n axi_* vec_*} -region top:*
set_io_pin_constraint -pin_names {out_*} -region bottom:*
set_io_pin_constraint -pin_names {scan_en scan_in[*]} -region left:[expr {$south_band + 2}]-[expr {$north_row_y - 2}]
set_io_pin_constraint -pin_names {scan_out[*]} -region right:[expr {$south_band + 2}]-[expr {$north_row_y - 2}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# scan flops of the top's own registers
scan_swap scan_en
global_connect

check_macros
check_supplies
save_stage 2_floorplan
