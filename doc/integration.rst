Strip integration
=================

The strip ``ulc`` is a hard block of 1,663.2 x 332.64 um (0.553 mm2) for the
floorplan of the multiplexer. It contains eight instances of the hardened
lane ``ulc_lane`` in one row along its south edge and the top's own logic in
the spine along its north edge. The strip is closed alone, against port
budgets, and stands in the multiplexer as its abstract and timing models.

Release 1.6 is laid out again from the RTL, lanes and strip, with the
repairs of release 1.6 (Release 1.6: the first slot, lost lanes and a lane
ahead at the first release) on release 1.5's RTL. That RTL holds the repairs
of releases 1.3 to 1.5 (Release 1.3: defect repairs and a new layout;
Release 1.4: the lane ring's late regions, and a new layout; Release 1.5:
section lists, releases, credits and the first slot) and the register map of
revision 2 (``CONTROL.single``, ``ID`` 0x554C4302, in the Bobbinet-ULC
interface, `Registers`), which release 1.6 keeps. The outline, the
floorplan, the constraints and the flow are those of release 1.1. The
figures below come from ``make handoff``, ``make handoff-check`` and ``make
handoff-clocks`` on release 1.6's layout (run ``release_1_6``) unless
another run is named.
After a change of the layout, the views, the checks and the pin tables are
made again by ``make handoff``, ``make handoff-check`` and ``make
handoff-doc``.

Release 1.7
-----------

Release 1.7 changes the top's timing unit alone and is laid out again on
release 1.6's lane; its strip is not signed off (README, Release 1.7). The
views below come from ``make handoff``, ``make handoff-check`` and ``make
handoff-clocks`` in the build of run ``release_1_7``; they pass the
hand-off checks. Against release 1.6, ``ulc.lef`` keeps its outline, pin
edges and layers and the RU ports and ``clk`` on the south edge, and 174 of
the 212 pins of the west and east edges (132 west, 42 east) moved along
their edge by up to 14.304 um (``strobe_symbol``, from y = 279.756 to
294.06 um); the pin tables in ``doc/integration_pins.rst`` are those of
release 1.7. The port registers see ``clk`` 720.2 to 735.3 ps after the pin
at SS, and the written constraints' reference register 741.5 ps, against
726.1 ps in release 1.6, so every port budget counts from an edge 15.4 ps
later. Until release 1.7 is signed off, the views of release 1.6 (commit
``47d9dd2``) are the signed-off ones.

Release 1.6
-----------

Every view is new, since both levels were laid out again.

======================  ==========================================================================
view                    change since release 1.5
======================  ==========================================================================
``ulc.lef``             the same outline, pin edges and pin layers (``make handoff-check``); the RU
                        ports and ``clk`` on the south edge keep their places, and 174 of the 212 pins of
                        the west and east edges (133 west, 41 east), which the flow places from the
                        netlist, moved along their edge by up to 11.808 um (``scan_in[7]`` and
                        ``scan_out[0]``, from y = 285.9 and 285.996 um to 274.092 and 274.188 um); no pin
                        changed its layer; the east span now runs from y = 273.612 to 294.828 um
                        (273.324 to 295.02 um before) and the west span still from 273.324 to 331.5 um;
                        the pin tables are in ``doc/integration_pins.rst``
``ulc.gds``             the new layout of both levels
``ulc.v``               the new netlist
``ulc.spef``            its parasitics
``ulc_*.lib``           the same ports and arcs, timed on the new layout
``ulc_*.sdc``           the same constraints, written from the new layout with new reference
                        registers (section `Port budgets`)
``ulc_lane*``           the lane's new layout; its ports and budgets are those of 1.1
======================  ==========================================================================

The port registers see ``clk`` 715.2 to 723.5 ps after the pin at SS,
against 692.7 to 703.9 ps in release 1.5. The written constraints name new
reference registers. That of ``clk`` sees the clock 726.1 ps after the pin
at SS, against 709.2 ps in release 1.5, so every port budget counts from an
edge 16.9 ps later. The multiplexer must take the new reference latency
of section `Port budgets` with the new models.

