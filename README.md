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

The routed strip of release 1.6 (run `release_1_6`'s layout): eight lanes along the south edge, lanes 4
to 7 mirrored, and the spine with the hub at its centre (module colours as
the layout viewer draws them).

## Targets and results

The figures are from run `release_1_6`, the release run: one `make signoff
THREADS=8 SIGNOFF_FLAGS=--record` of `47d9dd2` in a clean checkout with an
empty build folder and an empty HOME, which gave `SIGNOFF PASS ulc_lane` and `SIGNOFF PASS ulc` (run records
in [runs/signoff/](runs/signoff/)). Only a `SIGNOFF PASS` of the sign-off
command counts as signed off. Figures that rest on the abstract,
typical-only SRAM model (power, IR drop, SRAM timing) are estimates.

| target | specification | measured |
|---|---|---|
| DU throughput | 1000 REs per kcycle within a slot, where the next symbol has landed in every live lane and `du_ready` is high | 1000 (bench `+test=workload`) |
| lane setup, SS, extracted, OCV | slack 0 or better | +41.1 ps |
| lane hold, FF | slack 0 or better | +10.2 ps |
| strip setup, SS, extracted | slack 0 or better | +15.7 ps |
| strip hold, FF | slack 0 or better | +13.1 ps |
| strip timing flat, both levels extracted | slack 0 or better | setup +19.3 ps at SS (views +17.0), hold +10.2 ps at FF (views +13.1), own check |
| port register skew, clk | at most 50 ps | 12.0 ps at SS, 4.6 at TT, 5.9 at FF |
| latency bounds | 14 and 12 cycles | 12 and 11 cycles, asserted in every bench run |
| lane utilization | 54% | 54.45% |
| lane and strip static IR drop | 1.0% and 2.0% | lane 0.61% on VDD and 0.59% on VSS, strip 0.75% on VDD and 0.99% on VSS, estimates |
| outline | 5:1, at most 553,300 um2 | 1,663.2 x 332.64 um (5.000), 553,247 um2 |
| plain channels | at most 12 um | 10.824 um |
| SLVT share | at most 35% | lane 8.7%, strip 9.7% |
| top cells after synthesis | at most 54,000 | 28,119 (sign-off's count) |
| coverage, strip | 90% lines and branches | 98.4% lines, 97.6% branches |
| mutants, strip | 85% and 70% | 96.7% (29 of 30) and 80% (16 of 20) |
| power on the workload | | lane 79.8 mW, strip 659.0 mW (each lane at its own run's figure), estimates |

The table of runs is [runs/runs.csv](runs/runs.csv) (rows `release_1_6`)
and the figures that sign-off recorded are in
[runs/signoff.csv](runs/signoff.csv).

## Release 1.6

Release 1.6 is commit `47d9dd2`, register map revision 2 (`ID`
0x554C4302, unchanged). Its release run (`release_1_6`, 28 December
17:07 to 22:46 UTC) gave `SIGNOFF PASS ulc_lane` (27 passed) and `SIGNOFF
PASS ulc` (29 passed), with the lock compared at both levels and the figures
written to [runs/signoff.csv](runs/signoff.csv)
([runs/signoff/release_1_6.txt](runs/signoff/release_1_6.txt),
[runs/signoff/release_1_6_lane.txt](runs/signoff/release_1_6_lane.txt)).
Every own check, the strip's pin-side check and the hand-off clocks passed,
as did `make signoff`'s gate, and `make handoff` and `make handoff-check`
then passed in the same build
([runs/signoff/own_checks_1_6.txt](runs/signoff/own_checks_1_6.txt)). The
strip's mutant draw in that run is 29 of 30 and 16 of 20; the commits after
`47d9dd2` add the bench segment `landing_at_strobe_slot`, with which the
draw catches 17 of 20 ([runs/mutants.rst](runs/mutants.rst)), and change
documents, run records and pending rows only.

Changes since release 1.5 ([runs/repairs_1_6.rst](runs/repairs_1_6.rst)):

* Top: the first slot's credits are anchored on the first symbol that an
  enabled lane lands, counted back to the first allocated slot, so RUs
  silent in the first slot or slots no longer put the top a slot behind;
  the first slot's deadline counts from its own `strobe_slot`, and with no
  lane enabled, or with the RUs silent for 16 slots, the top begins blind at
  the strobes (plan, Arrival and combining).
* Top: a lost lane is waited for again once it reports a later slot, for
  every even `slots_per_frame`, two included, and a report made after its
  slot's release is not taken as ready at a slot start (plan, Live lanes).
* Lanes: a DMRS list takes a release of its own slot number only after the
  allocations last moved on to a new slot, and counts only its own release
  when the top has passed the slot before it (plan, Smoothing). At the first
  release after a start a lane that lost the released symbol and runs more
  than a slot ahead keeps its regions (plan, Buffer memory).
* Bench: ten segments in the `dmrs`, `few_lanes`, `backpressure` and `lte`
  runs, each of which fails on release 1.5's RTL.
* The lane and the strip are laid out again from the RTL with the flow of
  release 1.5.

Release 1.5 is commit `ef91189`, signed off by its own release run
([runs/signoff/release_1_5.txt](runs/signoff/release_1_5.txt)); its
repairs are in [runs/repairs_1_5.rst](runs/repairs_1_5.rst).

Release 1.4 is commit `1a17655`, signed off by its own release run
([runs/signoff/release_1_4.txt](runs/signoff/release_1_4.txt)); its repair
of the lanes' rings is in [runs/repairs_1_4.rst](runs/repairs_1_4.rst).

Release 1.3 is commit `fa85b40`, signed off by its own release run
([runs/signoff/release_1_3.txt](runs/signoff/release_1_3.txt)); its
repairs of release 1.2's defects are in
[runs/repairs_1_3.rst](runs/repairs_1_3.rst). Release 1.2 was an ECO on
1.1's routed strip and had no release run; its patch (`eco/single.patch`),
its stage (`flow/eco/`) and its sign-off configuration
(`signoff/ulc_eco.toml`) stay in the tree, outside the build and CI, and run
at commit `38813a8` ([runs/ulc_eco.rst](runs/ulc_eco.rst)). Release 1.1 is
commit `39d8b54`, signed off by its own release run
([runs/signoff/release_1_1.txt](runs/signoff/release_1_1.txt)). The
history of the strip's closure is in [runs/ulc_closure.rst](runs/ulc_closure.rst),
the wells item in [runs/ulc_wells.rst](runs/ulc_wells.rst), and flat timing
against the views in [doc/checks.rst](doc/checks.rst) (Results on the
routed design).

## What is open

Each row of [signoff/pending](signoff/pending) is open, one sentence each:

* `mutant_27`, `mutant_94`, `lane_mutant_92`: survivors in the lanes'
  estimator that change no port and are argued harmless, and whose proofs
  ended undecided ([runs/mutants.rst](runs/mutants.rst)).
* `mutant_102`: a survivor in the hub's selection that reloads `kept_mask`
  in every cycle, argued unobservable because it differs only between
  slots, when no buffer is read; no proof was run.
* `mutant_106`: a survivor in the lane buffer that moves a row address only
  while a staged write holds an estimator read back; in the bench runs of
  release 1.6 (`make probe-margins`,
  [runs/probe_margins_1_6.txt](runs/probe_margins_1_6.txt)) no held read had its next word in
  another row, and the estimator's first read after a release followed the
  top's last read by at least 18 cycles (72 before, for NR alone), measured
  and not bounded, with no proof.
* `bench_reset_window`: the apb run's DU output after its rings overrun is
  not compared up to the reset that ends the segment.
* `bench_extra_output`: extra DU output is watched for 1,000 cycles after
  each segment.
* `bench_timeline`: the bench's timelines are compressed to this RTL's
  latencies.
* `bench_skew_margin`: the largest-skew case lags 4,122 cycles, and on
  release 1.6's RTL passes up to 4,595 (`make probe-margins`), a margin
  measured, not derived.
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

Weaknesses beside these:

* A lane that trails the top's releases by a slot or more keeps its late
  regions until the ring is freed past them, and a lane two slots or more
  ahead of the releases shares keys with the slot two before, so it can be
  taken as behind (plan, Buffer memory).
* A lane's count of the releases owed can fall short after a restart, after
  the lane is enabled or after a lost DMRS symbol. With a short count, a
  release of an earlier slot with the number of the list's own slot or of
  the slot of the DMRS symbol begun before can still start a list early
  when the top is more than `slots_per_frame - 1` slots behind the lane
  (plan, Smoothing). The lane sees no frame number and does not know
  `slots_per_frame`, so it cannot count slots across a wrap. By reasoning,
  not probed: a lane that begins a DMRS symbol after the top has released
  that slot and the next one counts one release too many, and a lane's
  report of a slot is ended by any release with its number, that of the
  slot `slots_per_frame` before included.
* With two slots a frame, a lane that lost the previous slot's DMRS symbol
  and reports a slot before the top has released the previous one is not
  live for that slot, and a lane that reports the lost slot after the top
  has moved on twice is waited for again, for at most the slot deadline. A
  lost lane whose reports come two or more slots behind the pointer is not
  taken back (plan, Live lanes).
* The first landed symbol must land less than a slot after its strobe and
  before the first allocation of the slot two after its own. A symbol of a
  section allocated before a stop that lands after the restart, ahead of
  every symbol allocated since, is taken for the newest allocated slot of
  its parity. A blind start numbers the slots right only when the first
  allocation came less than a slot before its slot's `strobe_slot`. A first
  slot three or more slots before the landing starts at the deadline of the
  third-last `strobe_slot`, and a partial symbol of a slot whose release is
  held back stays until the ring passes it (plan, Arrival and combining).
* With `n_prb` 104, RUs silent in the first two slots overrun the ring
  while the top sends the first slot's zeros (a probe, not in the bench;
  [runs/repairs_1_6.rst](runs/repairs_1_6.rst), Left open). The bench's DU
  stall that loses every lane lasts about 150 symbol periods.
* The bench segment `landing_at_strobe_slot`, which catches the strip
  draw's mutant 103 in the first slot's deadline age, meets the
  `strobe_slot` cycle through an RU delay tuned to the present RTL's
  latency from an RE to its landing ([runs/mutants.rst](runs/mutants.rst),
  Release 1.6).
* No bench run fills a DMRS list's 15th or 16th entry, takes a frame off
  past 126 pending skips or stops a lane's count of releases at 63.
* The top times the deadlines of four credits, so `symbol_deadline` must
  stay below four symbol periods, and the strobes must come at least two
  cycles apart; the top's repair of a top two slots behind rests on a
  margin of a few cycles between a strobe and the lane's next key
  ([runs/repairs_1_3.rst](runs/repairs_1_3.rst), Left open).
* 174 pins of the strip's west and east edges moved along their edge by
  up to 11.808 um with the new layout
  ([doc/integration.rst](doc/integration.rst), Release 1.6).
* The lane's utilization is 54.45% against 54%, the flat-against-views
  difference is printed, not bounded, three wells a lane of release 1.0's
  count were never explained, and the lane's mutant 3 is caught only with
  LTE cyclic shifts.
* The duplicates report pairs declaration lists in the lane ingress, the
  timing unit's first-slot and stale-report registers and the margin
  probe's monitor with register lists of the RTL, and repeated
  set-up in the bench's cases, and release 1.2's ECO stage repeats a few
  lines of the strip's ECO procedures and picture script.

## Running

The test command that CI calls is `bash .ci/run`. It checks the tools, runs
the model's self-test, writes the bench vectors, runs the sign-off command's
`lock`, `design` and `bench` checks on the lane and the strip, tests the
bench's own checks, the sign-off gate and the free-space check, takes the
lane through placement and proves it equal to the RTL, runs the floorplan
check and the early checks of both levels, draws the top's mutants,
measures coverage at both levels, and runs the lane's own bench and the
mutant proofs with their bad inputs. It printed `19 passed, 0 failed` in
a clean clone of `47d9dd2` (release 1.6) with an empty HOME, in 35 minutes
beside the lane's sign-off run of the release run, against the 20 minutes
it aims at: the top's mutants took 15 minutes and the two ingress mutant
proofs 6 minutes. It printed `19 passed, 0 failed` again for a commit whose code and
vectors are those of `752154b` and of the landing commit, in 34 minutes
beside the strip's sign-off run; the commits after it change documents and
run records only.

| command | what it does |
|---|---|
| `make vectors`, `make bench` | bench vectors from the reference model, and every bench run in the simulator |
| `make lane`, `make lane-signoff` | the lane to GDS with its views, and its whole sign-off run |
| `make top-finish`, `make top-signoff` | the strip to GDS, and its whole sign-off run |
| `make own-checks`, `make top-check-edges` | the own checks on the routed strip, and the strip's pin-side check with its bad input |
| `make signoff` | every level from the RTL to GDS, the whole sign-off runs of both levels, the pin-side check, the own checks and the hand-off clocks, failing if any of them fails; `SIGNOFF_FLAGS=--record` renews the recorded figures |
| `make handoff`, `make handoff-check` | the hand-off views and their read-back checks |
| `make probe-margins` | the skew run's largest lag and the gap before the estimator's first read, measured in the simulator with a monitor bound into the lanes |
| `make misses` | the bench runs that fail on the present RTL and are listed in `signoff/pending` (none at present) |
| `make test-checks`, `make test-handoff-checks`, `make test-signoff-gate` | the own checks, the hand-off checks and the sign-off gate against their bad inputs |

Times and sizes of the release run on 15 cores with `THREADS=8`: the lane
took 1 minute from the RTL to its views and the strip 9 minutes to GDS,
the lane's whole sign-off run 71 minutes beside the strip's layout and
CI, and the strip's whole run 4 hours 11 minutes, with CI and other jobs
beside it for part of the time (the routing check ended last); the pin-side
check, the own checks and the hand-off clocks took 14 minutes, and `make
handoff` with `make handoff-check` 4 minutes. Release 1.3's run took a half to two thirds of
release 1.4's times on an earlier machine. Run one whole sign-off run at a
time. The build folder of release 1.4's run reached 19 GB; `make signoff`
first checks for 30 GB free (`SIGNOFF_SPACE_GB`).

## Tools

The project needs the sign-off command `signoff`, OpenROAD, Verilator,
KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under
`FLOW_HOME`, as well as the team's synthesis tool, router, simulator and
equivalence checker. [tools/README.rst](tools/README.rst) names these and
says which one runs each step. Only a `SIGNOFF PASS` of the sign-off
command counts as signed off; the project's own checks stand beside it for
what it does not measure.
