Closure of the strip's sign-off misses
======================================

The strip's whole run on the layout of ``9906f7c`` ended SIGNOFF FAIL on
``ir`` and ``electrical``, with setup met by 8.8 ps. This record covers the
four causes that followed from it, each fixed in the flow that builds the
layout, and the shift constraints between ``clk`` and ``pclk``. Every figure
below comes from a build of the working tree in a fresh build folder, judged
by the sign-off command's own checks run alone (``--only``).

Port buffers
------------

::

    fail port_buffers: rst_n meets logic with no port buffer

A scratch script listed, for every stage database, the input ports whose net
reached anything other than a buffer. Placement was clean, and from the clock
tree stage on ``rst_n`` drove an ``AND2x2`` of ``u_rst_sync`` and a hold
buffer. Placement's own timing repair had already replaced the port buffer
with a ``rebuffer`` cell, and the first setup repair after the tree removed
that one (``RSZ-0059 Removed 441 buffers``) without putting another back.

Placement now marks every cell on an input port's net, which is the port's
buffer at that point, as not to be touched (455 cells). The repairs after it
then leave them in place, and hold repair adds its buffers behind them.

=============  ================================  ================================
stage          before                            after
=============  ================================  ================================
place          every input buffered              every input buffered
cts to final   ``rst_n`` unbuffered              every input buffered
sign-off       ``electrical`` 13 of 14           ``electrical`` 14 of 14 (pending
                                                 row removed)
=============  ================================  ================================

Extraction
----------

On the routed strip of ``ce9e85b``, the router's extraction and the sign-off
command's were compared endpoint by endpoint in one timing session (slow corner, the same
constraints, 3,506 endpoints). The sign-off extraction read the flights from
the spine to lane 7 up to 37 ps slower (``u_lane7/alloc_data[0]``: 103.0 ps
against 65.8 ps) and the flights from lane 6 into the hub up to 46 ps
faster. Along the first path every net carried 4 to 10% more capacitance in
sign-off's extraction, and along the second 15 to 25% less, while the wire
resistance differed by 1% (the via resistance). The router's extraction
counts the lanes' obstructions as grounded metal and uses a coupling model of
its own. Its ``-cc_model``, ``-context_depth`` and ``-coupling_threshold``
options changed no figure, and its older extraction versions moved the worst
difference only from 43.6 to 32.1 ps.

The routed strip is now extracted from its DEF by OpenROAD's extractor with
the kit's rules and the kit's via resistances (``flow/top/extract.tcl``),
after routing, after the ECO and in the finish. Its SPEF of the same layout
equals sign-off's: every net's capacitance and resistance agree to four
digits. The ECO, which reads it, now aims for 10 ps instead of 25 ps.

=====================================  =============  =============
figure                                 before         after
=====================================  =============  =============
largest endpoint difference, SS        46.8 ps        0.0 ps
flow's final setup slack               \-             +26.8 ps
sign-off setup slack                   +8.8 ps        +26.1 ps
flow's final hold slack                \-             +10.5 ps
sign-off hold slack                    +13.0 ps       +10.5 ps
=====================================  =============  =============

The "before" column is the layout of ``9906f7c`` (sign-off) and of
``ce9e85b`` (the comparison), the "after" column the layout of ``3a22111``
(``--only slack,electrical``). The lane's views are still written from the router's
own extraction of the lane, which the lane's sign-off passes with 35.4 ps.

Shift hold between the clocks
-----------------------------

``constraints/ulc_shift.sdc`` cut hold in both directions between ``clk`` and
``pclk``. With the cut removed, 95 endpoints missed hold at FF, all in the
register copy: ``u_apb.held[*]`` to the D pins of ``u_apb.copy[*]`` (up to
-282 ps) and ``u_apb.req`` to the D pin of ``u_apb.u_req_sync.meta``. These
are functional D inputs, which a scan flop does not capture while scan enable
is 1. The chains' own crossings, which pass a lockup latch on the launching
clock, met hold by more than 4.5 ns.

The shift constraints now time every path between the clocks, add 500 ps of
tester skew to the uncertainty in both directions, and cut hold only to those
96 D pins, with the cell's Liberty function as the reason. The worst hold
slack between the clocks in shift at FF, on the layout of ``ce9e85b`` read
with the router's extraction:

==========================================  =============
path                                        hold slack
==========================================  =============
lockup latch on ``pclk`` to ``clk`` flop    4,061.7 ps
lockup latch on ``clk`` to ``pclk`` flop    4,914.6 ps
``clk`` to ``pclk``, D pins (snapshot)      103.8 ps
==========================================  =============

Not checked: the lockup latches' slack was read in a timing session of the
project's, not from the sign-off command's report, which lists only the worst
path of each group.

Static IR drop
--------------

::

    fail drop/VDD: 2.1791 % (at most 2), 15.3 mV at u_lane4 (1029.47, 139.008)
    fail drop/VSS: 2.5689 % (at most 2), 18 mV at u_lane0 (10.851, 138.973)

