Strip after the reset synchroniser change
==========================================

Both levels were built again from synthesis to GDS in a fresh build folder
on commit ``3369455``: the RTL frozen at ``89ca3e8`` with the test mux of
``reset_sync`` written as two named terms, and the synthesis script holding
both synchronisers' cells as written (RTL freeze, Changes after the freeze).
The lane's RTL and flow are unchanged. The later commits up to the one that
adds this record change only documents, tests, the own checks and rows of
``signoff/pending``, so the layout stands for them. On 4 threads the lane
took about 2 minutes from synthesis to its views and the strip about 4 from
synthesis to GDS.

Layout
------

Timing is at SS and FF, with the 5% derates and 30 ps of setup and 8 ps of
hold uncertainty. Up to routing the wires are estimated; from the routed
strip on, the figures come from the flow's extraction with the kit's rules.

==========================  ==========  =========  =========  =======  ======
stage                       WNS (ps)    TNS (ps)   hold (ps)  DRC      cells
==========================  ==========  =========  =========  =======  ======
synthesis (estimate)        -5                                         25,341
placement                   +22.1       0          +39.8               33,503
clock tree, repaired        -51.7       -57        +15.0
global route, repaired      -44.1       -487       +14.9
detailed route              -44.1       -487       +14.9      0
extracted, before the ECO   +19.3       0          +6.6
ECO, extracted              +26.7       0          +13.1      0
finish, extracted           +26.7       0          +13.1      0
==========================  ==========  =========  =========  =======  ======

Global routing ended with 7 gcell edges over their adjusted capacity by one
track each, all with free tracks (overflow 7 in the table of runs), and 10
such edges after the repair on global routes; detailed routing ended with 0
violations.

The ECO took 3 hold buffers out of paths that were within its 25 ps margin,
gave 23 repeaters the next drive up, and rerouted 36 nets with 0 violations.
Synthesis has 673 cells fewer than on ``f14aa7b`` (26,014).

Sign-off between layouts
------------------------

``signoff run signoff/ulc.toml --only slack,clocks,electrical`` on this
layout: setup +11.3 ps at SS in functional mode (``u_lane7/buf_release``,
launched in the spine at ``u_spine.lane_buf_release``), hold +11.0 ps at FF;
slack, clocks (16 items) and electrical (13 items) pass, the one failed item
being the pending row of the earlier setup miss, which nothing failed under
and which was then removed. ``--only crossings`` passed 7 of 8 items, the
eighth being the pending row of the reset crossing, removed likewise.
``--only lvs`` fails only ``wells`` (Own checks, Wells).

The setup paths that sign-off reads tightest are the spine flights to and
from the far lanes (lane 7, then lane 0), at +11 to +18 ps, where the flow's
extraction reads them 15 ps better. The flat timing of the own checks on
this layout reads +30.9 ps of setup flat and +27.6 ps against the views in
functional mode at the slow corner, and 12.5 ps of hold flat at the fast
corner inside the lanes (13.1 ps against the views).

Whole run
---------

``signoff run signoff/ulc.toml -j 8 --record`` on the working build of
commit ``37773c6`` (this layout), from 12:29 to 14:34 UTC, ended
``SIGNOFF FAIL`` with 26 checks passed (verdict lines in
``runs/signoff/ulc_whole_reset.txt``; figures in ``runs/signoff.csv``):

* setup +11.3 ps at SS, hold +11.0 ps at FF, both modes and every corner;
  electrical, clocks (port skew 27.7 to 41.4 ps of clk against 50), sdc,
  exceptions, parasitics and corners pass
* crossings pass (7 items), with the reset synchroniser change
* static IR drop 0.75% on VDD and 0.84% on VSS against 2.0%, at the bumps
* DRC passes on 1,136 of 5,678 windows; routing passes (6 items)
* coverage 98.3% of lines and 97.4% of branches; mutants 93.3% (all) and
  85% (control), survivors 27, 29, 93, 103 and 108
* power 17.9 mW on the workload at TT; no lane run stood beside it in this
  build, so the lanes count only as their Liberty gives them
* ``lvs`` open on ``wells`` alone, by its ``tool:`` row (Own checks, Wells)
* ``constrained`` fails ``port_hold``: the eight ``scan_out`` ports are timed
  against ``clk`` for setup with hold cut, since every chain ended on a
  ``pclk`` lockup latch; the next layout ends every chain on a ``clk`` flop