Outline and orientation
-----------------------

The abstract is a ``CLASS BLOCK`` macro with its origin at the lower left
corner and no symmetry statement. Every coordinate in this manual is given
for the strip unrotated (R0). In that orientation the RU ports are on the
south edge, lane 0 is at the west end, the allocation, APB and test ports are
on the west edge and the DU port is on the east edge. No pin is on the north
edge.

===========================  ==============================================
item                         value
===========================  ==============================================
outline                      1,663.2 x 332.64 um, aspect 5.0
lanes                        8, each 196.872 x 267.3 um, at y = 5.4 um
lanes 4 to 7                 mirrored about their vertical axis (MY)
spine                        y = 273.24 um to the north edge
band of RU port buffers      y = 0 to 5.4 um
lanes and cells, routed      428,498 um2, 78% of the core (``finish.log``)
===========================  ==============================================

The places of the lanes and the derivation of the outline are in the
floorplans (Strip floorplan, Outline and Lanes).

Pins
----

Every signal pin is one rectangle on the die edge. The pins on the west and
east edges are 0.084 um deep and 0.024 um wide on M4, and those on the south
edge are 0.024 um wide and 0.084 um deep on M5. The pin plan places them as
follows.

===============================================================  =====  =====  ===========================================
ports                                                            edge   layer  place
===============================================================  =====  =====  ===========================================
``ru_valid``, ``ru_ready``, ``ru_data``, ``ru_tag``              south  M5     right below the pin of their lane
``clk``                                                          south  M5     centre of the channel between lanes 3 and 4
``alloc_*``, ``strobe_*``, ``apb_*``, ``pclk``, ``presetn``,     west   M4     within the spine's height
``rst_n``, ``scan_*``, ``test_mode``
``du_*``                                                         east   M4     within the spine's height
===============================================================  =====  =====  ===========================================

Bit ``b`` of a port of lane ``k`` is bit ``k * width + b`` of the strip's bus
(``ru_data[32k+b]``, ``ru_tag[8k+b]``, ``ru_valid[k]``, ``ru_ready[k]``), so the
RU pins of lane ``k`` lie within that lane's span. Along the west and east
edges the pins stand between y = 273.24 um and 1.0 um below the north corner.

.. include:: integration_pins.rst

Port budgets
------------

The strip was closed to the budgets below (``constraints/ulc.sdc`` and
``constraints/ulc_shift.sdc``). Each one is the input or output delay outside
the strip, in ps, against the clock named. The least delay of every port is
0 ps. Every input is driven by a ``BUFx4_ASAP7_75t_R``, every output drives
5 fF and the DU port 10 fF. Both modes carry 30 ps of setup and 8 ps of hold
uncertainty and derate cells and wires by 0.95 (early) and 1.05 (late).

=====================  ===============================================  ========  ==============  ==============
interface              ports                                            clock     functional      shift
=====================  ===============================================  ========  ==============  ==============
RU                     ``ru_valid``, ``ru_data``, ``ru_tag``            ``clk``   400 in          4,000 in
RU                     ``ru_ready``                                     ``clk``   400 out         4,000 out
allocation             ``alloc_valid``, ``alloc_data``                  ``clk``   450 in          4,000 in
allocation             ``alloc_ready``                                  ``clk``   450 out         4,000 out
strobes                ``strobe_slot``, ``strobe_symbol``               ``clk``   550 in          4,000 in
DU                     ``du_valid``, ``du_data``, ``du_tag``            ``clk``   500 out         4,000 out
DU                     ``du_ready``                                     ``clk``   500 in          4,000 in
test                   ``scan_en``, ``test_mode``, ``scan_in``          ``clk``   450 in          4,000 in
test                   ``scan_out``                                     ``clk``   450 out         4,000 out
APB                    ``apb_psel``, ``apb_penable``, ``apb_pwrite``,   ``pclk``  4,000 in        4,000 in
                       ``apb_paddr``, ``apb_pwdata``
