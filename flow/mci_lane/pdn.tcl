# Lane power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# cell rails, M5 and M6 straps; the M6 straps are the lane's supply pins
set m5_offset 1.2
set m6_offset 2.0
define_pdn_grid -name lane -pins M6
add_pdn_stripe -grid lane -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid lane -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $strap_pitch -offset $m6_offset
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# The SRAM supply pins run on M4, under the M5 straps.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
