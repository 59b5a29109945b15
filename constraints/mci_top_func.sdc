# mci_top functional mode
# Times in ps, loads in fF. Port budgets are the specification's.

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

# AXI4 read port, north
set axi_in [get_ports {axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set axi_out [get_ports {axi_araddr[*] axi_arvalid axi_rready}]
set_input_delay {*}$outside -max 380 $axi_in
set_input_delay {*}$outside -min 0 $axi_in
set_output_delay {*}$outside -max 380 $axi_out
set_output_delay {*}$outside -min 0 $axi_out

# vector stream, north
set_input_delay {*}$outside -max 340 [get_ports {vec_data[*] vec_valid}]
set_input_delay {*}$outside -min 0 [get_ports {vec_data[*] vec_valid}]
set_output_delay {*}$outside -max 340 [get_ports vec_ready]
set_output_delay {*}$outside -min 0 [get_ports vec_ready]

# output links, south
set_input_delay {*}$outside -max 300 [get_ports {out_ready[*]}]
set_input_delay {*}$outside -min 0 [get_ports {out_ready[*]}]
set_output_delay {*}$outside -max 300 [get_ports {out_data[*] out_valid[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_data[*] out_valid[*]}]

# pass-through, west to east
set_input_delay {*}$outside -max 460 [get_ports {pt_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pt_in[*]}]
set_output_delay {*}$outside -max 460 [get_ports {pt_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pt_out[*]}]

# scan ports
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 460 $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max 460 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# With scan_en at 0 no register takes its scan input, and nothing reads scan_out, so the scan data only moves
# in the shift mode. Bound these paths, which cross the die between the margins and the lanes' north edges,
# by the shift period instead of the functional one.
set_max_delay 10000 -from [get_ports {scan_in[*]}]
set_max_delay 10000 -to [get_ports {scan_out[*]}]

# Time the asynchronous reset from the port itself, not from the tree, since its bound below ignores clock latency.
set_input_delay -clock clk 0 [get_ports rst_n]

# rst_n is asynchronous: it feeds the reset synchronizer and the gates that force axi_arvalid and axi_rready
# low while the fabric's ARESETn is low. Bound its paths to one period, the AXI outputs' budget included, and
# drop their hold check, because no clock edge relates them.
set_max_delay -ignore_clock_latency 841.75 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
