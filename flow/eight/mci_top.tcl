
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
