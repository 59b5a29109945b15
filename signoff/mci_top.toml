include = "signoff/mci_top.limits.toml"
design = "designs/mci_top.json"

# The top's bench and netlist simulations carry six lanes' RTL, so every tool gets twice its time.
patience = 2

[files]
synth = "build/flow/mci_top/synth/mci_top.v"
def = "build/flow/mci_top/final/mci_top.def"
gds = "build/flow/mci_top/final/mci_top.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "mci_lane"
lef = "build/flow/mci_lane/views/mci_lane.lef"
gds = "build/flow/mci_lane/final/mci_lane.gds"
lib = { slow = "build/flow/mci_lane/views/mci_lane_ss.lib", typical = "build/flow/mci_lane/views/mci_lane_tt.lib", fast = "build/flow/mci_lane/views/mci_lane_ff.lib" }

# The layout swaps every flop for its scan twin and stitches the chains by location, at both levels.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the floorplan and placement scripts"

# Every read is one 64-byte beat aligned to 64 bytes.
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]"]
reason = "the low six address bits of an aligned 64-byte read are zero"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.stage1"]
reason = "the asynchronous reset enters the two-stage synchronizer of the reset tree"

# The functional mode bounds the scan data ports by the shift period, which makes them asynchronous there.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "scan data moves only in the shift mode; with scan_en at 0 no register takes it"

# The design file lists the twelve runs that sign-off allows, so the runs with two lanes on one link, with a
# STEER word at a SOF hand-over, with words taken as the vector stream stops, with a reset after a GEOMETRY
# word, with read data slower than a tile, with two lanes exchanging links while one sends its next frames
# first, with a lane steered onto the link of an idle lane, with steady base vectors at phases near 0 and 64
# and with line ranges that move down by one line and back stand here.
[[extra_bench]]
top = "mci_tb"
files = ["tb/mci_model_pkg.sv", "tb/mci_tb_pkg.sv", "tb/mci_tb.sv"]
plusargs = ["+test=sharedlink", "+test=latesteer", "+test=stall", "+test=resetgeometry", "+test=lateline",
            "+test=linkswap", "+test=idleswap", "+test=edgephase", "+test=rangeback"]

[[mode]]
name = "func"
sdc = ["constraints/mci_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mci_top_shift.sdc"]
