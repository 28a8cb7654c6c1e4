# Bobbinet-ULC

Bobbinet-ULC is the uplink selection-and-combining strip of a shared-cell
fronthaul multiplexer, in ASAP7 at 1.0 GHz. Eight hardened RU lanes
(`ulc_lane`) buffer each RU's block floating point stream in sixteen SRAMs
and estimate per-PRB signal and noise power from the DMRS. The top (`ulc`)
ranks the lanes per PRB, keeps the best `KEEP` (2), or one while
`CONTROL.single` is set, weights them by their noise and sends one combined
RE a cycle to the DU. The specification is [doc/plan.rst](doc/plan.rst),
the ports and registers are in [doc/interface.rst](doc/interface.rst), the
review of the plan in [doc/design_review.rst](doc/design_review.rst), the
floorplans in [doc/floorplan.rst](doc/floorplan.rst), the project's own
checks in [doc/checks.rst](doc/checks.rst) and the notes for the
multiplexer's floorplan in [doc/integration.rst](doc/integration.rst).

![routed strip after the ECO](runs/ulc_eco.png)

The routed strip of release 1.2: eight lanes along the south edge, lanes 4
to 7 mirrored, the spine with the hub at its centre, and the ECO's 61 cells
circled (at the west end and in the hub).

## Targets and results

Release 1.2 has no release run yet (see Release 1.2 below). The figures
are from run `eco_working_1_2`: the working build of 27 December, which
make rebuilt from `46e7ff6` in an empty build folder, with the lane's whole
sign-off run and the strip's whole run with `--record` (run records in
[runs/signoff/](runs/signoff/)). Only a `SIGNOFF PASS` of the sign-off
command counts as signed off. Figures that rest on the abstract, typical-only SRAM model
(power, IR drop, SRAM timing) are estimates.

| target | specification | measured |
|---|---|---|
| DU throughput | 1000 REs per kcycle | 1000 (bench `+test=workload`) |
| lane setup, SS, extracted, OCV | slack 0 or better | +35.4 ps |
| lane hold, FF | slack 0 or better | +11.9 ps |
| strip setup, SS, extracted | slack 0 or better | +24.7 ps |
| strip hold, FF | slack 0 or better | +12.0 ps |
| strip timing flat, both levels extracted | slack 0 or better | setup +16.2 ps at SS (views +25.1), hold +11.9 ps at FF, own check |
| port register skew, clk | at most 50 ps | 17.4 ps at SS, 12.9 at TT, 10.3 at FF |
| latency bounds | 14 and 12 cycles | 12 and 11 cycles, asserted in every bench run |
| lane utilization | 54% | 53.8% |
| lane and strip static IR drop | 1.0% and 2.0% | lane 0.66%, strip 0.75% on VDD and 0.98% on VSS, estimates |
| outline | 5:1, at most 553,300 um2 | 1,663.2 x 332.64 um (5.000), 553,247 um2 |
| plain channels | at most 12 um | 10.824 um |
| SLVT share | at most 35% | lane 14.8%, strip 14.9% |
| top cells after synthesis | at most 54,000 | 25,214 (patched RTL) |
| ECO cells added, moved | at most 150, 0 | 61, 0 (`frozen`) |
| coverage, strip | 90% lines and branches | 98.3% lines, 97.5% branches |
| mutants, strip | 85% and 70% | 96.7% (29 of 30) and 85% (17 of 20) |
| power on the workload | | lane 79.5 mW, strip 655.1 mW (each lane at its own run's figure), estimates |

The table of runs is [runs/runs.csv](runs/runs.csv) (rows `eco_working_1_2`)
and the figures that sign-off recorded are in
[runs/signoff.csv](runs/signoff.csv).

## Release 1.2

Release 1.2 is not signed off yet. Its release run, one `make signoff` of
`d0b280a` in a clean checkout with an empty build folder, began on 26
December and gave `SIGNOFF PASS ulc_lane` (28 passed,
[runs/signoff/release_1_2_lane.txt](runs/signoff/release_1_2_lane.txt)),
but the machine was shut down during the strip's run and its results are
lost. That commit could not have given `SIGNOFF PASS ulc_eco` in any case:
the strip after the ECO had no recorded wire length or power, so the record
check would have stayed open. In the working build of 27 December (run `eco_working_1_2`), the strip
after the ECO's whole run with `--record` passed 30 checks (3 not
applicable) and recorded all 15 figures; its only failure was the record
check's item on the pending row for the missing figures, which that run
made stale, and the row went with the figures in `61e76a9`
([runs/signoff/eco_whole_1_2.txt](runs/signoff/eco_whole_1_2.txt)). In
the same build the lane gave `SIGNOFF PASS ulc_lane` (28 passed), the own
checks on the strip after the ECO passed, and `make handoff`, `make
handoff-check` and `make handoff-compare` passed. The release run, one `make
signoff` of `61e76a9` or a later commit in a clean checkout, is still to be
made.

