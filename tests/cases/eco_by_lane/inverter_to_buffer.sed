# Turn the first low-threshold inverter that synthesis made (never a spare) into a buffer on the same nets.
0,/^ INVx1_ASAP7_75t_L \(_[^ ]*\) (/s// BUFx2_ASAP7_75t_L \1 (/
