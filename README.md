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

![routed strip](runs/ulc_route_small.png)

The routed strip of release 1.3: eight lanes along the south edge, lanes 4
to 7 mirrored, and the spine with the hub at its centre (module colours as
the layout viewer draws them).

## Targets and results

The figures are from run `release_1_3`, the release run: one `make signoff
THREADS=8 SIGNOFF_FLAGS=--record` of `fa85b40` in a clean checkout with an
empty build folder and an empty HOME, which gave `SIGNOFF PASS ulc_lane` and
`SIGNOFF PASS ulc` (run records in [runs/signoff/](runs/signoff/)). Only a
`SIGNOFF PASS` of the sign-off command counts as signed off. Figures that
rest on the abstract, typical-only SRAM model (power, IR drop, SRAM timing)
are estimates.

| target | specification | measured |
|---|---|---|
| DU throughput | 1000 REs per kcycle within a slot, where the next symbol has landed in every live lane and `du_ready` is high | 1000 (bench `+test=workload`) |
| lane setup, SS, extracted, OCV | slack 0 or better | +29.4 ps |
| lane hold, FF | slack 0 or better | +10.1 ps |
| strip setup, SS, extracted | slack 0 or better | +10.5 ps |
| strip hold, FF | slack 0 or better | +11.7 ps |
| strip timing flat, both levels extracted | slack 0 or better | setup +13.3 ps at SS (views +10.8), hold +10.2 ps at FF, own check |
| port register skew, clk | at most 50 ps | 33.3 ps at SS, 23.1 at TT, 18.4 at FF |
| latency bounds | 14 and 12 cycles | 12 and 11 cycles, asserted in every bench run |
| lane utilization | 54% | 53.96% |
| lane and strip static IR drop | 1.0% and 2.0% | lane 0.60%, strip 0.74% on VDD and 0.98% on VSS, estimates |
| outline | 5:1, at most 553,300 um2 | 1,663.2 x 332.64 um (5.000), 553,247 um2 |
| plain channels | at most 12 um | 10.824 um |
| SLVT share | at most 35% | lane 18.1%, strip 17.6% |
| top cells after synthesis | at most 54,000 | 26,094 (sign-off's count) |
| coverage, strip | 90% lines and branches | 98.1% lines, 97.4% branches |
| mutants, strip | 85% and 70% | 96.7% (29 of 30) and 85% (17 of 20) |
| power on the workload | | lane 78.9 mW, strip 649.6 mW (each lane at its own run's figure), estimates |

The table of runs is [runs/runs.csv](runs/runs.csv) (rows `release_1_3`)
and the figures that sign-off recorded are in
[runs/signoff.csv](runs/signoff.csv).

## Release 1.3

Release 1.3 is commit `fa85b40`, register map revision 2 (`ID`
0x554C4302). Its release run (`release_1_3`, 27 December, 15:48 to
18:23 UTC) gave `SIGNOFF PASS ulc_lane` (27 passed) and `SIGNOFF PASS ulc`,
with the lock compared at both levels
([runs/signoff/release_1_3.txt](runs/signoff/release_1_3.txt),
[runs/signoff/release_1_3_lane.txt](runs/signoff/release_1_3_lane.txt)).
It ran with `--record`, so it wrote the figures of both levels to
[runs/signoff.csv](runs/signoff.csv) and compared none; the record check is
not applicable in it, and every later run compares against them. In the
same run every own check passed, as did the strip's pin-side check and the
hand-off clocks, and `make signoff`'s gate passed; `make handoff` and `make
handoff-check` then passed in the same build. The commits after `fa85b40`
change documents, run records and pending rows, add four bench cases that
pass on release 1.3 and the listed miss `ring_ahead` (`make misses`), and
drop `make handoff-compare`, which compared release 1.2's views with 1.1's;
they change neither the RTL, the constraints nor the layout flow.

Changes since release 1.2 ([runs/repairs_1_3.rst](runs/repairs_1_3.rst)
gives each repair, its bench case and how it failed before):

* Lanes: the free space counts the open symbol's unwritten words as free; a
  region released before its first RE is freed; two DMRS section lists, each
  with its own ring base and carrier; a release that names its slot, and a
  report that stands until it.
* Top: each symbol deadline runs from its own strobe; a top two slots behind
  takes no other slot's landing or words; 255 strobe credits; the
  `strobe_slot` of the first allocation's cycle counts; a stop holds every
  lane disabled; a status read during `rst_n` completes with the cleared
  counters.
* `make signoff` fails when any of its steps fails, the own checks, the
  strip's pin-side check and the hand-off clocks included
  ([doc/checks.rst](doc/checks.rst)).
* The lane and the strip are laid out again from the RTL, which is release
  1.2's with the repairs. Release 1.2 was an ECO on 1.1's routed strip and
  had no release run; its patch (`eco/single.patch`), its stage
  (`flow/eco/`) and its sign-off configuration (`signoff/ulc_eco.toml`)
  stay in the tree, outside the build and CI, and run at commit `38813a8`
  ([runs/ulc_eco.rst](runs/ulc_eco.rst)).
* The specification states the repaired behaviour and closes eleven gaps
  (the delivered `KEEP`, credits from `strobe_slot` alone, a DMRS symbol
  without estimated sections, slots without live lanes, the slot deadline's
  count, port closing, `alloc_ready` after reset, valid/ready holding, lost
  marks across a stop, the output rate and the section table's bound on
  skew).

Release 1.1 is commit `39d8b54`, signed off by its own release run
([runs/signoff/release_1_1.txt](runs/signoff/release_1_1.txt)). The
history of the strip's closure is in [runs/ulc_closure.rst](runs/ulc_closure.rst),
the wells item in [runs/ulc_wells.rst](runs/ulc_wells.rst), and flat timing
against the views in [doc/checks.rst](doc/checks.rst) (Results on the
routed design).

## What is open

Each row of [signoff/pending](signoff/pending) is open, one sentence each:

* `ring_ahead`: a defect of the lanes' repair of late regions, found by a
  probe after the release run: a release that finds no live region lets a
  lane that runs more than a slot ahead of the top's releases free unread
  regions early, so the top's reads of them count as overwrites and the
  free space reads too high; the failing run stays out of the sign-off
  bench and runs with `make misses` until the lane is repaired
  ([runs/repairs_1_3.rst](runs/repairs_1_3.rst), Left open).
* `mutant_27`, `mutant_92`, `lane_mutant_92`: survivors in the lanes'
  estimator that change no port and are argued harmless, and whose proofs
  ended undecided ([runs/mutants.rst](runs/mutants.rst)).
* `mutant_100`: a survivor in the hub's selection that reloads `kept_mask`
  in every cycle, argued unobservable because it differs only between
  slots, when no buffer is read; no proof was run.
* `mutant_103`: a survivor in the lane buffer that moves a row address only
  while a staged write holds an estimator read back, argued from a margin
  measured on release 1.2's RTL, with no proof.
* `bench_reset_window`: the apb run's DU output after its rings overrun is
  not compared up to the reset that ends the segment.
* `bench_extra_output`: extra DU output is watched for 1,000 cycles after
  each segment.
* `bench_timeline`: the bench's timelines are compressed to this RTL's
  latencies.
* `bench_skew_margin`: the largest-skew case's margin (4,122 against 4,272
  cycles) was measured on release 1.2's RTL, not derived.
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

Weaknesses beside these: the top times the deadlines of four credits, so
`symbol_deadline` must stay below four symbol periods, and the strobes must
come at least two cycles apart; the top's repair of a top two slots behind
rests on a margin of a few cycles between a strobe and the lane's next key
([runs/repairs_1_3.rst](runs/repairs_1_3.rst), Left open); 161 pins of the
west and east edges moved with the new layout
([doc/integration.rst](doc/integration.rst), Release 1.3); the lane's
utilization is 53.96% against 54%; the flat-against-views difference is
printed, not bounded; three wells a lane of release 1.0's count were never
explained; the lane's mutant 3 is caught only with LTE cyclic shifts; the
duplicates report pairs declaration lists in the repaired lane ingress and
repeated set-up in the bench's cases, and release 1.2's ECO stage repeats a
few lines of the strip's ECO procedures and picture script.

## Running

The test command that CI calls is `bash .ci/run`. It checks the tools, runs
the model's self-test, writes the bench vectors, runs the sign-off command's
`lock`, `design` and `bench` checks on the lane and the strip, tests the
bench's own checks, the sign-off gate and the free-space check, takes the
lane through placement and proves it equal to the RTL, runs the floorplan
check and the early checks of both levels, draws the top's mutants,
measures coverage at both levels, and runs the lane's own bench and the
mutant proofs with their bad inputs. It printed `19 passed, 0 failed` in
a clean clone of `95ee010` with an empty HOME, in 15 minutes beside the
release run; the commit that lands this README changes documents and run
records only.

| command | what it does |
|---|---|
| `make vectors`, `make bench` | bench vectors from the reference model, and every bench run in the simulator |
| `make lane`, `make lane-signoff` | the lane to GDS with its views, and its whole sign-off run |
| `make top-finish`, `make top-signoff` | the strip to GDS, and its whole sign-off run |
| `make own-checks`, `make top-check-edges` | the own checks on the routed strip, and the strip's pin-side check with its bad input |
| `make signoff` | every level from the RTL to GDS, the whole sign-off runs of both levels, the pin-side check, the own checks and the hand-off clocks, failing if any of them fails; `SIGNOFF_FLAGS=--record` renews the recorded figures |
| `make handoff`, `make handoff-check` | the hand-off views and their read-back checks |
| `make misses` | the bench runs that fail on the present RTL, listed in `signoff/pending` |
| `make test-checks`, `make test-handoff-checks`, `make test-signoff-gate` | the own checks, the hand-off checks and the sign-off gate against their bad inputs |

Times and sizes of the release run on 15 cores with `THREADS=8`: the lane
took 1.5 minutes from the RTL to its views and the strip 6 minutes to GDS,
the lane's whole sign-off run 26 minutes beside the strip's layout and CI,
and the strip's whole run 2 hours 3 minutes, with CI beside it for 15 of them (the
routing check ended last); the pin-side check, the own checks and the
hand-off clocks took 5 minutes, and `make handoff` with `make handoff-check`
one minute. The strip's run used up to 36 GB of the 47 GB. Run one whole
sign-off run at a time. The build folder reached 19 GB; `make signoff`
first checks for 30 GB free (`SIGNOFF_SPACE_GB`).

## Tools

The project needs the sign-off command `signoff`, OpenROAD, Verilator,
KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under
`FLOW_HOME`, as well as the team's synthesis tool, router, simulator and
equivalence checker. [tools/README.rst](tools/README.rst) names these and
says which one runs each step. Only a `SIGNOFF PASS` of the sign-off
command counts as signed off; the project's own checks stand beside it for
what it does not measure.