Changes since release 1.1 (`39d8b54`):

* `CONTROL.single` (bit 1) keeps one lane a PRB, the first of the ranking or
  the lowest-numbered lane of the mask without valid statistics, at weight
  one, and comes into force between slots like `LANE_ENABLE`. `ID` reads
  0x554C4302. Both are revision 2 of the register map, and the
  specification keeps what revision 1 reads and does.
* The change is an ECO on 1.1's routed strip ([runs/ulc_eco.rst](runs/ulc_eco.rst)):
  the RTL, model and bench changes are `eco/single.patch`, which make
  applies to a copy in `build/eco`, and `flow/eco/single.tcl` adds 61 cells
  by hand from the patched RTL's synthesized netlist, with every cell of the
  start locked. 1.1's RTL, bench, model and flow are unchanged, and make
  still builds 1.1's strip from them, byte for byte.
* `make signoff` signs off what ships, the lanes and the strip after the
  ECO (`signoff/ulc_eco.toml`, with a `[frozen]` table against 1.1's DEF),
  and runs the own checks on that strip, among them the flat timing check
  with its `clk_mean`, the routed lane's equivalence and the lane's own tree
  latency (`make handoff-clocks`). The strip before the ECO keeps its own
  target, `make top-signoff`, and 1.1's record.
* The hand-off views are those of the strip after the ECO. Its abstract is
  1.1's byte for byte (`make handoff-compare`), and the integration notes
  give what changed in the other views.
* CI applies the patch and runs `lock`, `design` and `bench` on the
  patched strip.
* The hand-off's SDC read-back check now reads the netlist it is given; it
  had read the synthesized strip's, which the ECO's new flop exposed
  ([doc/integration.rst](doc/integration.rst), Read-back checks). The flat
  timing check prints the port budgets' reference pins, which account for
  its difference from the views.

Release 1.1 is commit `39d8b54`, signed off by its own release run
([runs/signoff/release_1_1.txt](runs/signoff/release_1_1.txt)). The
history of the strip's closure is in [runs/ulc_closure.rst](runs/ulc_closure.rst),
the wells item in [runs/ulc_wells.rst](runs/ulc_wells.rst), and flat timing
against the views in [doc/checks.rst](doc/checks.rst) (Results on the
routed design).

## What is open

Each row of [signoff/pending](signoff/pending) is open, one sentence each:

* `eco_mutant_100`: the ECO's survivor 100 reloads `kept_mask` in every
  cycle, which is argued unobservable, since it differs only between slots,
  when no buffer is read; no proof was run.
* `mutant_27`, `mutant_93`, `lane_mutant_92`: survivors in the lanes'
  estimator that change no port and are argued harmless, and whose proofs
  ended undecided, also after three hours ([runs/mutants.rst](runs/mutants.rst)).
* `mutant_103`: a survivor in the lane buffer that moves a row address only
  while a staged write holds an estimator read back, argued from a margin
  measured in the bench, with no proof.
* `bench_reset_window`: the apb run's DU output after its rings overrun is
  not compared up to the reset that ends the segment.
* `bench_extra_output`: extra DU output is watched for 1,000 cycles after
  each segment.
* `bench_timeline`: the bench's timelines are compressed to this RTL's
  latencies.
* `bench_skew_margin`: the largest-skew case's margin (4,122 against 4,272
  cycles) is measured on this RTL, not derived.
