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
add_pdn_connect -grid top -layers {M5 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Each lane's M6 straps join the M9 straps through stacked vias across M7 and M8.
define_pdn_grid -name lanes -macro -cells $lane_master -halo [list $lane_halo $lane_halo $lane_halo $lane_halo]
add_pdn_connect -grid lanes -layers {M6 M9}

pdngen
