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