* ``levels`` fails: no run of the lane's own had judged the lane's GDS of
  this build, which was made afresh on a new machine; the lane's whole run
  was started on it after this run

Own checks on this layout
-------------------------

``make own-checks`` passed: scan flush of every chain at both levels, the
four-state run, SLVT share, utilization, channels and RU pin order, flat
timing, and the well check (1,830 wells in the lane, 19,223 in the strip).
``make test-checks`` passed every check's bad inputs.

Chains ending on a clk flop
---------------------------

The strip was placed again with the stitch that ends every chain on its
westmost ``clk`` flop (commit ``9906f7c``); synthesis and the lane stand.
The chains now end on ``u_alloc.port_data`` registers of the west edge, with
24 lockup latches as before, and the scan check passes.

==========================  ==========  =========  =========  =======  ======
stage                       WNS (ps)    TNS (ps)   hold (ps)  DRC      cells
==========================  ==========  =========  =========  =======  ======
placement                   +27.4       0          +40.0               33,415
clock tree, repaired        +28.8       0          +14.2
global route, repaired      -149.2      -2,118     +14.9
detailed route              -149.2      -2,118     +14.9      0
extracted, before the ECO   -11.5       -63        -9.4
ECO, extracted              +23.8       0          +13.9      0
finish, extracted           +23.8       0          +13.9      0
==========================  ==========  =========  =========  =======  ======

The same netlist, with only the chain order changed, placed and
read 105 ps worse at global route than the first layout; the extracted
figures before the ECO differ by 31 ps. Global routing ended with 17 gcell
edges over their adjusted capacity, all with free tracks. The ECO took 58
hold buffers out of paths within its margin, resized 18 repeaters and
rerouted 123 nets with 0 violations, and the output hold repair mended the
hold misses before it. The flow's worst setup endpoint after the ECO is a
lockup latch between lanes 6 and 7 at 0.0 ps, which is time borrowed
through the transparent latch; the worst edge-triggered endpoint is
``du_data[8]`` at +23.8 ps.

``runs/ulc_route.png`` (and ``ulc_route_small.png``, ``ulc_route_hub.png``,
``ulc_route_west.png``) show this routed strip before its ECO, written by
``make top-routed-picture``.

Whole run on this layout
~~~~~~~~~~~~~~~~~~~~~~~~

The lane's whole run on the same build (``SIGNOFF PASS ulc_lane``, figures
within the recorded ones) came first, so that the strip's ``levels`` check
found it. ``signoff run signoff/ulc.toml -j 8 --record`` then ran on the
working build of commit ``57e39a1`` with the vectors of the new ``skew`` run,
from 15:02 to 17:50 UTC (verdict lines in ``runs/signoff/ulc_whole.txt``):

* constrained passes (19 items): the ``scan_out`` ports are timed for setup
  and hold against ``clk``; crossings pass (6 items) with no entry for the
  chain ends
* setup +8.8 ps at SS on the lockup latch between lanes 6 and 7, +13.3 ps at
  the worst flop (``u_lane7/rst_n`` from ``u_spine.lane_rst_n[7]``); hold
  +13.0 ps at FF; clocks, sdc, exceptions, parasitics and corners pass
* mutants pass with survivors 27, 29, 93 and 103; 108 is caught in ``skew``
* electrical fails ``port_buffers``: ``rst_n`` meets the AND2 of
  ``u_rst_sync``'s test term and a hold buffer with no port buffer between.
  Placement had put a buffer there; the repair after it took the buffer out
  on this layout, not on the first
* ir fails: 2.18% on VDD (at ``u_lane4``) and 2.57% on VSS (at ``u_lane0``)
  against 2.0%. With the lane's run beside it, each lane now counts with the
  79.4 mW of its own run, where the first run counted the lanes by their
  Liberty alone and read 0.75% and 0.84%
* lvs open on ``wells`` alone, by its ``tool:`` row; DRC passes
* routing (6 items, 0 opens, shorts and rule violations), drc, levels (the
  lane's run says PASS on the same GDS) and goals pass; power 654.1 mW on
  the workload at TT with each lane at its own run's figure; coverage 98.3%
  of lines and 97.4% of branches; mutants 93.3% and 90%

The run ended ``SIGNOFF FAIL`` with 26 checks passed, failing ir and
electrical, with lvs open.

Each miss is a row of ``signoff/pending``.

