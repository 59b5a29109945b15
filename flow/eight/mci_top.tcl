
# Eight-lane top: what differs from the six-lane top's settings above

# outline around two rows of four lanes
set lanes_per_row 4

# spare islands over the loader and distributor in the north band, and over the steering of eight links in
# the south band
set spare_centres {
    310.2 311.0  345.2 311.0  380.2 311.0  415.2 311.0  450.2 311.0  485.2 311.0
    320.2 9.0  350.2 9.0  380.2 9.0  410.2 9.0  440.2 9.0  470.2 9.0
}

# the eight lanes' chains come first
set scan_first_port 32

# The top's own tree hangs on the trunk's centre driver, between the loader and the steering.
set tree_node centre

# The middle channel stands over the steering and carries no clock, so it holds no cells.
set blocked_channels {1}

# The steering unit's frame-end marks are written from the distributor in the north band and read in the south
# band, and without a blockage the placer put them in the channel between the rows.
set blocked_row_channel 1

# The south band holds the steering of eight links, whose crossbar needs more horizontal tracks than 17 um
# give, so the band takes 10 um of the north band's height. The north band makes up for it with one copy of
# each shared net a half, which feeds the drops of the two columns on that side.
set south_band 27.27
set north_band 30.51
set drop_sides 1

# Flat timing puts the mean clock arrival over all registers, which the lanes' dominate, 2 to 9 ps after the
# top's own at FF here (not before it, as in the six-lane top), so the ECO's hold repair of the inputs keeps no
# reserve.
set input_hold_reserve 0

# The balance may take one or two pads out of the top's chain, but adds none. A pad moves the top's registers
# 15.5 ps later at SS and 8.3 ps at FF, while flat timing counts the port budgets from a mean that the lanes'
# registers dominate: with the mends, the pad that the balance chose to add left flat timing 14.0 ps short at
# the top's output axi_rready and 2.0 ps on the loader's paths into the lanes at SS, and 4.3 ps of hold short on
# the lanes' paths into the loader's request slots at FF, where sign-off, which counts from the top's registers
# alone, read +66.8 ps at the outputs and +0.1 ps of hold.
set balance_pad_counts {1 2}

# Flat timing reads the paths from the loader and the distributor into the lanes up to 30 ps worse than the
# lanes' views do, so the registers that launch them are clocked early: by a leaf of their own one level up,
# or by SLVT clock cells where a branch clocks them alone.
set early_clock_registers {u_loader.ld_data* u_loader.ld_valid* u_loader.ld_err* u_loader.slot_free* u_vec_dist.vin_data*
    u_vec_dist.vin_valid*}
set early_clock_margin 20
set early_clock_fanout 8

# The clock tree stage puts up to six hold buffers on a pass-through input of the west lanes, more than the
# routed layout needs. The balance stage takes out those on input paths with less than 60 ps of setup, keeping
# 3 ps of hold at FF in the views, where flat timing reads these inputs' hold about 18 ps better, and then
# repairs setup with 15 ps in hand, since flat timing reads the paths into the lanes up to 9 ps worse.
set hold_trim_margin 3
set hold_trim_setup 60
set hold_trim_setup_margin 15

# The lanes' registers stand 12 to 19 ps after the top's at FF in flat timing, which moves the outputs' hold
# budget that much later, less the 8.6 ps by which the balance's pad then moves the top's registers.
set output_hold_reserve 16

# The balance aligns the lanes' registers with the top's at SS above all, where sign-off counts the port budgets
# from the top's registers alone and flat timing from all registers. Weighed as the six-lane top weighs FF, its
# trim moved the north lanes 4 to 11 ps earlier than the top at SS.
set balance_fast_weight 0.25

# The balance and final stages time from constraints read after extraction, whose port budgets then stand
# where sign-off puts them, 7 ps from those of the placement's estimates here.
set time_from_extraction 1

# The loader's clock gates, whose enables come late from axi_rvalid and the lanes' ld_ready, are plain gates
# after the ECO.
set plain_gates {u_loader.g_buffer*.u_gate.u_icg u_loader.u_ld_gate.u_icg}

# The placer put the logic of most of the return buffer's gate enables next to the write pointer's decode, 70 to
# 110 um east of the gates and of axi_rvalid's input buffer, so that those paths ran out and back and missed setup
# by up to 3.5 ps in sign-off, while the two whose logic sat between the port and the gates had 70 ps. The ECO
# moves the cells of each gate enable path with less than 30 ps onto the straight line from the input buffer to
# the gate, where each of their other inputs has at least 50 ps, since those wires grow by up to 100 um. The loader's other gate
# is left alone: its enable comes from the lanes' ld_ready through a chain of buffers over the lanes.
set straighten_gates {u_loader.g_buffer*.u_gate.u_icg}
set straighten_enables 30
set straighten_side_slack 50

# Flat timing counts the port budgets from the mean clock arrival over all registers, which the lanes' dominate
# and which lies in a lane, behind a clock path that shares only the trunk's first two buffers with the top's
# registers. It read the top's output axi_rready 79.6 ps worse than sign-off (-12.8 against +66.8 ps at SS), so
# the ECO's setup repair holds the outputs that the top's registers launch 60 ps tighter.
set output_setup_reserve 60

# For the same reason flat timing read the loader's paths into the lanes up to 10 ps worse than sign-off (-1.7 ps
# against +6.5 ps at SS), so the same repair takes 15 ps more setup at the lanes' inputs.
set lane_input_reserve 15

# The loader's data to the far lanes runs up to 780 um through chains of BUFx3 buffers that the setup repair
# leaves as they are, and flat timing read two such paths into u_lane4 1.8 ps short. Set to BUFx6f on the same
# wires, those two gained 43 and 97 ps, so the ECO sets the buffers of every path into the lanes with less than
# 30 ps to BUFx6f. That left one path into g_eight.u_lane7 0.9 ps short in flat timing, which BUFx12f would have
# given 15 ps more, so those of the paths still below 15 ps then go from BUFx6f to BUFx12f.
set lane_input_upsize 30
