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

The routed strip of release 1.7 (run `release_1_7`'s layout, not signed off): eight lanes along the south edge, lanes 4
to 7 mirrored, and the spine with the hub at its centre (module colours as
the layout viewer draws them).

## Targets and results

The figures are from run `release_1_6`, the release run: one `make signoff
THREADS=8 SIGNOFF_FLAGS=--record` of `47d9dd2` in a clean checkout with an
empty build folder and an empty HOME, which gave `SIGNOFF PASS ulc_lane` and `SIGNOFF PASS ulc` (run records
in [runs/signoff/](runs/signoff/)). Release 1.7's strip is laid out
but not signed off; its figures are under Release 1.7. Only a `SIGNOFF PASS` of the sign-off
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

## Release 1.7

Release 1.7 is commit `5e2e3d6`, register map revision 2 (`ID`
0x554C4302, unchanged). **It is laid out and not signed off.** It changes
the top alone; the lane's RTL, constraints and flow are those of release
1.6. Its release run (`release_1_7`, 29 December) built the lane and the
strip from the RTL in a clean clone of `223396c` with an empty build folder
and HOME, checked the clone out at `5e2e3d6` (the commits between change
the bench, documents and run records; make then wrote the vectors and the
strip again and kept the lane), and ran the strip's whole sign-off run,
`make top-signoff THREADS=8`, 16:09 to 20:25 UTC. It ended `SIGNOFF FAIL
ulc`: 28 checks passed and the `levels` check failed, because no sign-off
run of the lane had judged that build's lane GDS (the lane's run was left
out to save its 71 minutes, which `make signoff` would have run first).
Among the checks that passed: setup +35.2 ps, hold +13.0 ps, DRC, LVS,
IR drop, routing, bench, coverage and mutants (29 of 30 and 17 of 20,
survivors 27, 94, 102 and 107); the power figure of 19.9 mW leaves the lanes
out, since a lane's power comes from its own run
([runs/signoff/release_1_7.txt](runs/signoff/release_1_7.txt)). Its
figures were not recorded in [runs/signoff.csv](runs/signoff.csv), which
keeps release 1.6's. After it the strip's pin-side check, every own check,
the hand-off clocks, `make handoff` and `make handoff-check` passed in the
same build: flat setup +36.0 ps at SS (views +35.4), flat hold +10.2 ps at
FF (views +13.0), port register skew 15.1 ps at SS, SLVT strip 10.1%, 29,790
top cells after synthesis
([runs/signoff/own_checks_1_7.txt](runs/signoff/own_checks_1_7.txt)). To
sign it off, `make signoff` of `5e2e3d6` or later runs both levels in one
build. The last signed-off layout is release 1.6's, commit `47d9dd2`.

Changes since release 1.6 ([runs/repairs_1_7.rst](runs/repairs_1_7.rst)):

* Top: the first slot is anchored on the first slot that an enabled lane
  reports after the first allocation. The report names the slot, and the
  reporting lane's landings date its `strobe_slot`, so the anchor holds for
  any lead of the C-plane, RUs silent in the first slots and REs of sections
  allocated before a stop. The slots before the reported one are given up
  (released, not sent), which no longer floods the ring with zeros; before
  the report the DU gets nothing (plan, Arrival and combining).
* Bench: five segments in the `lte`, `few_lanes`, `reset_each` and
  `workload` runs, four of which fail on release 1.6's RTL and one of which
  catches the draw's mutant 104.
* The strip is laid out again from the RTL with the flow of release 1.6, on
  the lane of release 1.6.

Release 1.6 is commit `47d9dd2`, signed off at both levels by its own
release run ([runs/signoff/release_1_6.txt](runs/signoff/release_1_6.txt),
[runs/signoff/release_1_6_lane.txt](runs/signoff/release_1_6_lane.txt));
its repairs are in [runs/repairs_1_6.rst](runs/repairs_1_6.rst). The
lane of release 1.7 is built from its lane's RTL, constraints and flow.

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
* `mutant_107`: a survivor in the lane buffer that moves a row address only
  while a staged write holds an estimator read back; in the bench runs of
  release 1.7 (`make probe-margins`,
  [runs/probe_margins_1_7.txt](runs/probe_margins_1_7.txt)) no held read had its next word in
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
  release 1.7's RTL passes up to 4,595 (`make probe-margins`), a margin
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

* Release 1.7 is not signed off: its strip's sign-off run failed the
  `levels` check alone, because the lane's own run was not run in its build
  (Release 1.7 above). The mend of the first slot stays open until `make
  signoff` of it passes; the last signed-off layout is release 1.6's.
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
* Before the first report of an enabled lane the DU gets nothing, and
  enabled lanes whose RUs never send leave it without output; the slots
  before the first reported one are given up (plan, Arrival and combining).
  By reasoning, not probed: the reporting lane's last landing of the
  reported slot's parity must belong to that slot and lie less than a slot
  after its strobe; an RE of a section allocated before a stop that lands
  after its own symbol's strobe counts as landed for that key, which matters
  only if the lane's own symbol of that key has not landed when the top
  takes the report or was lost; a report more than two slots after its
  slot's `strobe_slot` has the slot's deadline counted from the third-last
  `strobe_slot` ([runs/repairs_1_7.rst](runs/repairs_1_7.rst), Left open).
* The bench's DU stall that loses every lane lasts about 150 symbol
  periods.
* The bench segment `report_at_strobe_slot`, which catches the draw's
  mutant 104 in the first slot's deadline age, meets the `strobe_slot`
  cycle through a strobe spacing tuned to the present RTL's latency from a
  landing to its report ([runs/repairs_1_7.rst](runs/repairs_1_7.rst)).
* No bench run fills a DMRS list's 15th or 16th entry, takes a frame off
  past 126 pending skips or stops a lane's count of releases at 63.
* The top times the deadlines of four credits, so `symbol_deadline` must
  stay below four symbol periods, and the strobes must come at least two
  cycles apart; the top's repair of a top two slots behind rests on a
  margin of a few cycles between a strobe and the lane's next key
  ([runs/repairs_1_3.rst](runs/repairs_1_3.rst), Left open).
* 174 pins of the strip's west and east edges moved along their edge by
  up to 14.304 um with release 1.7's layout
  ([doc/integration.rst](doc/integration.rst), Release 1.7).
* The lane's utilization is 54.45% against 54%, the flat-against-views
  difference is printed, not bounded, three wells a lane of release 1.0's
  count were never explained, and the lane's mutant 3 is caught only with
  LTE cyclic shifts.
* The duplicates report pairs declaration lists in the lane ingress, the
  timing unit's credit and start-condition declarations and the margin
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
a clean clone of `289df8f` (whose code, bench and vectors are those of
release 1.7's `5e2e3d6`) with an empty HOME, in 35 minutes beside the
strip's sign-off run of the release run, against the 20 minutes it aims at;
the top's mutants took 17 minutes. The commits after it change documents,
pictures and run records only.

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