* `bench_seed`: the seed varies the `pclk` phase, RU gaps and `du_ready`
  only.
* `bench_estimator_abort`: no run overwrites a DMRS symbol before the
  estimator has read it.
* `bench_counter_saturation`: the status counters are never driven to
  saturation.
* `bench_live_changes`: some registers are written only between slots, and
  changes in traffic stop the RUs at a symbol boundary.
* `bench_keep3`: the runs use `KEEP` = 2; 3 was checked only by the hub's
  unit bench.

Weaknesses beside these: release 1.2 has no release run yet; the flat
timing check reads the strip after the ECO 8.9 ps below the views on an RU
port path, which is the difference between the two runs' reference
registers of the port budgets, and that difference is printed, not bounded
([doc/checks.rst](doc/checks.rst), Results on the routed design); the hold
constraints of the APB address inputs grew with the ECO, up to 151.8 ps at
SS on `apb_paddr[2]`, within the APB budget
([doc/integration.rst](doc/integration.rst), Release 1.2); three
wells a lane of release 1.0's count were never explained; the lane's
mutant 3 is caught only with LTE cyclic shifts; the ECO's stage repeats a
few lines of the strip's ECO procedures and picture script, which release
1.1's flow keeps as they are; duplicate code remains in the lane's bench
and the hand-off scripts.

## Running

The test command that CI calls is `bash .ci/run`. It checks the tools, runs the model's self-test, writes the
bench vectors, runs the sign-off command's `lock`, `design` and `bench`
checks on the lane, on release 1.1's strip and, with the patch applied, on
the strip after the ECO, tests the bench's own checks and the free-space
check, takes the lane through placement and proves it equal to the RTL, runs
the floorplan check and the early checks of both levels, draws the top's
mutants, measures coverage at both levels, and runs the lane's own bench
and the mutant proofs with their bad inputs. It printed `19 passed, 0
failed` in a clean clone of `e5a9e45` with an empty HOME, in 25 minutes on
this machine with nothing beside it; the commit that adds this sentence
changes nothing else.

| command | what it does |
|---|---|
| `make vectors`, `make bench` | bench vectors from the reference model, and every bench run in the simulator |
| `make lane`, `make lane-signoff` | the lane to GDS with its views, and its whole sign-off run |
| `make top-finish`, `make top-signoff` | release 1.1's strip to GDS, and its whole sign-off run |
| `make eco-finish`, `make eco-signoff` | the ECO on that strip, then fill, GDS and extraction, and the whole sign-off run of the strip after it |
| `make eco-bench`, `make eco-checks` | sign-off's `lock`, `design` and `bench` on the patched strip, and the own checks on the strip after the ECO |
| `make signoff` | every level from the RTL to GDS, the ECO, the whole sign-off runs of the lane and of the strip after the ECO, and the own checks |
| `make handoff`, `make handoff-check`, `make handoff-compare` | the hand-off views, their read-back checks, and their differences from release 1.1's |
| `make test-checks`, `make test-handoff-checks` | the own checks and the hand-off checks against their bad inputs |

Times and sizes of run `eco_working_1_2` on 15 cores with `THREADS=8`:
the layouts and the ECO took 20 minutes, the lane's whole run 40 minutes
beside them (25 alone), the strip's whole run after the ECO 4 hours 27 minutes
(beside CI for 24 minutes; most of it the routing check), the own checks 10
minutes and `make handoff` with `make handoff-check` 3 minutes. The strip's
run used up to 40 GB of the 47 GB, and 42 GB with CI beside it. Run
one whole sign-off run at a time. The build folder reached 23 GB, 13 GB of
it the strip's sign-off folder; `make signoff` first checks for 30 GB free
(`SIGNOFF_SPACE_GB`).

## Tools

The project needs the sign-off command `signoff`, OpenROAD, Verilator,
KLayout, Python 3, `patch` and the ASAP7 platform of OpenROAD-flow-scripts
under `FLOW_HOME`, as well as the team's synthesis tool, router, simulator
and equivalence checker. [tools/README.rst](tools/README.rst) names these
and says which one runs each step. Only a `SIGNOFF PASS` of the sign-off
command counts as signed off; the project's own checks stand beside it for
what it does not measure.
