Strip from placement to GDS
===========================

The top ``ulc`` was taken from its placement through clock tree, routing,
fill and GDS, on the netlist synthesized from commit ``cbe795b``. The stages
are ``flow/top/cts.tcl``, ``route.tcl`` and ``finish.tcl``, run by ``make
top-route`` and ``make top-finish``. The layout of this record was made with
the lane's views of 03:47 and with a copy of the lane's abstract whose pins
are cut out of its obstructions (see Changes). On 4 threads beside other
runs, floorplan to placement takes about 30 seconds, the clock tree 70, routing
75 and the finish with its extraction and GDS merge 120.

Results
-------

Timing is at SS and FF with the 5% derates and 30 ps of setup and 8 ps of
hold uncertainty. Up to routing the wires are estimated, and the final figures
come from the extraction of the routed strip with the kit's rules.

========================  ==========  =========  =========  ========  =====  ========
stage                     WNS (ps)    TNS (ps)   hold (ps)  overflow  DRC    cells
========================  ==========  =========  =========  ========  =====  ========
placement                 -74.5       -3,155     +39.8                       33,735
clock tree, repaired      -61.4       -153       +14.9                       37,838
global route, before      -68.8       -325       -2.6       0
global route, repaired    -63.8       -371       +14.7      0
detailed route            -63.8       -371       +14.7                0      41,043
extracted                 -26.0       -40.1      +11.2                0      41,043
========================  ==========  =========  =========  ========  =====  ========

The cell area is 6,052 um2 after routing, taps and fill aside, and the
utilization is 78% with the lanes. The tree of ``clk`` has 624 buffers and a
latency of 493 to 811 ps at SS, the lanes' clock pins being the early end.
Every register of the top lies within 25 ps of the mean arrival (709 to
751 ps against a mean of 734 ps, extracted, SS). Global routing ends with a
few gcell edges over their adjusted capacity, each with free tracks left.

The setup misses are the half-cycle paths from the lockup latches into the
lanes' scan inputs, and one DU output::

    u_lane6/scan_in[6] (ulc_lane)        1484.92 1510.88  -25.96 (VIOLATED)
    u_lane3/scan_in[6] (ulc_lane)        1475.04 1483.32   -8.29 (VIOLATED)
    u_lane7/scan_in[6] (ulc_lane)        1506.54 1510.34   -3.80 (VIOLATED)
    du_data[20] (output)                 1159.19 1161.25   -2.06 (VIOLATED)

A lockup latch opens on the falling edge, and the lane's view keeps the setup
arcs of ``scan_in`` whatever ``scan_en`` holds, so the functional mode times
these shift paths in half a period. The repair cannot resize the latches,
which are barred, and the wire behind each latch is 1 um long.

Sign-off
--------

The whole run on the layout of 02:51 (lane views of 02:31) was stopped after
the checks below, when the lane's GDS and abstract were rewritten at 03:47 and
its north pins moved by 6 um. The strip was then rebuilt on the new views, and
a second whole run on it was started. Its report is
``build/signoff/ulc/report.json``.

=============  =======  ============================================================
check          result   items that fail
=============  =======  ============================================================
lock           pass
size           pass
design         pass
structure      fail     72 lockup latches, 9 constant outputs, 26 unread inputs (1)
bench          pass
coverage       pass
equiv          fail     56 lane ``scan_in`` pins behind the lockup latches
antenna        n/a      the kit has no antenna rules
placement      pass
gatesim        pass
crossings      fail     377 unlisted crossings, ``presetn`` into clock gate enables
rtl            fail     56 lane ``scan_in`` pins, 19 undecided ``u_egress.skid_word``
mutants        pass
lvs            fail     the lane's cell differs from its GDS of 03:47
=============  =======  ============================================================

(1) The configuration has since listed the latches, the constant outputs and
19 reserved inputs under ``[[allow]]``, and the second run fails only on 7
unread bits of ``apb_pwdata``.