APB                    ``apb_prdata``, ``apb_pready``, ``apb_pslverr``  ``pclk``  4,000 out       4,000 out
main reset             ``rst_n``                                        ``clk``   1,000 at most   4,000 in
APB reset              ``presetn``                                      ``pclk``  10,000 at most  4,000 in
=====================  ===============================================  ========  ==============  ==============

In the functional mode ``clk`` has a period of 1,000 ps and ``pclk`` one of
10,000 ps. The resets are asserted asynchronously and released through a
synchronizer in their own domain, so their paths are bounded by the clock
period alone, without the clock's latency, and have no hold check. In shift
mode both clocks run at 10,000 ps, ``scan_en`` and ``test_mode`` are held at 1,
and the removal of the resets is checked. The tester drives the two clock
pins through channels of their own, so every path between ``clk`` and
``pclk`` carries 500 ps more uncertainty in shift, for setup and for hold. In
the functional mode ``scan_en`` and ``test_mode`` are held at 0.

A budget counts from the clock's arrival at one register of the strip, the
one nearest the mean arrival of the tree, and not from the clock pin. The
written constraints name it as the reference pin of every port delay. For
the multiplexer, the budget at the strip's clock pin is the budget plus that
register's latency.

=========  ===========================================  =======  =======  =======
clock      reference register in the written SDC        SS (ps)  TT (ps)  FF (ps)
=========  ===========================================  =======  =======  =======
``clk``    ``u_apb.snap_dropped[120]$_DFF_P_/CLK``      726.1    554.0    455.6
``pclk``   ``u_apb.held[15]$_DFFE_PP_/CLK``             105.6    78.1     62.9
=========  ===========================================  =======  =======  =======

The register is chosen over the slow and the fast corner together, as the
layout was closed. With one corner loaded, the helper of the constraints can
pick a neighbour, whose latency was within 1 ps of these
(``work/clocks_CORNER.txt`` of ``make handoff-clocks``).

Clocks
------

``clk`` enters on the south edge at x = 831.708 um, in the channel between
lanes 3 and 4, and runs north to a trunk along the spine, which feeds the
hub's registers and the clock pin of every lane. ``pclk`` enters on the west
edge at y = 287.244 um and serves only the APB register file at the west end.

The table gives the clock's latency from the strip's pin, midway between its
early and late arrival, at the registers on the strip's port paths: the top's
registers behind every input and ahead of every output, and the clock pins of
the lanes, whose own RU registers follow inside them. Skew is the spread of
these latencies. Every figure comes from ``make handoff-clocks``, each corner
in a session of its own with the functional constraints.

==================================  =====  ================  ================  ================
registers                           count  SS (ps)           TT (ps)           FF (ps)
==================================  =====  ================  ================  ================
``clk``, top port registers         118    715.2 to 723.5    549.1 to 556.7    454.1 to 460.8
``clk``, skew                              8.3               7.6               6.8
``clk``, lane clock pins            8      479.4 to 500.7    367.4 to 388.2    302.2 to 323.5
``clk``, skew at the lanes                 21.4              20.8              21.3
``pclk``, APB port registers        134    103.5 to 108.3    75.7 to 80.6      60.4 to 65.7
``pclk``, skew                             4.8               4.9               5.3
==================================  =====  ================  ================  ================

Inside a lane its own tree adds, by the clock tree arcs of its timing views
at 20 ps of slew at its clock pin, 218.9 to 282.1 ps at SS, 169.1 to
224.8 ps at TT and 139.9 to 191.5 ps at FF (the views'
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, rise and fall,
as the last lines of ``make handoff-clocks`` print them). The RU port
registers therefore see ``clk`` about 219 to 282 ps after the lane's clock
pin at SS. The specification's limit of 50 ps of skew at the port
registers is measured by the strip's sign-off
(12.0 ps at SS, 4.6 ps
at TT and 5.9 ps at FF in run ``release_1_6``),
which counts more registers than this table.

