# Turn the first low-threshold inverter of the ECO lane into a buffer on the same nets.
0,/^ INVx1_ASAP7_75t_L \([^ ]*\) (/s// BUFx2_ASAP7_75t_L \1 (/
