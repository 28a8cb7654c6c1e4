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

The routed strip of commit `9906f7c` before its ECO (run
[ulc_route_reset](runs/ulc_route_reset.rst), "Chains ending on a clk flop"):
eight lanes along the south edge, lanes 4 to 7 mirrored, the spine with the
hub at its centre.

## RTL freeze

The RTL is frozen at commit `89ca3e8`. The last two changes before it
answered sign-off reports ([rtl_freeze](runs/rtl_freeze.rst)). From the
freeze on, an RTL change needs a reason from a report, a review or a failing
test, and CI checks coverage of lines and branches. One change has been made
since: `reset_sync` writes its test mux as two named terms (`9f63b5f`), for
the strip's crossings report, where `presetn` reached 137 registers through
a gate into which synthesis had merged the mux (the record's "Changes after
the freeze").

## Targets and results

The machine of the earlier sessions was replaced, so both levels were built
again from committed files in a fresh build folder. The lane's figures come
from its whole run on that build (commit `57e39a1`, `SIGNOFF PASS ulc_lane`,
figures equal to those recorded before); the strip's from its whole run on
commit `57e39a1` with `--record`, on the layout of `9906f7c`, unless
another run is named. The verdict lines of each whole run are in
[runs/signoff](runs/signoff). Figures that rest on the abstract,
typical-only SRAM model (power, IR drop, SRAM timing) are estimates.

| target | specification | measured | run |
|---|---|---|---|
| DU throughput | 1000 REs per kcycle | 1000 | bench `+test=workload` |
| lane setup, SS, extracted, OCV | slack 0 or better | +35.4 ps | lane whole run |
| lane hold, FF | slack 0 or better | +11.9 ps | lane whole run |
| strip setup, SS, extracted | slack 0 or better | +8.8 ps on the lockup latch between lanes 6 and 7; +13.3 ps at the worst flop (lane 7's `rst_n` from the spine) | strip whole run |
| strip hold, FF | slack 0 or better | +13.0 ps | strip whole run |
| strip timing flat, both levels extracted | | setup 0.0 ps on a lockup latch that borrows time, hold +12.5 ps; within 7.1 ps of the views | `make own-checks`, [own checks](runs/signoff/own_checks_routed.txt) |
| port register skew, clk | at most 50 ps | 41.2 ps at SS, 34.0 at TT, 30.8 at FF | strip whole run |
| latency bounds | 14 and 12 cycles | 12 and 11 cycles, asserted in every bench run | bench |
| lane utilization | 54% | 53.8% | lane whole run, `check_outline.tcl` |
| lane static IR drop | 1.0% | 0.66%, estimate | lane whole run |
| strip static IR drop | 2.0% | 2.18% on VDD, 2.57% on VSS, missed, estimate | strip whole run |
| outline | 5:1 | 1,663.2 x 332.64 um (5.000), 0.553 mm2 | [plan, Outline](doc/plan.rst) |
| plain channels | at most 12 um | 10.824 um | `check_outline.tcl` |
| SLVT share | at most 35% | lane 14.8%, top 13.1%, strip 14.6% | `vt_share.py` |
| lane cells (limit 1.5 x 44,000) | at most 66,000 | 21,547 | lane whole run |
| top cells (limit 1.5 x 36,000) | at most 54,000 | 25,322 after synthesis | strip whole run |
| coverage | 90% lines and branches | lane 96.5% and 95.0%, top 98.3% and 97.4% | whole runs, CI |
| mutants | 85% and 70% | lane 90% and 85%, top 93.3% and 90% | whole runs, CI, [mutants](runs/mutants.rst) |
| power on the workload | | lane 79.4 mW, strip 654.1 mW (each lane at its own run's figure), estimates | whole runs |

The table of runs is [runs/runs.csv](runs/runs.csv). Its `cell_area_um2` is
the standard-cell area of the level (taps included, SRAMs and lanes left
out) and `die_area_um2` the outline. The figures that sign-off recorded are
in [runs/signoff.csv](runs/signoff.csv).

## What is closed and what is open

Closed: the specification and reference model, the RTL of every unit at full
size with clock gates, frozen at `89ca3e8` with one change since; the
testbench (eleven runs, every DU RE checked against the model, passing in
Verilator, in the simulator and from random starts); the constraints of both
levels in both modes; both levels through synthesis, scan, clock trees,
routing, ECO, fill, GDS and views; the lane's whole sign-off run
(`SIGNOFF PASS ulc_lane`,
[runs/signoff/ulc_lane_whole.txt](runs/signoff/ulc_lane_whole.txt)); flat
timing of the routed strip at both corners in both modes, compared with the
view-based timing; the own checks on the routed levels (scan flush at both
levels, four-state run, SLVT share, utilization, channels, RU pin order,
wells, [runs/signoff/own_checks_routed.txt](runs/signoff/own_checks_routed.txt));
coverage in CI; the measured outline and its die-area goal.

The strip's whole run on `57e39a1` ended `SIGNOFF FAIL` with 26 checks
passed ([runs/signoff/ulc_whole.txt](runs/signoff/ulc_whole.txt)); it is
not signed off. Two checks fail and one is open, each a row of
[signoff/pending](signoff/pending):

* ir: 2.18% of static drop on VDD and 2.57% on VSS against 2.0%, at lanes 4
  and 0, now that each lane counts with the 79.4 mW of its own run (the first
  run on the rebuilt strip counted the lanes by their Liberty alone and read
  0.75% and 0.84%); the top's straps and vias to the lanes' pins are not yet
  sized for the lanes' current
* electrical, `port_buffers`: `rst_n` meets logic with no port buffer on this
  layout, since the repair after placement took out the buffer that
  placement had put there (the first layout passed)
* lvs, `wells`, open by a row whose reason starts with `tool:`: the command
  counts 8,768 n-wells of the strip as untapped, with its printed places in
  the mirrored lanes, where the GDS holds the same wells and taps as lane 0;
  the own check `check_wells.py` stands in and finds all 19,223 wells tapped
  ([checks, Wells](doc/checks.rst))

Every other check passed, among them slack, constrained (the chains now end
on `clk` flops), crossings (with the reset synchroniser change), clocks,
DRC, routing, mutants, coverage and levels. The first whole run on the
rebuilt strip ([runs/signoff/ulc_whole_reset.txt](runs/signoff/ulc_whole_reset.txt))
had failed constrained and levels, which this layout and the lane's run
answer. A full `make signoff` from a clean checkout was last run on
`f14aa7b` and was cut off by the end of that session after the lane's
`SIGNOFF PASS`; this session used the same make targets in a fresh build
folder.

Open, each in [signoff/pending](signoff/pending): survivors of the mutant
draws that no bench of the strip reaches and no proof has decided (top: 27,
93, 103; lane: 92), each argued equivalent; the bench's own listed gaps
(`bench_*`). The lane's own bench now catches the lane draw's 19, 23, 28 and
103, and proofs of one module decide the top's 29 and the lane's 94
([mutants](runs/mutants.rst)). The top's survivor 108 (lane 3's free-threshold
comparison stuck at 0) was caught by hand once the skew run gained a segment
for each lane alone ahead of a lagging one (`e03aa40`); the strip's whole run catches it in its own draw. The lane's
mutant 3 is caught only with LTE cyclic shifts of 13 to 15, which the
specification does not use, so that test pins behaviour the specification
leaves free. The equivalence proof that stands behind the cut of the lanes'
`scan_in` paths runs on the placed lane, not on the routed one. The ECO's
port paths depend on which register near the mean arrival the port budgets
count from, which moves their slack by up to 25 ps between extractions (see
[ulc_route_frozen](runs/ulc_route_frozen.rst)). Sign-off's extraction reads
the spine flights about 15 ps slower than the flow's, which the ECO's 25 ps
margin covers with little to spare.

Sign-off reads one list of open items, so the bench's own rows stand in
`signoff/pending` too.

## Running

The test command that CI calls is `bash .ci/run`. It checks the tools, runs
the model's self-test, writes the bench vectors, runs the sign-off command's
`lock`, `design` and `bench` checks on both levels, takes the lane through
placement, proves its placed netlist equal to the RTL, runs the floorplan
check and the early sign-off checks of both levels, draws the mutants of the
top and measures coverage at both levels. It printed `13 passed, 0 failed` in a clean clone of commit `7fbd257` with an
empty HOME, in 16 minutes beside a whole sign-off run.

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
| `make own-checks` | scan flush, SLVT share, outline, four-state run, flat timing and wells on the routed levels |
| `make check-wells-routed` | every n-well of the routed lane's and strip's GDS reaches a tap |
| `make check-floorplan` | the lane's floorplan and scan check |
| `make test-checks` | every own check against its bad inputs (`make test-wells` for the well check alone) |
| `make test-lane-bench` | the lane's own bench on the RTL and on the four mutants that only it catches |
| `make proof-mutants` | proofs that the top's mutant 29 and the lane's 94 change no output of their module |
| `make proof-mutants-estimator` | the estimator's mutants 27, 92 and 93, still undecided, each a listed miss |
| `make test-proof-mutants` | the mutant proofs on bad inputs, where each must end in a counterexample |

`make signoff` takes about three hours (the lane's whole run about half an hour, the strip's about two, the layouts of both levels under ten minutes) and needs the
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