Lane budgets
------------

Each lane is closed alone (``constraints/ulc_lane.sdc``), against budgets
taken from the spine's flights between its north pins and the hub. Every
budget counts from the lane's own mean clock arrival, and the least delay of
every port is 0 ps.

======================================  =====  ======  =======  =====
ports                                   edge   input   output   shift
======================================  =====  ======  =======  =====
``ru_*``                                south  430 ps  430 ps   4 ns
``rst_n``, ``alloc_*``, ``cfg_*``,      north  550 ps  550 ps   4 ns
``stats_*``, ``buf_*``, ``mon_*``,
``scan_*``, ``test_mode``
======================================  =====  ======  =======  =====

The north ports carry one cycle of flight each way, with a register at both
ends. The farthest lane lies about 610 um of wire from the hub, which takes
about 490 ps at SS (the Bobbinet-ULC specification, Sizes and margins,
Spine). The hub's register adds about 55 ps of clock to output, so an input
reaches the lane's pin about 545 ps after the clock, and an output needs the
flight and the hub's setup of about 23 ps, 513 ps in all. Both are rounded up
to 550 ps, which leaves the lane 420 ps of its own after the uncertainty of
30 ps. The RU port of the strip has 400 ps, and a buffer in the band with its
wire adds about 28 ps at SS between the strip's pin and the lane's, so the
lane's RU port gets 430 ps. The derivation is that of the floorplans (Lane
floorplan, Port budgets).

On the routed strip the flights at SS were measured by ``make handoff-clocks``
over every north pin but the scan, reset and test pins. Inbound is the
hub's register clock pin to the lane's pin, clock to output included, against
the estimate of 545 ps. Outbound is the lane's pin to the D pin of the hub's
register, against 490 ps (513 ps less the setup). Each slack is the worst of
the full paths through those pins.

======  ============  ==========  =============  ===========
lane    inbound (ps)  slack (ps)  outbound (ps)  slack (ps)
======  ============  ==========  =============  ===========
0       591.6         127.8       542.4          113.7
1       517.7         213.3       501.7          110.5
2       377.0         326.1       382.8          77.0
3       224.2         497.7       141.2          170.2
4       269.4         477.0       174.3          117.8
5       406.3         290.3       384.3          119.4
6       529.1         200.5       485.0          114.8
7       626.2         91.5        514.6          105.7
======  ============  ==========  =============  ===========

The inbound flights of lanes 0 and 7 exceed the estimate, by up to 81 ps
(lane 7), and the outbound flights of lanes 0, 1 and 7, by up to 52 ps
(lane 0). Their paths still keep at least 77.0 ps of slack, since the
lanes' own side of each path is shorter than its share of the budget. A
lane laid out again must keep its side of these paths at least as short.

Supplies
--------

``VDD`` and ``VSS`` are pins on M9 and M8, which the abstract gives in the
supply table above. The M9 straps run north to south over the whole strip
(2.0 um every 12.5 um a net) and the M8 straps east to west (1.7 um every
5.4 um a net). Below them the strip's grid runs M7 over every lane (0.544 um
every 2.7 um a net), and M5
and M6 with the M1 and M2 rails in the spine, the band and the channels. A
lane's supply pins are its M6 straps, which the strip's M7 straps reach
through vias.

The strip's drop was judged with the supply fed at the multiplexer's bumps,
a grid of 50 um on which each bump lands on every fourth M9 strap of its net:
``VDD`` at x = 9.915 um and every 50 um after it, ``VSS`` at x = 28.665 um,
both in rows from y = 16.32 um. That gives 238 feed points for ``VDD`` and
231 for ``VSS`` (``flow/top/bumps.py``, which writes them for the sign-off
command).

The specification allows 3% of static drop, 1.0% inside a lane and 2.0% in
the strip's own grid. The figures below rest on the SRAMs' abstract model
and are estimates.

