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

The routed strip of the frozen RTL, before its ECO (run
[ulc_route_frozen](runs/ulc_route_frozen.rst)): eight lanes along the south
edge, lanes 4 to 7 mirrored, the spine with the hub at its centre.

## RTL freeze

The RTL is frozen at commit `89ca3e8`. The last two changes before it
answered sign-off reports ([rtl_freeze](runs/rtl_freeze.rst)). From the
freeze on, an RTL change needs a reason from a report, a review or a failing
test, and CI checks coverage of lines and branches.

## Targets and results

The figures below come from `make signoff` on a clean checkout of commit
`f14aa7b` (started 08:23 UTC on 2026-12-25), unless another run is named. The
commit that adds this text changes, after `f14aa7b`, only documents, one
crossing entry and rows of `signoff/pending`. The verdict lines of each whole run are in
[runs/signoff](runs/signoff). Figures that rest on the abstract,
typical-only SRAM model (power, IR drop, SRAM timing) are estimates.

| target | specification | measured | run |
|---|---|---|---|
| DU throughput | 1000 REs per kcycle | 1000 | bench `+test=workload` |
| lane setup, SS, extracted, OCV | slack 0 or better | +35.4 ps | lane whole run |
| lane hold, FF | slack 0 or better | +11.9 ps | lane whole run |
| strip setup, SS, extracted | slack 0 or better | -8.6 ps on one spine endpoint (flow +17.4 ps) | strip whole run |
| strip hold, FF | slack 0 or better | +9.0 ps | strip whole run |
| strip timing flat, both levels extracted | | setup +17.2 ps, hold +12.5 ps (within 3.8 ps of the views) | `make check-flat-timing-routed`, [checks](doc/checks.rst) |
| latency bounds | 14 and 12 cycles | 12 and 11 cycles, asserted in every bench run | bench |
| lane utilization | 54% | 53.8% | lane whole run, `check_outline.tcl` |
| lane static IR drop | 1.0% | 0.66%, estimate | lane whole run |
| strip static IR drop | 2.0% | not reached when this commit was made | strip whole run |
| outline | 5:1 | 1,663.2 x 332.64 um (5.000), 0.553 mm2 | [plan, Outline](doc/plan.rst) |
| plain channels | at most 12 um | 10.824 um | `check_outline.tcl` |
| SLVT share | at most 35% | lane 14.8%, top 12.1%, strip 14.4% | `vt_share.py` |
| lane cells (limit 1.5 x 44,000) | at most 66,000 | 21,547 | lane whole run |
| top cells (limit 1.5 x 36,000) | at most 54,000 | 26,014 after synthesis | strip whole run |
| coverage | 90% lines and branches | lane 96.5% and 95.0%, top 98.3% and 97.3% | whole runs, CI |
| mutants | 85% and 70% | lane 90% and 85%, top 93.3% and 85% | whole runs, CI, [mutants](runs/mutants.rst) |
| lane power | | 79.4 mW on the workload, estimate | lane whole run |

The table of runs is [runs/runs.csv](runs/runs.csv), and the figures that
sign-off recorded are in [runs/signoff.csv](runs/signoff.csv).

## What is closed and what is open

