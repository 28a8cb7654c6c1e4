include = "signoff/ulc_eco.limits.toml"
design = "build/eco/design.json"

[files]
synth = "build/ulc_eco/synth.v"
def = "build/ulc_eco/final.def"
gds = "build/ulc_eco/final.gds"

# the routed strip of release 1.1, which the ECO changes only by its own cells
[frozen]
start = "build/ulc/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_apb.reg_single*", "u_apb.held*94*", "u_apb.copy*94*", "u_timing.force_single*"]
reason = "the ECO's four new flops join the clock tree: CONTROL.single in the register file on pclk beside CONTROL.run, its held bit on pclk beside held bit 93, its copied bit on the copy's gated clk beside copy bit 93, and the configuration in force on clk beside force_run; every other cell of the start keeps its place"

[[mode]]
name = "func"
sdc = ["constraints/ulc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulc_shift.sdc"]

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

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

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_apb.ack"]
reason = "request and acknowledge of the register copy, each through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held"]
to = ["u_apb.copy"]
reason = "the register file is held in pclk while the request is up, and the copy's clock gate opens only after the request has passed u_apb.u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.snap_dropped", "u_apb.snap_overwrite", "u_apb.snap_zero_symbols", "u_apb.snap_in_force"]
to = ["u_apb.apb_prdata"]
reason = "the status snapshot is held in clk until the acknowledge, and apb_prdata takes it only once the acknowledge has passed u_apb.u_ack_sync"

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