=====  =====  ============================================================================  =========================================
level  share  measured                                                                      run
=====  =====  ============================================================================  =========================================
lane   1.0%   0.61% on ``VDD``, 0.59% on ``VSS``                                            the lane's sign-off, run ``release_1_6``
strip  2.0%   0.75% on ``VDD``, 0.99% on ``VSS``                                            the strip's sign-off, run ``release_1_6``
=====  =====  ============================================================================  =========================================

The strip takes its 2.0% as a whole, so the multiplexer's own grid must stay
within the 3% less the strip's drop at the bumps. The strip's power on the
workload was 659.0 mW in the strip's sign-off (each lane at
the 79.8 mW of the lane's sign-off), run ``release_1_6``,
also an estimate.

Layers and keep-outs
--------------------

The strip routes signals on M2 to M7 and its clocks on M4 to M7. M1 holds
only cell pins and rails, and M8 and M9 hold only the supply straps. Inside a
lane nothing uses M7, which the strip routes over the lanes.

The abstract blocks every routing layer of the kit, M1 to M9 and Pad, over
the whole outline, the supply pins included, so nothing can be routed over
the strip. Each signal pin is cut out of the obstruction on its own layer,
from the die edge across the pin and 0.08 um beside it. A wire of the
multiplexer must reach a pin along its own layer from outside the outline.
The pins keep 1.0 um from the corners.

Views
-----

``make handoff`` writes every view into ``build/handoff`` from the routed
strip (``build/ulc/final.odb``, ``final.spef`` and ``final.gds``) without
starting a layout stage, and copies the lane's own
views beside them.

========================================  ================================================================
file                                      contents and how it is made
========================================  ================================================================
``ulc.gds``                               the strip's GDS with the lanes' layouts merged into it, as the
                                          finish stage writes it; the lanes' SRAMs are empty cells, since
                                          the kit has no layout of them
``ulc.lef``                               the abstract, written from the routed database with every
                                          occupied layer blocked, the M8 straps added as supply pins and
                                          an obstruction on Pad, then the signal pins opened from the edge
``ulc_slow.lib``, ``ulc_typical.lib``,    timing models, each written in a session with one corner
``ulc_fast.lib``                          loaded, from the functional constraints without input drivers,
                                          with ``scan_en`` free but its own paths cut, and with hold
                                          timed on the resets
``ulc.v``                                 the strip's netlist with the lanes as instances of
                                          ``ulc_lane``, without fill and tap cells
``ulc.spef``                              the strip's parasitics from the finish stage
``ulc_func.sdc``, ``ulc_shift.sdc``       each mode's constraints read on the routed strip and written
                                          out by the timer, so that every port delay is a number against
                                          the reference register and no helper is needed
``ulc_lane.lef``, ``ulc_lane.v``,         the lane's abstract, netlist and parasitics, and its timing
``ulc_lane.spef``, ``ulc_lane_*.lib``     models at the three corners
========================================  ================================================================

The kit's extraction rules hold one process corner, so each level has one
SPEF, which serves every timing corner. Both levels are extracted from their
routed DEF by the same OpenROAD extraction with the kit's via resistances
(``flow/extract.tcl``), and the lane's three views are timed on its
``final.spef``. That file equals the sign-off command's own extraction of
the lane at every corner, apart from its date line. Timed port by port
against the routed lane with that SPEF, the lane's views differ by at most
0.68 ps at SS (``scan_out[2]``, setup on a fall), 0.63 ps at TT
(``ru_ready``) and 0.43 ps at FF (``scan_out[1]``), on 932 slacks of 262
ports at each corner.

Notes on the timing models:

* The delay arcs of a model hold no derate and its checks do. The models
  agree with the routed strip only with the strip's own derates (0.95 and
  1.05) applied to its instance, as the read-back check times it.
* The functional constraints bound ``rst_n`` and ``presetn`` without the
  clock's latency, which no model can express. The models give these ports
  ordinary setup and removal arcs against ``clk`` and ``pclk``. Timed with
  the bounds kept, a model read 666 ps (``rst_n``) and 108 ps
  (``presetn``) more slack at SS than the routed strip of ``3a22111``, so the multiplexer
  must hold the reset's flight to the strip's pin within the bound by a
  constraint of its own.
