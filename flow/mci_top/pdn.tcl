# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Cell rails and M5 straps in the bands, channels and margins, M8 and M9 straps over everything.
# M9 carries the supply pins.
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -spacing 1.0 -pitch $strap_pitch -offset 4.0
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -spacing 1.0 -pitch $strap_pitch -offset 4.0
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 1.2
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Keep the M6 and M7 pads of the M5 to M8 stacks to 0.272 um along the M8 strap, and the V6 and V7 cuts
# 48 nm apart. Unbounded, the pads took the strap's whole 1.6 um, over M6's 0.64 um limit, and the cuts
# stood 34 nm apart. A free-standing M6 pad must not be an even multiple of 32 nm tall, which rules out
# three and seven rows.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Each lane's M6 straps join the M9 straps through stacked vias across M7 and M8. Two columns of cuts keep
# the M7 pad 0.628 um wide, under the 0.64 um limit, and leave M7 tracks over the lanes for the shared
# nets' drops, which the full 1.6 um pads blocked. The 0.34 um by 0.08 um pitch spaces the V6 bars 52 nm
# by 48 nm.
define_pdn_grid -name lanes -macro -cells $lane_master -halo [list $lane_halo $lane_halo $lane_halo $lane_halo]
add_pdn_connect -grid lanes -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 2

pdngen
