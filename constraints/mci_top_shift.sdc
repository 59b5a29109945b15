# mci_top scan shift mode
# Times in ps, loads in fF. Port budgets are the specification's.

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

# The SRAM macro has only a typical view, so its own delays carry 10% where the lanes are timed flat.
set srams [get_lib_cells -quiet */fakeram_256x64]
if {[llength $srams]} {
    set_timing_derate -early 0.90 -cell_delay $srams
    set_timing_derate -late 1.10 -cell_delay $srams
}

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port, scan budget
set inputs [get_ports {axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid vec_data[*] vec_valid out_ready[*] pt_in[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -max 2500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Time the asynchronous reset from the port itself, not from the tree, since its bound below ignores clock latency.
set_input_delay -clock clk 0 [get_ports rst_n]

# rst_n is asynchronous and feeds the reset synchronizer and the AXI valid and ready gates. No clock relates it,
# so its paths get a one-period bound and no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
