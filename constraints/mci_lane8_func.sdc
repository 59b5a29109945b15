# mci_lane functional mode, eight-lane derivative
# Times in ps, loads in fF. Budgets are derived in doc/budgets.rst.

# clk
create_clock -name clk -period 841.75 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en at 0, because it only changes while the clock is stopped for a shift; the shift mode times the chains.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has only a typical view, so its own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# port drive and load
# Views of the hardened lane are written with MCI_VIEW_SDC set, because a driving cell on clk would be counted into every arc of the view.
if {![info exists ::env(MCI_VIEW_SDC)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
set_load 4 [get_ports pte_out[*]]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# north edge: loader, distributor, reset and scan
set north_in [get_ports {rst_n lreq_ready ld_valid ld_data[*] ld_err vin_data[*] vin_valid scan_en scan_in[*]}]
set north_out [get_ports {lreq_valid lreq_addr[*] ld_ready vin_ready scan_out[*]}]
set_input_delay {*}$outside -max 320 $north_in
set_input_delay {*}$outside -min 0 $north_in
set_output_delay {*}$outside -max 320 $north_out
set_output_delay {*}$outside -min 0 $north_out

# south edge: output steering
set_input_delay {*}$outside -max 320 [get_ports lo_ready]
set_input_delay {*}$outside -min 0 [get_ports lo_ready]
set_output_delay {*}$outside -max 320 [get_ports {lo_data[*] lo_valid}]
set_output_delay {*}$outside -min 0 [get_ports {lo_data[*] lo_valid}]

# pass-through
# Groups 0 to 2 are registered in every lane and group 3 (bits 222 to 295) runs straight through. The top turns
# group g of one lane into group g + 1 of the next, so group 0 takes what the previous lane's feed let through
# and group 2 leaves for the next lane's feed. Only those two give up time to the feed.
proc bits {name first last} {
    set ports {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend ports [get_ports "$name\[$bit\]"] }
    return $ports
}
set_input_delay {*}$outside -max 650 [bits ptw_in 0 73]
set_input_delay {*}$outside -max 485 [bits ptw_in 74 221]
set_input_delay {*}$outside -max 485 [bits ptw_in 222 295]
set_output_delay {*}$outside -max 485 [bits pte_out 0 147]
set_output_delay {*}$outside -max 650 [bits pte_out 148 221]
set_output_delay {*}$outside -max 171.75 [bits pte_out 222 295]

# In every lane but the entry lane of each row, group 0 arrives through the previous lane's feed, which takes at
# least 40 ps at FF, so its earliest arrival is 40 ps. That keeps hold buffers, some 80 ps each at SS, off its
# inputs, where the budget is tight. The entry lanes (u_lane0 and u_lane4) take group 0 straight from pt_in, which
# can arrive at 0 ps, and the top's sign-off and flat timing hold those paths.
set_input_delay {*}$outside -min 40 [bits ptw_in 0 73]
set_input_delay {*}$outside -min 0 [bits ptw_in 74 295]
set_output_delay {*}$outside -min 0 [get_ports pte_out[*]]
