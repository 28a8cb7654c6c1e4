include = "signoff/ulc.limits.toml"
design = "design.json"

[files]
synth = "build/ulc/synth.v"
def = "build/ulc/final.def"
gds = "build/ulc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ulc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulc_shift.sdc"]

[[macro]]
name = "ulc_lane"
lef = "build/ulc_lane/views/ulc_lane.lef"
gds = "build/ulc_lane/final.gds"
lib = { slow = "build/ulc_lane/views/ulc_lane_slow.lib", typical = "build/ulc_lane/views/ulc_lane_typical.lib", fast = "build/ulc_lane/views/ulc_lane_fast.lib" }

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
reason = "the top's scan segment and the lockup latches between lanes are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through reset_sync"

# scan ports carry no functional data, but their paths are still timed in the functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[allow]]
what = "unread_input"
names = ["alloc_data[45]", "alloc_data[46]", "alloc_data[47]", "alloc_data[48]", "alloc_data[49]", "alloc_data[50]", "alloc_data[51]", "alloc_data[52]", "alloc_data[53]", "alloc_data[54]", "alloc_data[55]", "alloc_data[56]", "alloc_data[57]", "alloc_data[58]", "alloc_data[59]", "alloc_data[60]", "alloc_data[61]", "alloc_data[62]", "alloc_data[63]"]
reason = "reserved bits of the allocation word, which the specification sends as 0 and ignores on input"

[[allow]]
what = "constant_output"
names = ["du_data[23]", "du_data[24]", "du_data[25]", "du_data[26]", "du_data[27]", "du_data[28]", "du_data[29]", "du_data[30]", "du_data[31]"]
reason = "reserved bits of the RE word, sent as 0"

[[allow]]
what = "latch"
names = ["*u_scan_lockup*", "scan_lockup_*"]
reason = "lockup latches where a scan chain crosses from one clock tree to another: between lanes in the RTL, and after the last lane and between the top's clocks at placement"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "write data bits that no register holds; they read as 0"
