# Late change logic of the occlusion unit

# The patch is combinational between the lane's registers, so a virtual clock of the lane's period bounds it.
create_clock -name clk -period 841.75
set_clock_uncertainty 25 [get_clocks clk]

# The primary candidate's registers drive the patch directly. The select and the old next states come from the
# frozen cones, which the flow's reserve of 300 ps holds to 541.75 ps.
set_input_delay 150 -clock clk [get_ports {primary_b_n[*]}]
set_input_delay 541.75 -clock clk [get_ports {uncovered background_a_old[*] class_weight_old[*]}]
set_output_delay 50 -clock clk [all_outputs]
set_load 2.0 [all_outputs]