* ``scan_en`` has no arcs, since it is held in both modes and its tree was
  not built for 1 GHz. ``test_mode`` is held in both modes too but keeps its
  arcs. The router's timer drops them under the mode's case analysis on the
  instance's pin, and OpenSTA times them.
* The written constraints give ``set_driving_cell`` with the slow library by
  name. A session at another corner must name that corner's library.
* The exception through the lanes' ``scan_in`` pins applies inside the strip
  and is kept out of the models, which are then tighter on ``scan_in`` than
  the functional mode asks.

Read-back checks
~~~~~~~~~~~~~~~~

``make handoff-check`` reads the views back, and ``make test-handoff-checks``
runs each check on bad inputs made from the real views. Each check fails on a
missing or unreadable input.

================================  ==================================================  ===============================================
check                             result on this build                                seen to fail on
================================  ==================================================  ===============================================
``checks/check_lef.py``, the      PASS: 549 pins for 549 port bits, sides, layers,    a pin dropped, a pin on the north edge, a pin
abstract against the RTL's ports  RU order below the lanes, ``clk`` in its channel,   on the wrong layer, two RU pins swapped, a gap
and the pin plan                  supplies on M8 and M9, ten layers blocked           in M7, the M8 supply pins dropped
``checks/check_liberty.py``, the  PASS at SS, TT and FF: 1,748 slacks of 547 ports,   a clock-to-output 20 ps later, an input
models against the routed strip   largest difference 1.48 ps (``du_data[3]``, setup   without arcs, a missing model
                                  on a fall, SS), 1.23 ps at TT, 1.17 ps at FF,
                                  against a tolerance of 3 ps
``checks/check_liberty.py``       PASS at SS, TT and FF: 932 slacks of 262 ports,     a clock-to-output 20 ps later, an input
with ``--level ulc_lane``, the    largest difference 0.68 ps (``scan_out[2]``,        without arcs, a missing view
lane's views against the routed   setup on a fall, SS), 0.63 ps at TT, 0.43 ps at FF
lane
``checks/check_sdc.tcl``, the     PASS in both modes: read in OpenSTA on ``ulc.v``    a port, a pin and a library cell that do not
written SDCs on the netlist       with no warning, 545 (functional) and 547 (shift)   exist, a helper left in, a delay without its
                                  ports with numeric delays of both bounds            least bound, a netlist whose reference
                                                                                      register is renamed
================================  ==================================================  ===============================================

The model check times both sides in the functional mode with port delays
counted from the clock pins, the budgets' reference register being absent
from a model, and without the two exceptions that no model holds (the reset
bounds that ignore latency and the exception through the lanes' ``scan_in``
pins). It compares the setup and hold slack of every port on a rise and a
fall.

What was run and what was not
-----------------------------

Run in the release run of 1.6 (``release_1_6``, one ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` of ``47d9dd2`` in a
clean checkout with an empty build folder, 28 December 17:07 to 22:46 UTC):
the sign-off command's whole runs of the lane
(``SIGNOFF PASS ulc_lane``, 27 passed) and of the strip
(``SIGNOFF PASS ulc``, 29 passed), each with the lock
compared and the figures recorded. The hand-off figures of this manual come
from ``make handoff-clocks``, ``make handoff`` and ``make handoff-check`` on
release 1.6's layout, whose routed strip and lane are those of
``release_1_6`` (the same DEF checksums): every check passed, the strip's
models within 1.48 ps and the lane's within 0.68 ps of the routed timing.
``make handoff-doc`` wrote the pin tables from that abstract.

Not run: flat timing of both levels within the multiplexer, and a DRC or LVS
of the abstract in a multiplexer's floorplan. The SRAMs have a typical
Liberty view only, carried at twice the derate, and no layout, so every SRAM
figure (timing, power, drop) is an estimate.
