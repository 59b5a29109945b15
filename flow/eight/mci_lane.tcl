
# Eight-lane lane: what differs from the lane's settings above

# Group 0 of the pass-through takes what the previous lane's feed let through, and group 2 leaves for the
# next lane's feed, so their registers start beside their pins: first bit, last bit, pin and edge.
set edge_registers {0 73 ptw_in west 148 221 pte_out east}
set edge_offset 3.0
