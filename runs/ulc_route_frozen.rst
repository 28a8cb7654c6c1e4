Strip on the frozen RTL
=======================

The strip was built again from synthesis to GDS on the RTL frozen at
``89ca3e8``, with the flow of commit ``f14aa7b``. The same commit was then
rebuilt from a clean checkout by ``make signoff`` (lane, both sign-off runs,
own checks). An earlier rebuild of commit ``bf1a899``, whose ECO was the
first of those below, gave the same figures at every layout stage as the
working build. On 4 threads beside other runs, the lane takes about 6 minutes
from synthesis to its views, and the strip about 15 from synthesis to GDS.

Results
-------

Timing is at SS and FF, with the 5% derates and 30 ps of setup and 8 ps of
hold uncertainty. Up to routing the wires are estimated; the ECO and finish
figures come from the extraction of the routed strip with the kit's rules.

==========================  ==========  =========  =========  =======  ======
stage                       WNS (ps)    TNS (ps)   hold (ps)  DRC      cells
==========================  ==========  =========  =========  =======  ======
synthesis (estimate)        -83.7                                      26,014
placement                   -58.0       -260       +40.0               33,825
clock tree, repaired        -64.2       -2,287     +15.0
global route, repaired      -48.2       -1,034     +15.0
detailed route              -48.2       -1,034     +15.0      0
extracted, before the ECO   -33.1       -290       +6.4
ECO, extracted              +17.4       0          +13.7      0
finish, extracted           +17.4       0          +13.7      0
==========================  ==========  =========  =========  =======  ======

Detailed route and global route share their figures because the flow reports
both by global-route estimates. From the ECO on, the committed constraints
are read after the extracted parasitics, as sign-off reads them, because the
port budgets count from the register nearest the mean arrival. Read before,
they chose another register, the ECO and the finish disagreed by 25 ps on
the port paths, and the strip read -11.3 ps before the ECO.

Changes
-------

The lane's abstract now has its signal pins opened on their own layer from
the lane's edge, 0.08 um on either side (``flow/lane/open_pins.py``). The strip
routes with 0 violations on it, where the abstract as written gave 3,668.

The lockup latches between lanes stand in the RTL (``scan_lockup``), so that
the lanes' ``scan_in`` pins are driven as the RTL says. Placement adds a latch
after the last lane, one between the top's ``clk`` and ``pclk`` flops, and,
where a chain ends on a ``pclk`` flop, one before ``scan_out``. The functional
constraints cut the paths into the lanes' ``scan_in`` pins, which the lanes'
views keep with ``scan_en`` free (Own checks, "Scan inputs in functional
mode").

Running the top's ``pclk`` flops first, so that every chain would end on a
``clk`` flop, sent each chain from lane 7 at the east end to ``ulc_apb`` at the
west end and back, and the placed strip missed by 228 ps on those wires. The
latch before ``scan_out`` replaced it.

Before the ECO the routed strip missed setup on the west port registers
(``alloc_data``, ``strobe_slot``), on ``du_ready`` into the egress and on the
spine from lane 0. Hold repair after the tree, on estimated clock wires, had
given the input ports' paths 8 to 11 hold buffers each, which left them about
100 ps of hold slack at FF once routed, and their setup then hung on which
register the port budgets counted from. The spine from lane 0 was repeated
with ``BUFx2`` and ``BUFx3`` at 80 to 100 ps of slew. The ECO stage
(``flow/top/eco.tcl``) works on the routed database:

* 138 hold buffers out of the input ports' paths, as long as the hold slack
  through them stays above 35 ps at both corners
* 51 more out of other paths within 25 ps of missing setup, as far as their
  hold slack allows
* 27 repeaters on paths still short of 25 ps given the next drive
* 240 hold buffers on the output ports, repaired against an output delay of
  -20 ps in that session alone, because the DU outputs' short paths move with
  the reference register too
* legalization, and the wires of the 216 touched nets redone by the router

The ECO routes with 0 violations. Moving the port registers' clocks to the
mean by delay buffers on their clock pins was tried in a stage of its own and
dropped: the port registers lay 18 to 43 ps before the mean at SS, and the
delays cost hold at the egress flops (+4.1 ps) without a gain in setup once
the reference register moved.

Sign-off
--------

See the sign-off section of the README for the whole runs of ``make signoff``
on this commit, and ``runs/signoff`` for their verdict lines.

Not checked
-----------

The port registers stay 18 to 43 ps before the mean arrival at SS, which
costs the ports setup; sign-off's clock check of the strip was not reached
in the whole run. Sign-off extracts afresh, and on the spine flight from
lane 6 it read 26 ps less slack than the flow (-8.6 against +17.4 ps), so
the ECO's margin of 25 ps was too small there. The hold
buffers of the clock-tree stage were not reduced as a whole, only on the input
ports' paths and on failing paths.
