# Top settings

# outline around two rows of three lanes, derived in doc/floorplan.rst
set lane_channel 10.0
set side_margin 20.0
set north_band 40.5
set south_band 17.28
set lanes_per_row 3

# hardened lanes, north row then south row, west to east
set lane_master mci_lane
set lane_halo 1.0

# buffers that give each column of lanes its own copy of a shared net
set lane_drop_buffer BUFx12f_ASAP7_75t_L

# spare cells, sized in doc/floorplan.rst: a general mix in the north band over the loader and the
# distributor, and in the south band over the steering
set spare_vt L
set spare_tie TIELOx1
set spare_tie_pins 16
set spare_mix {INVx2 4 BUFx4 2 NAND2x1 4 NOR2x1 4 AO22x1 2 AOI22x1 2 OAI22x1 2 XNOR2x1 2 SDFHx1 1}
set spare_size {6.48 4.05}
set spare_centres {
    215.0 311.0  250.0 311.0  285.0 311.0  320.0 311.0  355.0 311.0  390.0 311.0
    250.0 9.0  280.0 9.0  310.0 9.0  340.0 9.0
}

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m8_strap_width 1.6
set m9_strap_width 1.6
set strap_pitch 10.8

# placement and scan
set place_density 0.55
set routing_layers M2-M7
set scan_chains 4
set scan_first_port 24
set sync_first_stage *stage1*

# clock tree
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_max_skew 30

# lane clock trunk, and the pads that balance each lane to the top's registers
set trunk_root_buffer BUFx12_ASAP7_75t_L
set trunk_buffer BUFx12_ASAP7_75t_L
set trunk_tap_buffer BUFx8_ASAP7_75t_L
set pad_cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R}
set pad_sizes [concat {*}[lmap vt {L SL R} { list BUFx2_ASAP7_75t_$vt BUFx3_ASAP7_75t_$vt BUFx4_ASAP7_75t_$vt BUFx5_ASAP7_75t_$vt }]]
set pad_step 20.0

# Repair slews to 15% under the limits, which leaves room for what routing adds.
set slew_margin 15

# repair margins in ps
set setup_margin 10
set hold_margin 3

# Hold kept in hand at the input ports by the ECO stage, for the lanes' registers that flat timing's mean
# clock arrival counts, about 12 ps before the top's own at FF after the balance stage.
set input_hold_reserve 12

# routing
set clock_layers M4-M7
set layer_adjustment 0.25
set fill_cells [concat {*}[lmap vt {R L SL} { list DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# targets that scripts/check_floorplan.tcl holds the layout to
set max_layer M7
set supply_pin_layer M9
set min_utilization 0.70
set max_utilization 0.85
set pin_sides {
    pt_in* west
    scan_en west
    scan_in* west
    pt_out* east
    scan_out* east
    out_* south
    * north
}
