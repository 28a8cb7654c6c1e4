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
