include = "signoff/mci_lane.limits.toml"
design = "designs/mci_lane.json"

[files]
synth = "build/flow/mci_lane/synth/mci_lane.v"
def = "build/flow/mci_lane/final/mci_lane.def"
gds = "build/flow/mci_lane/final/mci_lane.gds"

[[macro]]
name = "fakeram_256x64"

# The layout swaps every flop for its scan twin and stitches the chains by location.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the floorplan and placement scripts"

# Bits 63:62 of every source word are written as zero and never read, and the channel field (60:58) of a
# vector word has served the distributor before the word reaches the lane.
[[allow]]
what = "unread_input"
names = [
    "ld_data[62]", "ld_data[63]", "ld_data[126]", "ld_data[127]", "ld_data[190]", "ld_data[191]",
    "ld_data[254]", "ld_data[255]", "ld_data[318]", "ld_data[319]", "ld_data[382]", "ld_data[383]",
    "ld_data[446]", "ld_data[447]", "ld_data[510]", "ld_data[511]", "vin_data[58]", "vin_data[59]", "vin_data[60]",
]
reason = "unused bits of the source words and the vector word's channel field, as the interface document states"

# The lane is tested where it stands in the top, and the design file lists the twelve runs that sign-off
# allows, so the runs with a reset after a GEOMETRY word, with read data slower than a tile and with line
# ranges that move down by one line and back stand here.
[[extra_bench]]
top = "mci_tb"
files = [
    "rtl/mci_sync.sv",
    "rtl/mci_reset_sync.sv",
    "rtl/mci_tile_loader.sv",
    "rtl/mci_vec_dist.sv",
    "rtl/mci_out_steer.sv",
    "rtl/mci_top.sv",
    "tb/mci_model_pkg.sv",
    "tb/mci_tb_pkg.sv",
    "tb/mci_tb.sv",
]
plusargs = ["+test=resetgeometry", "+test=lateline", "+test=rangeback"]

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