An earlier run of ``--only slack,electrical`` on the same layout finished the
typical and fast corners of the functional mode and the slow corner of the
shift mode. The functional mode met setup by 473 ps and hold by 6.6 ps at FF.
Shift mode missed hold at ``scan_out``, whose chains end on ``pclk`` flops
at about 110 ps of latency while the ports count from ``clk``'s mean of about
740 ps, and at the reset synchronizers::

    u_apb.apb_pready (pclk) -> scan_out[5]       -496.9 ps
    rst_n -> u_rst_sync.meta (removal)           -105.5 ps
    presetn -> u_prst_sync.meta (removal)         -21.9 ps

The layout stages now give ``rst_n`` and ``presetn`` shift mode's least input
delay, and on the rebuilt strip both removal checks meet (+72 and +19 ps at
FF, by the flow's own timing). The ``scan_out`` misses remain.

Changes
-------

The first global route of the placed strip overflowed by 103,000 tracks, up
to 13 times the capacity at the mouth of the channel between lanes 3 and 4.
Global placement had spread 3,243 cells of the hub's logic down that channel.
Soft blockages over the channels and the end margins, and a second global
placement from the cells' places, emptied the channels, but the hub then
overflowed on M2, M4 and M6 at both edges of its region. The region fenced
the hub's registers at a density of 0.45, their logic stood on either side,
and every net between them crossed the fence. The tightest gcell, at
(802.6, 270.2) um, asked for 7.4 times what detailed routing can fill.

Widening the fence to 240 um with two more boxes failed, since the placer
then put the registers in the new boxes alone and pulled logic into the band.
Releasing the hub's registers from the fence left them at the hub and brought
the peak down to about 110%. The empty region still kept every other cell out
of its 62 um, and removing it too took the strip from -63.8 to +11.5 ps at
global route, with hold at +14.9 ps. That last step was proved up to global
route only, after the layout of this record was made. These steps open
``flow/top/cts.tcl``, and they belong in the placement stage.

The first clock tree run left scan enable free for hold repair, and its 1 ns
paths to 7,000 scan flops missed by 0.9 ns. The layout stages now add a false
path from ``scan_en``, so that its net is buffered and its shift paths are
repaired for hold, while its own paths are left to the shift mode.

The lane's abstract obstructs M1 to M6 over the whole lane and 0.023 um beyond
its edges, pins included. Every wire into a lane pin is then a short with the
obstruction. Detailed routing ended with 3,668 violations, all at lane pins,
and with an open net that stopped the extraction.

A copy of the abstract with each pin cut out of the M5 obstruction, 0.08 um
on either side and from the edge to the pin's inner end, routed with no
violation. The lane's GDS has M6 wires within 0.03 um of its north edge, so
the copy leaves M6 whole.

=========================================  =========  =========  ======
run                                        WNS (ps)   overflow   DRC
=========================================  =========  =========  ======
placement as given                         -14.3      103,443
channels blocked, hub region kept          -42.0      148,329
hub region widened by two boxes            -5,451     765,985
hub registers released                     +0.5       0          3,668
the same, abstract with pins cut out       -4.1       0          0
=========================================  =========  =========  ======

WNS is that of the repaired clock tree in the first three rows, which were
not routed further, and that of the routed strip in the last two, extracted in
the last, whose open nets the extraction of the fourth refused. Overflow
is in tracks at the first global route. The first three rows ran on the
netlist synthesized before commit ``b795c0d``, and the last two on the lane's
views of 02:31.

Not checked
-----------

Routing, DRC, grid, drop, power and timing of the whole run had not finished
at the time of this record. The strip's routing check will fail at every lane
pin for as long as the lane's abstract covers its pins, and the layout here
depends on a copy of that abstract that is not part of the flow.

Hold repair added 5,082 buffers, an eighth of the top's cells, most of them
in chains that end on the ``SI`` pins of the top's scan flops. The chains are
stitched after global placement in the order of the flops' x position, before
the tree exists, so neighbours in a chain often hang on different leaves.

Results moved by up to 60 ps of setup between runs of the same flow on the
same netlist, through the second global placement. The lane's views were
rewritten three times during this work.
