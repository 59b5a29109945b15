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
