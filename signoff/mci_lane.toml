include = "signoff/mci_lane.limits.toml"
design = "designs/mci_lane.json"

[files]
synth = "build/flow/mci_lane/synth/mci_lane.v"
def = "build/flow/mci_lane/final/mci_lane.def"
gds = "build/flow/mci_lane/final/mci_lane.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/mci_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mci_lane_shift.sdc"]

# Port budgets of the lane, derived from the top floorplan in doc/budgets.rst.
[[timing.port]]
name = ["ptw_in*", "pte_out*"]
modes = ["func"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