The command's ``ir`` check was run alone on the layout of ``ce9e85b``, with
each lane at its own run's 79.4 mW given as the macro's power in a scratch
copy of the configuration, and gave the same figures. Its current map shows
where the current goes. Each lane's current enters the top's grid at the
V6 arrays of the M7 straps that cross the lane's M6 pins, and the analysis
takes it from each pin shape at one point, the 0.032 um stub at the lane's
own west end or the middle of the strap. On VSS at lane 0's west end, 0.6 mA
ran 7.7 um along every pin from the first VSS strap at x = 14.04 um to the
pin's end at 6.352 um, 6.1 mV on 1.32 ohm/um of M6. The worst VDD point is
the same place in lane 4, whose mirrored west end lies at its east edge,
10.2 um from the nearest VDD strap. The top's own cells read at most 1.29%
(VDD, in the band under lane 4) and the spine at most 0.9%, which is the
spreading from the single-point bumps through M8 and M9.

The grid was resized from these currents (Floorplan, Power grid): M7 pairs
every 2.7 um instead of 10.8, M8 1.7 um every 5.4 um instead of 1.6 every
10.8, and M9 2.0 um instead of 1.6 at the same 12.5 um. A second set of M9
pairs 3.125 um east of the first stood in the settings of ``903f08c`` to
``c25938c`` but was never laid, because the grid generator keeps one set of
straps for each layer of a grid. The line went later, and the grid database
built without it is the same, DEF for DEF. The first M7 offset put a strap 0.046 um beside lane 7's west edge,
and the router left 50 M6 spacing markers at its pins, so the offset moved to
2.472 um, which keeps every strap outside a lane at least 0.148 um away. The
router then closed with no marker, and global routing left 3 gcell edges
over capacity by 3 tracks.

=========================  ================  ================
figure                     before            after
=========================  ================  ================
drop on VDD                2.18%             0.80%
drop on VSS                2.57%             1.00%
drop on VDD, release run   \-                1.02%
drop on VSS, release run   \-                1.03%
lane's own drop            0.66%             0.59% and 0.66%
global route overflow      17 edges          3 edges
setup at the finish        +26.8 ps          +30.9 ps
hold at the finish         +10.5 ps          +12.4 ps
=========================  ================  ================

The "before" drops are those of the layouts of ``9906f7c`` and ``ce9e85b``
(the same figures), the overflow that of ``9906f7c`` and the finish's slack
that of ``3a22111``. The "after" drops were read on the layout with the first
M7 offset, which differs only by the 0.228 um shift of the M7 straps, and
with the lane's share the two levels summed to 1.46% on VDD and 1.66% on
VSS. The release run (``make signoff`` of ``c25938c``, final M7 offset) read
1.02% and 1.03%, which with the lane's 0.59% and 0.66% sum to 1.61% and
1.69%, against 3%.

Record
------

The release run of ``c25938c`` failed the strip's ``record`` check, because
``runs/signoff.csv`` still held the figures of the whole run on the layout
of ``9906f7c``:

::

  FAIL  record       12 of 17 items passed, 0 s
          fail measured: 1 recorded figures were not measured: die_area_mm2
          fail cell_area_um2: 5962.7, recorded as 6286.9 (within 126)
          fail excepted_endpoints: 459, recorded as 508 (within 0.02)
          fail exceptions: 14, recorded as 15 (within 0.02)
          fail setup_slack_ns: 0.031025, recorded as 0.008799 (within 0.02)

The figures were renewed on the released layout (the working build of
``abd88b0``, whose ``final.def`` equals the release run's) by two runs with
``--record`` of the checks whose figures had moved, since with ``--only`` a
run renews only the figures of the checks it runs:

* ``--only placement,routing,power,slack,exceptions,constrained,goals``
  (00:47 to 02:33 UTC): placement, slack (45 items), constrained,
  exceptions, power and routing passed. Its power figure, 17.9 mW, left the
  lanes out, because the working build had no lane run of the lane's
  current GDS (``levels`` failed there), and ``goals`` stopped for want of
  the bench's figure.
* ``--only bench,placement,power,levels,goals`` in the release run's own
  folder, which holds the lane's run of the same GDS (02:49 to 03:04 UTC):
  every check passed, power 653.96 mW with each lane at its own run's
  79.46 mW.

Neither run removes a recorded figure that no check measures any longer,
and a run of the ``record`` check alone measures nothing, so the row of the
``die_area_mm2`` goal, which left the configuration with the locked
``die_area_um2`` goal, was deleted by hand. Every other row of the strip was
written by these two runs.

=====================  ============  ============
figure                 recorded      renewed
=====================  ============  ============
setup slack            +8.8 ps       +31.0 ps
hold slack             +13.0 ps      +12.5 ps
exceptions             15            14
excepted endpoints     508           459
cell area              6,286.9 um2   5,962.7 um2
wire length            869,724 um    854,333 um
power                  654.1 mW      654.0 mW
=====================  ============  ============
