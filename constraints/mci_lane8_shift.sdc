# mci_lane scan shift mode, eight-lane derivative
# Times in ps, loads in fF. Budgets are derived in doc/budgets.rst.

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en at 1, because this mode only shifts the chains.
set_case_analysis 1 [get_ports scan_en]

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

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port: the top's 2.5 ns scan budget plus the wire across the die
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# pass-through
# Group 0 arrives through the previous lane's feed, at least 40 ps after the clock, in this mode as in the
# functional one.
set ptw_group0 {}
for {set bit 0} {$bit < 74} {incr bit} { lappend ptw_group0 [get_ports "ptw_in\[$bit\]"] }
set_input_delay {*}$outside -min 40 $ptw_group0
