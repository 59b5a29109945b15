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
# Group 3 of the pass-through (bits 295:222) crosses on buffers. Group 0 arrives after the previous lane's feed
# and group 2 leaves into the next lane's feed, so their registers sit at the west and east edges.
[[timing.port]]
name = [
    "ptw_in[0]", "ptw_in[1]", "ptw_in[2]", "ptw_in[3]", "ptw_in[4]", "ptw_in[5]", "ptw_in[6]", "ptw_in[7]",
    "ptw_in[8]", "ptw_in[9]", "ptw_in[10]", "ptw_in[11]", "ptw_in[12]", "ptw_in[13]", "ptw_in[14]", "ptw_in[15]",
    "ptw_in[16]", "ptw_in[17]", "ptw_in[18]", "ptw_in[19]", "ptw_in[20]", "ptw_in[21]", "ptw_in[22]", "ptw_in[23]",
    "ptw_in[24]", "ptw_in[25]", "ptw_in[26]", "ptw_in[27]", "ptw_in[28]", "ptw_in[29]", "ptw_in[30]", "ptw_in[31]",
    "ptw_in[32]", "ptw_in[33]", "ptw_in[34]", "ptw_in[35]", "ptw_in[36]", "ptw_in[37]", "ptw_in[38]", "ptw_in[39]",
    "ptw_in[40]", "ptw_in[41]", "ptw_in[42]", "ptw_in[43]", "ptw_in[44]", "ptw_in[45]", "ptw_in[46]", "ptw_in[47]",
    "ptw_in[48]", "ptw_in[49]", "ptw_in[50]", "ptw_in[51]", "ptw_in[52]", "ptw_in[53]", "ptw_in[54]", "ptw_in[55]",
    "ptw_in[56]", "ptw_in[57]", "ptw_in[58]", "ptw_in[59]", "ptw_in[60]", "ptw_in[61]", "ptw_in[62]", "ptw_in[63]",
    "ptw_in[64]", "ptw_in[65]", "ptw_in[66]", "ptw_in[67]", "ptw_in[68]", "ptw_in[69]", "ptw_in[70]", "ptw_in[71]",
    "ptw_in[72]", "ptw_in[73]",
]
modes = ["func"]
input_ns = [0.0, 0.690]
load_ff = 4.0

[[timing.port]]
name = [
    "pte_out[148]", "pte_out[149]", "pte_out[150]", "pte_out[151]", "pte_out[152]", "pte_out[153]", "pte_out[154]", "pte_out[155]",
    "pte_out[156]", "pte_out[157]", "pte_out[158]", "pte_out[159]", "pte_out[160]", "pte_out[161]", "pte_out[162]", "pte_out[163]",
    "pte_out[164]", "pte_out[165]", "pte_out[166]", "pte_out[167]", "pte_out[168]", "pte_out[169]", "pte_out[170]", "pte_out[171]",
    "pte_out[172]", "pte_out[173]", "pte_out[174]", "pte_out[175]", "pte_out[176]", "pte_out[177]", "pte_out[178]", "pte_out[179]",
    "pte_out[180]", "pte_out[181]", "pte_out[182]", "pte_out[183]", "pte_out[184]", "pte_out[185]", "pte_out[186]", "pte_out[187]",
    "pte_out[188]", "pte_out[189]", "pte_out[190]", "pte_out[191]", "pte_out[192]", "pte_out[193]", "pte_out[194]", "pte_out[195]",
    "pte_out[196]", "pte_out[197]", "pte_out[198]", "pte_out[199]", "pte_out[200]", "pte_out[201]", "pte_out[202]", "pte_out[203]",
    "pte_out[204]", "pte_out[205]", "pte_out[206]", "pte_out[207]", "pte_out[208]", "pte_out[209]", "pte_out[210]", "pte_out[211]",
    "pte_out[212]", "pte_out[213]", "pte_out[214]", "pte_out[215]", "pte_out[216]", "pte_out[217]", "pte_out[218]", "pte_out[219]",
    "pte_out[220]", "pte_out[221]",
]
modes = ["func"]
output_ns = [0.0, 0.690]
load_ff = 4.0

[[timing.port]]
name = [
    "pte_out[222]", "pte_out[223]", "pte_out[224]", "pte_out[225]", "pte_out[226]", "pte_out[227]", "pte_out[228]", "pte_out[229]",
    "pte_out[230]", "pte_out[231]", "pte_out[232]", "pte_out[233]", "pte_out[234]", "pte_out[235]", "pte_out[236]", "pte_out[237]",
    "pte_out[238]", "pte_out[239]", "pte_out[240]", "pte_out[241]", "pte_out[242]", "pte_out[243]", "pte_out[244]", "pte_out[245]",
    "pte_out[246]", "pte_out[247]", "pte_out[248]", "pte_out[249]", "pte_out[250]", "pte_out[251]", "pte_out[252]", "pte_out[253]",
    "pte_out[254]", "pte_out[255]", "pte_out[256]", "pte_out[257]", "pte_out[258]", "pte_out[259]", "pte_out[260]", "pte_out[261]",
    "pte_out[262]", "pte_out[263]", "pte_out[264]", "pte_out[265]", "pte_out[266]", "pte_out[267]", "pte_out[268]", "pte_out[269]",
    "pte_out[270]", "pte_out[271]", "pte_out[272]", "pte_out[273]", "pte_out[274]", "pte_out[275]", "pte_out[276]", "pte_out[277]",
    "pte_out[278]", "pte_out[279]", "pte_out[280]", "pte_out[281]", "pte_out[282]", "pte_out[283]", "pte_out[284]", "pte_out[285]",
    "pte_out[286]", "pte_out[287]", "pte_out[288]", "pte_out[289]", "pte_out[290]", "pte_out[291]", "pte_out[292]", "pte_out[293]",
    "pte_out[294]", "pte_out[295]",
]
modes = ["func"]
output_ns = [0.0, 0.13175]
load_ff = 4.0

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
