# Spare flop case

create_clock -name clk -period 841.75 [get_ports clk]
set_input_delay 150 -clock clk [get_ports {primary_b_n[*]}]
set_output_delay 50 -clock clk [all_outputs]
