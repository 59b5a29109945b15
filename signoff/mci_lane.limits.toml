# Whimbrel-MCI lane partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.84175
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Lane outline at the specification's 53% start utilization, fixed at RTL freeze (180.36 x 132.03 um)
[[goal]]
figure = "die_area_um2"
max = 23813
