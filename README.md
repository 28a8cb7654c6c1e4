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
[doc/floorplan.rst](doc/floorplan.rst), the project's own checks in
[doc/checks.rst](doc/checks.rst) and the notes for the multiplexer's
floorplan in [doc/integration.rst](doc/integration.rst).

![routed strip](runs/ulc_route_small.png)

The routed strip of release 1.1 (commit `39d8b54`) before its ECO:
eight lanes along the south edge, lanes 4 to 7 mirrored, the spine with the
hub at its centre.

## Targets and results

Every figure below comes from the release run of 1.1, unless another run
is named: one `make signoff THREADS=8` of commit `39d8b54` in a clean
checkout with an empty build folder and an empty HOME, in a single pass
(16:04 to 19:15 UTC on 26 December), with `make handoff` and `make
handoff-check` after it in the same build (to 19:20). Its verdicts are
`SIGNOFF PASS ulc_lane` (28 passed) and `SIGNOFF PASS ulc` (30 passed),
each with the lock compared and the record matched.
Only a `SIGNOFF PASS` of the sign-off command counts as signed off. Figures
that rest on the abstract, typical-only SRAM model (power, IR drop, SRAM
timing) are estimates.

| target | specification | measured | run |
|---|---|---|---|
| DU throughput | 1000 REs per kcycle | 1000 | bench `+test=workload` |
| lane setup, SS, extracted, OCV | slack 0 or better | +35.4 ps | lane sign-off |
| lane hold, FF | slack 0 or better | +11.9 ps | lane sign-off |
| strip setup, SS, extracted | slack 0 or better | +24.7 ps (RU port to lane 0's `ru_data[21]`) | strip sign-off |
| strip hold, FF | slack 0 or better | +12.0 ps (spine to `u_select`) | strip sign-off |
| strip shift hold between `clk` and `pclk`, FF | slack 0 or better, 500 ps tester skew | lockup latches +4,061.7 ps and +4,914.6 ps | [ulc_closure](runs/ulc_closure.rst), layout of `ce9e85b` |
| strip timing flat, both levels extracted | | setup +18.5 ps (RU port to lane 0), hold +11.9 ps; port paths 6.5 ps below the views at SS and 14.3 ps at FF, all of it in the budgets' reference (see What is closed) | own checks |
| port register skew, clk | at most 50 ps | 17.4 ps at SS, 12.9 at TT, 10.4 at FF | strip sign-off |
| latency bounds | 14 and 12 cycles | 12 and 11 cycles, asserted in every bench run | bench |
| lane utilization | 54% | 53.8% | own checks |
| lane static IR drop | 1.0% | 0.59% on VDD, 0.66% on VSS, estimate | lane sign-off |
| strip static IR drop | 2.0% | 0.75% on VDD, 0.98% on VSS, estimate | strip sign-off |
| outline | 5:1, at most 553,300 um2 | 1,663.2 x 332.64 um (5.000), 553,247 um2 | strip sign-off, goals |
| plain channels | at most 12 um | 10.824 um | own checks |
| SLVT share | at most 35% | lane 14.8%, top 15.0%, strip 14.9% | own checks |
| lane cells (limit 1.5 x 44,000) | at most 66,000 | 21,556 | lane sign-off |
| top cells (limit 1.5 x 36,000) | at most 54,000 | 25,270 after synthesis (25,262 as sign-off counts them) | strip sign-off |
| coverage | 90% lines and branches | lane 96.5% and 95.2% (95.0% branches by the strip's bench alone), strip 98.3% and 97.4% | sign-off |
| mutants | 85% and 70% | lane 100% and 90% with its own bench (90% and 85% by the strip's bench alone, which binds at a release), strip 93.3% and 90% | sign-off, [mutants](runs/mutants.rst) |
| power on the workload | | lane 79.5 mW, strip 655.1 mW (each lane at its own run's figure), estimates | sign-off |

The table of runs is [runs/runs.csv](runs/runs.csv); the release run's rows
are `release_1_1`. Its `cell_area_um2` is
the standard-cell area of the level (taps included, SRAMs and lanes left
out) and `die_area_um2` the outline. The figures that sign-off recorded are
in [runs/signoff.csv](runs/signoff.csv).

## Release 1.1

Version 1.1 is commit `39d8b54`, signed off by its release run: one `make
signoff THREADS=8` in a clean checkout with an empty build folder and an
empty HOME, in a single pass, 16:04 to 19:15 UTC on 26 December. It ended
`SIGNOFF PASS ulc_lane` (28 passed, [runs/signoff/release_1_1_lane.txt](runs/signoff/release_1_1_lane.txt))
and `SIGNOFF PASS ulc` (30 passed, [runs/signoff/release_1_1.txt](runs/signoff/release_1_1.txt)),
both with `lock` comparing the specification's limits and `record` matching
`runs/signoff.csv` (15 of 15 and 17 of 17), and every own check passed
([runs/signoff/own_checks_1_1_release.txt](runs/signoff/own_checks_1_1_release.txt)).
`make handoff` and `make handoff-check` then passed in the same build. The
layouts took about six minutes, the lane's whole run 16:05 to 16:31 beside
them, the strip's whole run 16:31 to 19:12 and the own checks three
minutes. Its DEFs, the lane's netlist and its three views are the files of
the working build's runs of the same flow, byte for byte. Its changes since
1.0 (`b8b48fb`):

* The lane is built with the top's tap cell, `TAPCELL_ASAP7_75t_R`, in place
  of the LVT tap, which the strip's sign-off did not take as a tap inside a
  lane. The strip's `lvs` `wells` item, open in 1.0 with 8,776 wells, now
  passes, and its pending row went ([ulc_wells](runs/ulc_wells.rst), Tap
  master).
* The lane's views and SPEF come from the same OpenROAD extraction, with the
  kit's via resistances, as the strip's parasitics. It equals the sign-off
  command's extraction of the lane, and `make handoff-check` now also times
  the lane's views against the routed lane (at most 0.89 ps apart). The
  strip was routed again on these views.
* The plan's reset section agrees with the interface: `du_valid` falls with
  the ports' readies at the second `clk` edge after `rst_n` is asserted.
* `make signoff` first checks the free space of the build folder's disk.

Before the release run, the same layout was signed off in the working build
folder (the strip's whole run with `--record`, which renewed
`runs/signoff.csv`, [runs/signoff/strip_1_1.txt](runs/signoff/strip_1_1.txt);
the lane's, [runs/signoff/lane_1_1.txt](runs/signoff/lane_1_1.txt)), and
the lane's whole run was made once in a clean checkout
([runs/signoff/lane_1_1_clean.txt](runs/signoff/lane_1_1_clean.txt)).

Checks added after the release commit, which change no layout: the flat
timing check prints the budgets' reference (`clk_mean`), `make
check-equiv-routed` proves the routed lane equal to the RTL, with its bad
input in `make test-equiv-routed`, and `make handoff-clocks` prints the
lane's own clock tree latency. They were run on the release run's build
after it, at commit `28b18b3`.

The hand-off to the multiplexer's floorplan is `make handoff`, which writes
the views below into `build/handoff`, and `make handoff-check`, which reads
them back (both passed in the release run's build); [doc/integration.rst](doc/integration.rst) is the reference for
them.

| file | contents |
|---|---|
| `ulc.gds` | the strip's GDS with the lanes merged in (the SRAMs are empty cells) |
| `ulc.lef` | the strip's abstract: outline, signal pins on their edges, M8 and M9 supply pins, every layer blocked |
| `ulc_slow.lib`, `ulc_typical.lib`, `ulc_fast.lib` | timing models, each corner written in a session of its own |
| `ulc.v`, `ulc_lane.v` | the strip's netlist with the lanes as instances, and the lane's netlist |
| `ulc.spef`, `ulc_lane.spef` | parasitics of the strip and of the lane (the kit's rules have one corner) |
| `ulc_func.sdc`, `ulc_shift.sdc` | each mode's constraints as written by the timer, every port delay a number |
| `ulc_lane.lef`, `ulc_lane_*.lib` | the lane's own abstract and timing models |

## What is closed and what is open

Both levels are signed off by the release run of 1.1: `SIGNOFF PASS
ulc_lane` (28 passed) and `SIGNOFF PASS ulc` (30 passed), in one `make
signoff` of `39d8b54` from a clean checkout, with the lock compared and the
record matched at both levels.

The strip's `lvs` `wells` item, open in release 1.0 with 8,776 n-wells
counted as reaching no tap, is closed at its cause. The lane was built with
the LVT tap cell `TAPCELL_ASAP7_75t_L`, whose layout differs from the top's
`TAPCELL_ASAP7_75t_R` only by the LVT layer. About 1,097 of each lane's
1,830 wells were counted, close to the 1,100 wells that hold a transistor,
which suggests that at the strip the command took none of those taps inside
a lane as a tap. A lane built
with the top's tap and nothing else changed (its timing views are the same,
byte for byte) gives a strip on which the item passes, so the flow now
builds the lane with it. Rewriting the GDS alone, with the lanes flattened
or the tap masters swapped, gives no count, since the command first holds
the GDS to the database ([ulc_wells](runs/ulc_wells.rst), Tap master). The
project's own well check passes on both strips.

The figures of `runs/signoff.csv` were renewed by the strip's whole run on
1.1's layout in the working build, made with `--record`; the release run's
`record` check compared its figures with them and passed (17 of 17 for the
strip, 15 of 15 for the lane), with the same setup (+24.7 ps), hold
(+12.0 ps), wire length and power.

Flat timing against the views: on the RU port path into lane 0 the flat run
reads +18.5 ps of setup at SS and the run on the lanes' views +25.0 ps, and
14.3 ps apart at FF on the DU port. The whole difference is the port
budgets' reference, the mean clock arrival at the registers: the flat run
takes that mean over the lanes' registers too (780.5 ps at SS, 499.1 ps at
FF) and the run on views over the top's alone (774.2 and 487.0 ps), and the
input delay's reference latency differs by 6.50 and 14.31 ps. The required
time at lane 0's `ru_data[21]` pin is the same in both runs within 0.1 ps,
so the lane's view times its inside as the flat netlist does. The sign-off
command times the strip on the views; the flat figure is positive as well
(`clk_mean` in the flat check's summary, run at `28b18b3` on the release
run's build, [runs/signoff/flat_timing_1_1.txt](runs/signoff/flat_timing_1_1.txt);
[doc/checks.rst](doc/checks.rst), Results on the routed design).

Four other classes of the strip's earlier misses are closed, each
at its cause in the flow ([ulc_closure](runs/ulc_closure.rst)): the static
IR drop (2.18% and 2.57% to 1.02% and 1.03%, by M7 straps every 2.7 um over
the lanes' pins and wider, denser M8 and M9); the port buffer of `rst_n`
(every input port's buffer is now held from placement on); the flow's
extraction, which differed from sign-off's by up to 47 ps on an endpoint
and is now OpenROAD's extractor from the DEF, equal to sign-off's (the
lane's views and SPEF come from the same extraction since release 1.1, and
the lane's views lie within 0.89 ps of its routed timing at every corner);
and the
shift constraints, which now time the chains' crossings between `clk` and
`pclk` for hold and cut only the register copy's D pins, with the reason.

Closed as well: the specification and reference model (the plan's reset
section now agrees with the interface, the RTL and the bench that `du_valid`,
`ru_ready` and `alloc_ready` fall at the second `clk` edge after `rst_n` is
asserted, so that the DU can take up to two more words); the RTL of every
unit at full size with clock gates, frozen at `89ca3e8` with one change
since; the testbench (eleven runs, every DU RE checked against the model,
two full-size slots back to back, register changes in traffic, the DU port
through every reset, about 20 s in Verilator); the constraints of both
levels in both modes; both levels through synthesis, scan, clock trees,
routing, ECO, fill, GDS and views; the hand-off views and their read-back
checks; the own checks on the routed levels (scan flush through every chain at both levels, four-state run, SLVT share, utilization, channels, RU pin order, flat timing and wells, all passing in the release run, [own checks](runs/signoff/own_checks_1_1_release.txt)), and the routed lane's equivalence with the RTL in functional mode, on which the cut of the lanes' `scan_in` paths rests.

Open, each in [signoff/pending](signoff/pending): survivors of the mutant
draws that no bench of the strip reaches and no proof has decided (top: 27,
93, 103; lane: 92), each argued equivalent, with the proofs of 27, 92 and 93
undecided (`make proof-mutants-estimator`, a listed miss; each proof was
also run for three hours on 26 December, against the target's 40 minutes,
and ended without a verdict); the bench's own
listed gaps (`bench_*`). The lane's own bench catches the lane draw's 19,
23, 28 and 103, and proofs of one module decide the top's 29 and the lane's
94 ([mutants](runs/mutants.rst)).

Weaknesses: three wells a lane of release 1.0's well count were not
explained by the partition (the item passes since 1.1); the lane's mutant 3
is caught only with LTE cyclic shifts the specification does not use;
duplicate code remains in the lane's bench and the hand-off scripts'
session set-up; the flat timing check fails only on negative slack, so a
difference between flat and view timing is read, not bounded.

Sign-off reads one list of open items, so the bench's own rows stand in
`signoff/pending` too.

## RTL freeze

The RTL is frozen at commit `89ca3e8`. The last two changes before it
answered sign-off reports ([rtl_freeze](runs/rtl_freeze.rst)). From the
freeze on, an RTL change needs a reason from a report, a review or a failing
test, and CI checks coverage of lines and branches. One change has been made
since: `reset_sync` writes its test mux as two named terms (`9f63b5f`), for
the strip's crossings report, where `presetn` reached 137 registers through
a gate into which synthesis had merged the mux (the record's "Changes after
the freeze").

## Running

The test command that CI calls is `bash .ci/run`. It checks the tools, runs
the model's self-test, writes the bench vectors, runs the sign-off command's
`lock`, `design` and `bench` checks on both levels and the test of the
bench's own checks, takes the lane through placement, proves its placed
netlist equal to the RTL, runs the floorplan check and the early sign-off
checks of both levels, draws the mutants of the top, measures coverage at
both levels, and runs the lane's own bench and the mutant proofs with their
bad inputs, and the free-space check's test. It printed `18 passed, 0 failed` in a clean
clone of `fa15872` with an empty HOME, in about 17 minutes; later
commits change documents only.

| command | what it does |
|---|---|
| `make vectors` | bench vectors from the reference model, in `build/vectors` |
| `make bench`, `make sim RUN=name` | every bench run, or one, in the simulator |
| `make lane-place` | lane synthesis, floorplan, grid, scan and placement |
| `make lane` | the lane to GDS with its LEF, netlist, SPEF and timing views |
| `make lane-signoff` | the lane's whole sign-off run |
| `make top` | top synthesis, strip floorplan, grid and placement |
| `make top-finish` | the strip's clock tree, routing, ECO, fill and GDS |
| `make top-signoff` | the strip's whole sign-off run |
| `make signoff` | every level from the RTL to GDS, both whole sign-off runs and the own checks |
| `make handoff`, `make handoff-check` | the hand-off views of the routed strip, and their read-back checks |
| `make handoff-clocks`, `make handoff-doc` | clock latencies and flights of the routed strip, and the pin tables of the integration notes |
| `make own-checks` | scan flush, SLVT share, outline, four-state run, flat timing, wells and the routed lane's equivalence on the routed levels |
| `make check-equiv-routed`, `make test-equiv-routed` | the routed lane's netlist equal to the RTL in functional mode, and its bad input with `scan_en` free, which must end not equivalent |
| `make check-wells-routed` | every n-well of the routed lane's and strip's GDS reaches a tap |
| `make check-floorplan` | the lane's floorplan and scan check |
| `make test-checks` | every own check against its bad inputs (`make test-wells` for the well check alone) |
| `make test-handoff-checks` | the hand-off checks against their bad inputs |
| `make test-bench-checks` | the testbench's new checks against spoilt copies of two runs |
| `make test-lane-bench` | the lane's own bench on the RTL and on the four mutants that only it catches |
| `make proof-mutants` | proofs that the top's mutant 29 and the lane's 94 change no output of their module |
| `make proof-mutants-estimator` | the estimator's mutants 27, 92 and 93, still undecided, each a listed miss |
| `make test-proof-mutants` | the mutant proofs on bad inputs, where each must end in a counterexample |

`make signoff` took 3 hours 11 minutes in the release run of 1.1 (the
layouts of both levels about six minutes, the lane's whole run 26 minutes
beside the strip's layout, the strip's whole run 2 hours 41 minutes, the
own checks three minutes) and needs the memory of one whole sign-off run at
a time (up to 36 GB). A strip's sign-off check alone (`--only lvs`) needs
about 18 GB. On disk, sampled every minute in that run, the build folder
grew to 19.2 GB with the hand-off views: 3.3 GB for the strip's layout,
0.8 GB for the lane's, 12 GB for the strip's sign-off folder, 2.3 GB for
the lane's and 0.7 GB for the hand-off. `make signoff` first checks that
30 GB are free (`SIGNOFF_SPACE_GB`); the release run began with 56.8 GB
free.

## Tools

The project needs the sign-off command `signoff`, OpenROAD, Verilator,
KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under
`FLOW_HOME`, as well as the team's synthesis tool, router, simulator and
equivalence checker. [tools/README.rst](tools/README.rst) names these and
says which one runs each step. Only a `SIGNOFF PASS` of the sign-off command
counts as signed off; the project's own checks stand beside it for what it
does not measure.