# feed points at the bumps, written by flow/top/bumps.py
[power]
sources.VDD = [["M9", 9.915, 16.32], ["M9", 59.915, 16.32], ["M9", 109.915, 16.32], ["M9", 159.915, 16.32], ["M9", 209.915, 16.32], ["M9", 259.915, 16.32], ["M9", 309.915, 16.32], ["M9", 359.915, 16.32], ["M9", 409.915, 16.32], ["M9", 459.915, 16.32], ["M9", 509.915, 16.32], ["M9", 559.915, 16.32], ["M9", 609.915, 16.32], ["M9", 659.915, 16.32], ["M9", 709.915, 16.32], ["M9", 759.915, 16.32], ["M9", 809.915, 16.32], ["M9", 859.915, 16.32], ["M9", 909.915, 16.32], ["M9", 959.915, 16.32], ["M9", 1009.915, 16.32], ["M9", 1059.915, 16.32], ["M9", 1109.915, 16.32], ["M9", 1159.915, 16.32], ["M9", 1209.915, 16.32], ["M9", 1259.915, 16.32], ["M9", 1309.915, 16.32], ["M9", 1359.915, 16.32], ["M9", 1409.915, 16.32], ["M9", 1459.915, 16.32], ["M9", 1509.915, 16.32], ["M9", 1559.915, 16.32], ["M9", 1609.915, 16.32], ["M9", 1659.915, 16.32], ["M9", 9.915, 66.32], ["M9", 59.915, 66.32], ["M9", 109.915, 66.32], ["M9", 159.915, 66.32], ["M9", 209.915, 66.32], ["M9", 259.915, 66.32], ["M9", 309.915, 66.32], ["M9", 359.915, 66.32], ["M9", 409.915, 66.32], ["M9", 459.915, 66.32], ["M9", 509.915, 66.32], ["M9", 559.915, 66.32], ["M9", 609.915, 66.32], ["M9", 659.915, 66.32], ["M9", 709.915, 66.32], ["M9", 759.915, 66.32], ["M9", 809.915, 66.32], ["M9", 859.915, 66.32], ["M9", 909.915, 66.32], ["M9", 959.915, 66.32], ["M9", 1009.915, 66.32], ["M9", 1059.915, 66.32], ["M9", 1109.915, 66.32], ["M9", 1159.915, 66.32], ["M9", 1209.915, 66.32], ["M9", 1259.915, 66.32], ["M9", 1309.915, 66.32], ["M9", 1359.915, 66.32], ["M9", 1409.915, 66.32], ["M9", 1459.915, 66.32], ["M9", 1509.915, 66.32], ["M9", 1559.915, 66.32], ["M9", 1609.915, 66.32], ["M9", 1659.915, 66.32], ["M9", 9.915, 116.32], ["M9", 59.915, 116.32], ["M9", 109.915, 116.32], ["M9", 159.915, 116.32], ["M9", 209.915, 116.32], ["M9", 259.915, 116.32], ["M9", 309.915, 116.32], ["M9", 359.915, 116.32], ["M9", 409.915, 116.32], ["M9", 459.915, 116.32], ["M9", 509.915, 116.32], ["M9", 559.915, 116.32], ["M9", 609.915, 116.32], ["M9", 659.915, 116.32], ["M9", 709.915, 116.32], ["M9", 759.915, 116.32], ["M9", 809.915, 116.32], ["M9", 859.915, 116.32], ["M9", 909.915, 116.32], ["M9", 959.915, 116.32], ["M9", 1009.915, 116.32], ["M9", 1059.915, 116.32], ["M9", 1109.915, 116.32], ["M9", 1159.915, 116.32], ["M9", 1209.915, 116.32], ["M9", 1259.915, 116.32], ["M9", 1309.915, 116.32], ["M9", 1359.915, 116.32], ["M9", 1409.915, 116.32], ["M9", 1459.915, 116.32], ["M9", 1509.915, 116.32], ["M9", 1559.915, 116.32], ["M9", 1609.915, 116.32], ["M9", 1659.915, 116.32], ["M9", 9.915, 166.32], ["M9", 59.915, 166.32], ["M9", 109.915, 166.32], ["M9", 159.915, 166.32], ["M9", 209.915, 166.32], ["M9", 259.915, 166.32], ["M9", 309.915, 166.32], ["M9", 359.915, 166.32], ["M9", 409.915, 166.32], ["M9", 459.915, 166.32], ["M9", 509.915, 166.32], ["M9", 559.915, 166.32], ["M9", 609.915, 166.32], ["M9", 659.915, 166.32], ["M9", 709.915, 166.32], ["M9", 759.915, 166.32], ["M9", 809.915, 166.32], ["M9", 859.915, 166.32], ["M9", 909.915, 166.32], ["M9", 959.915, 166.32], ["M9", 1009.915, 166.32], ["M9", 1059.915, 166.32], ["M9", 1109.915, 166.32], ["M9", 1159.915, 166.32], ["M9", 1209.915, 166.32], ["M9", 1259.915, 166.32], ["M9", 1309.915, 166.32], ["M9", 1359.915, 166.32], ["M9", 1409.915, 166.32], ["M9", 1459.915, 166.32], ["M9", 1509.915, 166.32], ["M9", 1559.915, 166.32], ["M9", 1609.915, 166.32], ["M9", 1659.915, 166.32], ["M9", 9.915, 216.32], ["M9", 59.915, 216.32], ["M9", 109.915, 216.32], ["M9", 159.915, 216.32], ["M9", 209.915, 216.32], ["M9", 259.915, 216.32], ["M9", 309.915, 216.32], ["M9", 359.915, 216.32], ["M9", 409.915, 216.32], ["M9", 459.915, 216.32], ["M9", 509.915, 216.32], ["M9", 559.915, 216.32], ["M9", 609.915, 216.32], ["M9", 659.915, 216.32], ["M9", 709.915, 216.32], ["M9", 759.915, 216.32], ["M9", 809.915, 216.32], ["M9", 859.915, 216.32], ["M9", 909.915, 216.32], ["M9", 959.915, 216.32], ["M9", 1009.915, 216.32], ["M9", 1059.915, 216.32], ["M9", 1109.915, 216.32], ["M9", 1159.915, 216.32], ["M9", 1209.915, 216.32], ["M9", 1259.915, 216.32], ["M9", 1309.915, 216.32], ["M9", 1359.915, 216.32], ["M9", 1409.915, 216.32], ["M9", 1459.915, 216.32], ["M9", 1509.915, 216.32], ["M9", 1559.915, 216.32], ["M9", 1609.915, 216.32], ["M9", 1659.915, 216.32], ["M9", 9.915, 266.32], ["M9", 59.915, 266.32], ["M9", 109.915, 266.32], ["M9", 159.915, 266.32], ["M9", 209.915, 266.32], ["M9", 259.915, 266.32], ["M9", 309.915, 266.32], ["M9", 359.915, 266.32], ["M9", 409.915, 266.32], ["M9", 459.915, 266.32], ["M9", 509.915, 266.32], ["M9", 559.915, 266.32], ["M9", 609.915, 266.32], ["M9", 659.915, 266.32], ["M9", 709.915, 266.32], ["M9", 759.915, 266.32], ["M9", 809.915, 266.32], ["M9", 859.915, 266.32], ["M9", 909.915, 266.32], ["M9", 959.915, 266.32], ["M9", 1009.915, 266.32], ["M9", 1059.915, 266.32], ["M9", 1109.915, 266.32], ["M9", 1159.915, 266.32], ["M9", 1209.915, 266.32], ["M9", 1259.915, 266.32], ["M9", 1309.915, 266.32], ["M9", 1359.915, 266.32], ["M9", 1409.915, 266.32], ["M9", 1459.915, 266.32], ["M9", 1509.915, 266.32], ["M9", 1559.915, 266.32], ["M9", 1609.915, 266.32], ["M9", 1659.915, 266.32], ["M9", 9.915, 316.32], ["M9", 59.915, 316.32], ["M9", 109.915, 316.32], ["M9", 159.915, 316.32], ["M9", 209.915, 316.32], ["M9", 259.915, 316.32], ["M9", 309.915, 316.32], ["M9", 359.915, 316.32], ["M9", 409.915, 316.32], ["M9", 459.915, 316.32], ["M9", 509.915, 316.32], ["M9", 559.915, 316.32], ["M9", 609.915, 316.32], ["M9", 659.915, 316.32], ["M9", 709.915, 316.32], ["M9", 759.915, 316.32], ["M9", 809.915, 316.32], ["M9", 859.915, 316.32], ["M9", 909.915, 316.32], ["M9", 959.915, 316.32], ["M9", 1009.915, 316.32], ["M9", 1059.915, 316.32], ["M9", 1109.915, 316.32], ["M9", 1159.915, 316.32], ["M9", 1209.915, 316.32], ["M9", 1259.915, 316.32], ["M9", 1309.915, 316.32], ["M9", 1359.915, 316.32], ["M9", 1409.915, 316.32], ["M9", 1459.915, 316.32], ["M9", 1509.915, 316.32], ["M9", 1559.915, 316.32], ["M9", 1609.915, 316.32], ["M9", 1659.915, 316.32]]
sources.VSS = [["M9", 28.665, 16.32], ["M9", 78.665, 16.32], ["M9", 128.665, 16.32], ["M9", 178.665, 16.32], ["M9", 228.665, 16.32], ["M9", 278.665, 16.32], ["M9", 328.665, 16.32], ["M9", 378.665, 16.32], ["M9", 428.665, 16.32], ["M9", 478.665, 16.32], ["M9", 528.665, 16.32], ["M9", 578.665, 16.32], ["M9", 628.665, 16.32], ["M9", 678.665, 16.32], ["M9", 728.665, 16.32], ["M9", 778.665, 16.32], ["M9", 828.665, 16.32], ["M9", 878.665, 16.32], ["M9", 928.665, 16.32], ["M9", 978.665, 16.32], ["M9", 1028.665, 16.32], ["M9", 1078.665, 16.32], ["M9", 1128.665, 16.32], ["M9", 1178.665, 16.32], ["M9", 1228.665, 16.32], ["M9", 1278.665, 16.32], ["M9", 1328.665, 16.32], ["M9", 1378.665, 16.32], ["M9", 1428.665, 16.32], ["M9", 1478.665, 16.32], ["M9", 1528.665, 16.32], ["M9", 1578.665, 16.32], ["M9", 1628.665, 16.32], ["M9", 28.665, 66.32], ["M9", 78.665, 66.32], ["M9", 128.665, 66.32], ["M9", 178.665, 66.32], ["M9", 228.665, 66.32], ["M9", 278.665, 66.32], ["M9", 328.665, 66.32], ["M9", 378.665, 66.32], ["M9", 428.665, 66.32], ["M9", 478.665, 66.32], ["M9", 528.665, 66.32], ["M9", 578.665, 66.32], ["M9", 628.665, 66.32], ["M9", 678.665, 66.32], ["M9", 728.665, 66.32], ["M9", 778.665, 66.32], ["M9", 828.665, 66.32], ["M9", 878.665, 66.32], ["M9", 928.665, 66.32], ["M9", 978.665, 66.32], ["M9", 1028.665, 66.32], ["M9", 1078.665, 66.32], ["M9", 1128.665, 66.32], ["M9", 1178.665, 66.32], ["M9", 1228.665, 66.32], ["M9", 1278.665, 66.32], ["M9", 1328.665, 66.32], ["M9", 1378.665, 66.32], ["M9", 1428.665, 66.32], ["M9", 1478.665, 66.32], ["M9", 1528.665, 66.32], ["M9", 1578.665, 66.32], ["M9", 1628.665, 66.32], ["M9", 28.665, 116.32], ["M9", 78.665, 116.32], ["M9", 128.665, 116.32], ["M9", 178.665, 116.32], ["M9", 228.665, 116.32], ["M9", 278.665, 116.32], ["M9", 328.665, 116.32], ["M9", 378.665, 116.32], ["M9", 428.665, 116.32], ["M9", 478.665, 116.32], ["M9", 528.665, 116.32], ["M9", 578.665, 116.32], ["M9", 628.665, 116.32], ["M9", 678.665, 116.32], ["M9", 728.665, 116.32], ["M9", 778.665, 116.32], ["M9", 828.665, 116.32], ["M9", 878.665, 116.32], ["M9", 928.665, 116.32], ["M9", 978.665, 116.32], ["M9", 1028.665, 116.32], ["M9", 1078.665, 116.32], ["M9", 1128.665, 116.32], ["M9", 1178.665, 116.32], ["M9", 1228.665, 116.32], ["M9", 1278.665, 116.32], ["M9", 1328.665, 116.32], ["M9", 1378.665, 116.32], ["M9", 1428.665, 116.32], ["M9", 1478.665, 116.32], ["M9", 1528.665, 116.32], ["M9", 1578.665, 116.32], ["M9", 1628.665, 116.32], ["M9", 28.665, 166.32], ["M9", 78.665, 166.32], ["M9", 128.665, 166.32], ["M9", 178.665, 166.32], ["M9", 228.665, 166.32], ["M9", 278.665, 166.32], ["M9", 328.665, 166.32], ["M9", 378.665, 166.32], ["M9", 428.665, 166.32], ["M9", 478.665, 166.32], ["M9", 528.665, 166.32], ["M9", 578.665, 166.32], ["M9", 628.665, 166.32], ["M9", 678.665, 166.32], ["M9", 728.665, 166.32], ["M9", 778.665, 166.32], ["M9", 828.665, 166.32], ["M9", 878.665, 166.32], ["M9", 928.665, 166.32], ["M9", 978.665, 166.32], ["M9", 1028.665, 166.32], ["M9", 1078.665, 166.32], ["M9", 1128.665, 166.32], ["M9", 1178.665, 166.32], ["M9", 1228.665, 166.32], ["M9", 1278.665, 166.32], ["M9", 1328.665, 166.32], ["M9", 1378.665, 166.32], ["M9", 1428.665, 166.32], ["M9", 1478.665, 166.32], ["M9", 1528.665, 166.32], ["M9", 1578.665, 166.32], ["M9", 1628.665, 166.32], ["M9", 28.665, 216.32], ["M9", 78.665, 216.32], ["M9", 128.665, 216.32], ["M9", 178.665, 216.32], ["M9", 228.665, 216.32], ["M9", 278.665, 216.32], ["M9", 328.665, 216.32], ["M9", 378.665, 216.32], ["M9", 428.665, 216.32], ["M9", 478.665, 216.32], ["M9", 528.665, 216.32], ["M9", 578.665, 216.32], ["M9", 628.665, 216.32], ["M9", 678.665, 216.32], ["M9", 728.665, 216.32], ["M9", 778.665, 216.32], ["M9", 828.665, 216.32], ["M9", 878.665, 216.32], ["M9", 928.665, 216.32], ["M9", 978.665, 216.32], ["M9", 1028.665, 216.32], ["M9", 1078.665, 216.32], ["M9", 1128.665, 216.32], ["M9", 1178.665, 216.32], ["M9", 1228.665, 216.32], ["M9", 1278.665, 216.32], ["M9", 1328.665, 216.32], ["M9", 1378.665, 216.32], ["M9", 1428.665, 216.32], ["M9", 1478.665, 216.32], ["M9", 1528.665, 216.32], ["M9", 1578.665, 216.32], ["M9", 1628.665, 216.32], ["M9", 28.665, 266.32], ["M9", 78.665, 266.32], ["M9", 128.665, 266.32], ["M9", 178.665, 266.32], ["M9", 228.665, 266.32], ["M9", 278.665, 266.32], ["M9", 328.665, 266.32], ["M9", 378.665, 266.32], ["M9", 428.665, 266.32], ["M9", 478.665, 266.32], ["M9", 528.665, 266.32], ["M9", 578.665, 266.32], ["M9", 628.665, 266.32], ["M9", 678.665, 266.32], ["M9", 728.665, 266.32], ["M9", 778.665, 266.32], ["M9", 828.665, 266.32], ["M9", 878.665, 266.32], ["M9", 928.665, 266.32], ["M9", 978.665, 266.32], ["M9", 1028.665, 266.32], ["M9", 1078.665, 266.32], ["M9", 1128.665, 266.32], ["M9", 1178.665, 266.32], ["M9", 1228.665, 266.32], ["M9", 1278.665, 266.32], ["M9", 1328.665, 266.32], ["M9", 1378.665, 266.32], ["M9", 1428.665, 266.32], ["M9", 1478.665, 266.32], ["M9", 1528.665, 266.32], ["M9", 1578.665, 266.32], ["M9", 1628.665, 266.32], ["M9", 28.665, 316.32], ["M9", 78.665, 316.32], ["M9", 128.665, 316.32], ["M9", 178.665, 316.32], ["M9", 228.665, 316.32], ["M9", 278.665, 316.32], ["M9", 328.665, 316.32], ["M9", 378.665, 316.32], ["M9", 428.665, 316.32], ["M9", 478.665, 316.32], ["M9", 528.665, 316.32], ["M9", 578.665, 316.32], ["M9", 628.665, 316.32], ["M9", 678.665, 316.32], ["M9", 728.665, 316.32], ["M9", 778.665, 316.32], ["M9", 828.665, 316.32], ["M9", 878.665, 316.32], ["M9", 928.665, 316.32], ["M9", 978.665, 316.32], ["M9", 1028.665, 316.32], ["M9", 1078.665, 316.32], ["M9", 1128.665, 316.32], ["M9", 1178.665, 316.32], ["M9", 1228.665, 316.32], ["M9", 1278.665, 316.32], ["M9", 1328.665, 316.32], ["M9", 1378.665, 316.32], ["M9", 1428.665, 316.32], ["M9", 1478.665, 316.32], ["M9", 1528.665, 316.32], ["M9", 1578.665, 316.32], ["M9", 1628.665, 316.32]]
