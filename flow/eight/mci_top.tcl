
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

# The loader's and distributor's paths into the lanes and the pass-through inputs are the top's tightest, and a
# pad added to the top's chain takes 16 ps at SS from each, so the balance only takes pads out.
set balance_pad_counts {1 2}