Closed: the specification and reference model, the RTL of every unit at full
size with clock gates, frozen at `89ca3e8`; the testbench (eleven runs,
every DU RE checked against the model, passing in Verilator, in the simulator
and from random starts); the constraints of both levels in both modes; both
levels through synthesis, scan, clock trees, routing, ECO, fill, GDS and
views; the lane's whole sign-off run (`SIGNOFF PASS ulc_lane` in `make
signoff`, [runs/signoff/ulc_lane_whole.txt](runs/signoff/ulc_lane_whole.txt));
flat timing of the routed strip at both corners in both modes, compared with
the view-based timing; the own checks on the routed levels (scan flush at
both levels, four-state run, SLVT share, utilization, channels, RU pin
order, [runs/signoff/own_checks_routed.txt](runs/signoff/own_checks_routed.txt));
coverage in CI; the measured outline and its die-area goal.

The strip's whole run of `make signoff` on commit `f14aa7b` had not ended
when this commit was made; its finished checks are in
[runs/signoff/ulc_whole_partial.txt](runs/signoff/ulc_whole_partial.txt).
Size, structure, design, bench (eleven runs), equiv, coverage, rtl, gatesim,
placement, mutants, grid, macros and power passed (lock has no locked copy to
compare in a clean checkout outside the workplace, and passes in the working
tree). Three checks failed,
each now a row of `signoff/pending`:

* setup at SS misses by 8.6 ps on one endpoint, the spine flight from lane 6
  into `u_spine.hub_buf_landed_key[30]`, where the flow's own extraction and
  the flat run read +17.4 and +17.8 ps; every other corner and mode meets
  (hold +9.0 ps at FF)
* crossings: the chain ends behind the `pclk` lockup latches into `scan_out`
  needed an entry of their own (given since, not yet run), and `presetn`
  reaches 137 registers of `u_apb` through a gate into which synthesis merged
  the reset synchronizer's test mux
* LVS: 8,776 n-wells reach no tap in the strip's GDS, in the samples all in
  the mirrored lanes, while the lane's own run passes its wells

Slack of the other sessions, routing, IR drop and DRC of the strip were not
reached. The strip is therefore not signed off.

Open, each in [signoff/pending](signoff/pending): the strip's recorded
figures (`ulc:record:run`, since CI cannot record and the whole run of
`make signoff` writes none); survivors of the mutant draws that no run
reaches (top: 27, 29, 93, 103, 108; lane: 19, 23, 28, 92, 103), argued or
proved unreachable where the row says so and otherwise open; the bench's own
listed gaps (`bench_*`). The lane's mutant 3 is caught only with LTE cyclic
shifts of 13 to 15, which the specification does not use, so that test pins
behaviour the specification leaves free. The equivalence proof that stands
behind the cut of the lanes' `scan_in` paths runs on the placed lane, not on
the routed one. The ECO's port paths depend on which register near the mean
arrival the port budgets count from, which moves their slack by up to 25 ps
between extractions (see [ulc_route_frozen](runs/ulc_route_frozen.rst)).

Misstated limits: the locked planned sizes (`cells = 44,000` for the lane and
`36,000` for the top) are twice the requirements' estimates of about 22,000
and 18,000 cells; the design is measured against both
([keep_choice](runs/keep_choice.rst)). Sign-off reads one list of open items,
so the bench's own rows stand in `signoff/pending` too.

## Running

The test command that CI calls is `bash .ci/run`. It checks the tools, runs
the model's self-test, writes the bench vectors, runs the sign-off command's
`lock`, `design` and `bench` checks on both levels, takes the lane through
placement, proves its placed netlist equal to the RTL, runs the floorplan
check and the early sign-off checks of both levels, draws the mutants of the
top and measures coverage at both levels. It printed `13 passed, 0 failed`
on the working build of commit `f14aa7b`.

| command | what it does |
|---|---|
| `make vectors` | bench vectors from the reference model, in `build/vectors` |
| `make lane-place` | lane synthesis, floorplan, grid, scan and placement |
| `make lane` | the lane to GDS with its LEF, netlist, SPEF and timing views |
| `make lane-signoff` | the lane's whole sign-off run |
| `make top` | top synthesis, strip floorplan, grid and placement |
| `make top-finish` | the strip's clock tree, routing, ECO, fill and GDS |
| `make top-signoff` | the strip's whole sign-off run |
| `make signoff` | every level from the RTL to GDS, both whole sign-off runs and the own checks |
| `make own-checks` | scan flush, SLVT share, outline, four-state run and flat timing on the routed levels |
| `make check-floorplan` | the lane's floorplan and scan check |
| `make test-checks` | every own check against its bad inputs |

`make signoff` takes about two hours on a shared machine and needs the
memory of one whole sign-off run at a time (the lane's runs beside the
strip's layout stages).

## Tools

The project needs the sign-off command `signoff`, OpenROAD, Verilator,
KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under
`FLOW_HOME`, as well as the team's synthesis tool, router, simulator and
equivalence checker. [tools/README.rst](tools/README.rst) names these and
says which one runs each step. Only a `SIGNOFF PASS` of the sign-off command
counts as signed off; the project's own checks stand beside it for what it
does not measure.
