# Give the first inverter of the lane a master that no Liberty file holds.
0,/^ INVx1_ASAP7_75t_R /s// INVx1_ASAP7_75t_Q /
