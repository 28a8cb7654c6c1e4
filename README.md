# Bobbinet-ULC

Bobbinet-ULC is the uplink selection-and-combining strip of a shared-cell
fronthaul multiplexer, in ASAP7 at 1.0 GHz. Eight hardened RU lanes
(`ulc_lane`) buffer each RU's block floating point stream in sixteen SRAMs
and estimate per-PRB signal and noise power from the DMRS. The top (`ulc`)
ranks the lanes per PRB, keeps the best `KEEP` (2), weights them by their
noise and sends one combined RE a cycle to the DU. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

![placed strip](runs/ulc_place.png)

The strip after placement (run `ulc_place`), with the eight lanes along the
south edge and the hub at the spine's centre.

## Targets and results

Figures come from commit `3c34100` and the runs named; figures that rest on
the abstract, typical-only SRAM model are estimates.

| target | specification | measured | run |
|---|---|---|---|
| DU throughput | 1000 REs per kcycle | 1000 | bench `+test=workload` |
| lane cells (planned 44,000 in the limits) | 1.5 times at most | 21,574 after synthesis | `make synth-lane` |
| top cells (planned 36,000 in the limits) | 1.5 times at most | 29,309 after synthesis, `KEEP` 2 | [keep_choice](runs/keep_choice.rst) |
| lane setup at SS, placed, ideal clocks | WNS no worse than -50 ps | +16.6 ps | [ulc_lane_place](runs/ulc_lane_place.rst) |
| lane utilization | 54% | 53.7% after placement | [ulc_lane_place](runs/ulc_lane_place.rst) |
| outline | 5:1 | see the strip floorplan | `ulc_place` |
| equivalence, placed lane against RTL | proved | proved | CI, `make ci-equiv` |

The runs table is [runs/runs.csv](runs/runs.csv).

## What is closed and what is open

Closed: the specification and reference model, the RTL of every unit at full
size, the testbench (ten runs, every DU RE checked against the model, all
passing in the sign-off bench check), the constraints of both levels in both
modes, synthesis of both levels, the lane's flow through placement with scan,
the early sign-off checks of both levels, and equivalence of the placed lane.

Open: clock trees, routing and GDS at both levels, the whole sign-off runs,
flat timing, coverage and the RTL freeze. Nothing is signed off. The misses
that are known stand in [signoff/pending](signoff/pending).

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
| `make top-place` | top synthesis, strip floorplan, grid and placement |
| `make check-floorplan` | the lane's floorplan and scan check |

## Tools

The project needs the sign-off command `signoff`, OpenROAD, Verilator,
KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under
`FLOW_HOME`, as well as the team's synthesis tool, router, simulator and
equivalence checker. [tools/README.rst](tools/README.rst) names these and
says which one runs each step.
