include = "signoff/ulc_lane.limits.toml"
design = "designs/ulc_lane.json"

[files]
synth = "build/ulc_lane/synth.v"
def = "build/ulc_lane/final.def"
gds = "build/ulc_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ulc_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulc_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched after global placement"

# lane budgets from the spine's flight times, derived in the floorplan document
[[timing.port]]
name = ["ru_*"]
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the lane alone on its ports, for reads and releases that the strip's scheduler never makes
[[extra_bench]]
top = "ulc_lane_tb"
files = ["tb/ulc_lane_tb.sv"]
plusargs = ["+seed=1"]

[[allow]]
what = "unread_input"
names = ["alloc_data[45]", "alloc_data[46]", "alloc_data[47]", "alloc_data[48]", "alloc_data[49]", "alloc_data[50]", "alloc_data[51]", "alloc_data[52]", "alloc_data[53]", "alloc_data[54]", "alloc_data[55]", "alloc_data[56]", "alloc_data[57]", "alloc_data[58]", "alloc_data[59]", "alloc_data[60]", "alloc_data[61]", "alloc_data[62]", "alloc_data[63]", "ru_data[23]", "ru_data[24]", "ru_data[25]", "ru_data[26]", "ru_data[27]", "ru_data[28]", "ru_data[29]", "ru_data[30]", "ru_data[31]"]
reason = "reserved bits of the allocation and RE words, which the specification sends as 0 and ignores on input"
