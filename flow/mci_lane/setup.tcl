# Lane settings

# outline, derived in doc/floorplan.rst; the width follows the netlist's area
set start_utilization 0.53
set width_step 5.4
set core_height 129.87
set core_margin 1.08

# macro columns and rows
set edge_column 10.0
set pin_channel 28.0
set south_band 24.03
set middle_gap 13.77

# frame store instances
set frame_a_pattern u_store_a.*
set frame_b_pattern u_store_b.*

# occlusion region
set occlusion_pattern u_occlusion*
set occlusion_density 0.45

# spare cells, sized in doc/floorplan.rst: the late change's logic on the spare types once inside the
# occlusion region and once more in two islands beside it, and a general mix over the channels and bands
set spare_vt L
set spare_tie TIELOx1
set spare_tie_pins 16
set spare_occlusion_mix {AO22x1 80 INVx2 68 BUFx4 16 NOR2x1 10 NAND2x1 6 XNOR2x1 4 OAI22x1 3 AOI22x1 2}
set spare_blend_mix {AO22x1 40 INVx2 34 BUFx4 8 NOR2x1 5 NAND2x1 3 XNOR2x1 2 OAI22x1 2 AOI22x1 1 SDFHx1 2}
set spare_blend_width 8.1
set spare_general_mix {INVx2 4 BUFx4 2 NAND2x1 4 NOR2x1 4 AO22x1 2 AOI22x1 2 OAI22x1 2 XNOR2x1 2 SDFHx1 1}
set spare_general_size {6.48 4.05}
set spare_general_centres {
    41.8 12.0  138.6 12.0
    41.8 46.0  90.2 46.0  138.6 46.0
    41.8 102.0  90.2 102.0  138.6 102.0
    41.8 114.0  90.2 114.0  138.6 114.0
}

# power grid
set rail_width 0.018
set strap_pitch 5.4
set m5_strap_width 0.12
set m6_strap_width 0.288

# placement
set place_density 0.60
set routing_layers M2-M6
set scan_chains 4
set sync_first_stage *stage1*

# Build the register tree from RVT buffers and the SRAM branch from SLVT ones, so the SRAMs lead by at least
# sram_clock_lead (ps) at FF.
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_max_skew 30
set sram_clock_lead 60
set sram_frame_buffer BUFx12_ASAP7_75t_SL
set sram_pin_buffer BUFx8_ASAP7_75t_SL

# Repair slews to 15% under the limits, which leaves room for what routing adds.
set slew_margin 15

# Reserve time ahead of the registers that the late change feeds, so its spare logic fits before them.
set eco_reserve 300
set eco_reserve_pins {u_occlusion.class_weight*/D u_occlusion.background_a*/D}

# repair margins in ps
set setup_margin 10
set hold_margin 10

# routing
set clock_layers M2-M6
set layer_adjustment 0.25
set fill_cells [concat {*}[lmap vt {R L SL} { list DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# targets that scripts/check_floorplan.tcl holds the layout to
set min_utilization 0.50
set max_utilization 0.60
set max_layer M6
set supply_pin_layer M6
set pin_sides {
    ptw_in* west
    pte_out* east
    lo_* south
    * north
}
