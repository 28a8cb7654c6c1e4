# Bobbinet-ULC

Bobbinet-ULC is the uplink selection-and-combining strip of a shared-cell
fronthaul multiplexer, in ASAP7 at 1.0 GHz. Eight hardened RU lanes
(`ulc_lane`) buffer each RU's block floating point stream in sixteen SRAMs
and estimate per-PRB signal and noise power from the DMRS. The top (`ulc`)
ranks the lanes per PRB, keeps the best `KEEP` (2), weights them by their
noise and sends one combined RE a cycle to the DU. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), the floorplans are in
[doc/floorplan.rst](doc/floorplan.rst) and the project's own checks in
[doc/checks.rst](doc/checks.rst).

![routed strip](runs/ulc_route_small.png)

The routed strip (run [ulc_route](runs/ulc_route.rst)): eight lanes along the
south edge, lanes 4 to 7 mirrored, the spine with the hub at its centre.

## Targets and results

Figures come from the runs named, whose commits stand in
[runs/runs.csv](runs/runs.csv): the lane's whole sign-off run and the routed
strip were built from commit `cbe795b`, and the README describes commit
`4917e38`. Figures that rest on
the abstract, typical-only SRAM model (power, IR drop, SRAM timing) are
estimates. Nothing is signed off.

| target | specification | measured | run |
|---|---|---|---|
| DU throughput | 1000 REs per kcycle | 1000 | bench `+test=workload` |
| lane setup, SS, extracted, OCV | slack 0 or better | +48.6 ps | lane whole sign-off, [ulc_lane_route](runs/ulc_lane_route.rst) |
| lane hold, FF | slack 0 or better | +12.0 ps | lane whole sign-off |
| strip setup, SS, extracted | slack 0 or better | -26.0 ps (lockup latch paths) | [ulc_route](runs/ulc_route.rst) |
| strip hold, FF | slack 0 or better | +11.2 ps | [ulc_route](runs/ulc_route.rst) |
| lane utilization | 54% | 53.8% | lane whole sign-off |
| lane static IR drop | 1.0% | 0.59% (VDD), 0.66% (VSS), estimate | sign-off `--only routing,ir`, [ulc_lane_route](runs/ulc_lane_route.rst) |
| outline | 5:1 | 1,663.2 x 332.64 um (5.000) | [ulc_place](runs/ulc_place.rst) |
| plain channels | at most 12 um | 10.8 um | `check_outline.tcl` |
| SLVT share | at most 35% | lane 12.0%, top 11.0%, strip 11.9% | `vt_share.py` |
| lane cells (limit 1.5 x 44,000) | at most 66,000 | 21,556 after synthesis | lane whole sign-off |
| top cells (limit 1.5 x 36,000) | at most 54,000 | 26,010 after synthesis | [keep_choice](runs/keep_choice.rst) |
| coverage | 90% lines and branches | 98.2% and 97.0% (top) | `--only coverage` |
| mutants | 85% and 70% | passed (top's draw), 90% and 85% (lane's own draw) | CI, [mutants](runs/mutants.rst) |
| lane power | | 79 mW on the workload, estimate | lane whole sign-off |

The table of runs is [runs/runs.csv](runs/runs.csv).

## What is closed and what is open

Closed: the specification and reference model, the RTL of every unit at full
size with clock gates, the testbench (eleven runs, every DU RE checked against
the model, passing in Verilator, in the simulator and from random starts),
the constraints of both levels in both modes, synthesis of both levels, both
levels through placement with scan and within 50 ps of the period, both
levels to GDS, the early sign-off checks of both levels, equivalence of the
placed lane, and the own checks for scan shift, X after reset, SLVT share and
the outline.

Open, each with its figure in [signoff/pending](signoff/pending): the lane's
recorded figures (the second whole run, on the layout with the SRAM gaps and
the new grid, had not finished at this commit) and five survivors of its own
mutant draw that no run reaches; at the top, the lane abstract that obstructs
its own pins (the routed strip used a copy with the pins cut out, which the
flow does not make yet), the lockup-latch paths, shift hold at `scan_out`,
the crossings of the register copy that still need their entries, and LVS.
The flat timing of the placed strip misses setup (-174 ps, estimated
parasitics). The RTL is not frozen. The sign-off command reads a single
list of open items, so the bench's own gaps stand in `signoff/pending` too.

## Running

The test command that CI calls is `bash .ci/run`. It checks the tools, runs
the model's self-test, writes the bench vectors, runs the sign-off command's
`lock`, `design` and `bench` checks on both levels, takes the lane through
placement, proves its placed netlist equal to the RTL, runs the floorplan
check and the early sign-off checks of both levels, and draws the mutants.

| command | what it does |
|---|---|
| `make vectors` | bench vectors from the reference model, in `build/vectors` |
| `make lane-place` | lane synthesis, floorplan, grid, scan and placement |
| `make lane` | the lane to GDS with its LEF, netlist, SPEF and timing views |
| `make lane-signoff` | the lane's whole sign-off run |
| `make top` | top synthesis, strip floorplan, grid and placement |
| `make top-finish` | the strip's clock tree, routing, fill and GDS |
| `make check-floorplan` | the lane's floorplan and scan check |
| `make test-checks` | every own check against its bad inputs |

## Tools

The project needs the sign-off command `signoff`, OpenROAD, Verilator,
KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under
`FLOW_HOME`, as well as the team's synthesis tool, router, simulator and
equivalence checker. [tools/README.rst](tools/README.rst) names these and
says which one runs each step.
