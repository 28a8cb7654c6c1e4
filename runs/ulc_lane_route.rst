Lane from placement to GDS
==========================

The lane ``ulc_lane`` was taken from its placed database through the clock
tree, global and detailed routing, fill and the GDS merge, and its LEF
abstract, netlist, SPEF and timing views were written. The RTL was commit
``cbe795b``, with the clock gate in the estimator. The flow is in
``flow/lane`` (``cts.tcl``, ``route.tcl``, ``finish.tcl``, ``views.tcl``)
and its settings in ``flow/lane/settings.tcl``. From the placed database to
the GDS the stages take about three minutes, and they repeat to the same
layout.

Results
-------

Setup and hold are read at SS and FF together in the layout stages, with the
5% derates, 10% on the SRAMs and the functional constraints. The layout
stages leave scan enable free, so that the shift paths are repaired for hold
too. The last row is the sign-off tool's own extraction and timing, one
corner a session, in both modes.

===================  ========  ========  =========  ========  ===  ==========  ======
stage                WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC  area (um2)  cells
===================  ========  ========  =========  ========  ===  ==========  ======
placement            -106.2    -2,616    +14.9                     27,940      24,439
clock tree           +1.4      0         +15.0                     28,271      27,434
global route         -24.9               +0.3       0
detailed route       +14.5     0         +15.0      0         20   28,326      27,870
extracted            +41.6     0         +12.6                20   28,326      27,870
===================  ========  ========  =========  ========  ===  ==========  ======

Area is that of the cells, taps and SRAMs, and the cell count leaves out taps
and fill. The global-route row is read before the repair on the global
routes. Utilization stays at 54%. The tree has 5,197 sinks behind 358 clock
buffers, with an insertion delay of about 290 ps at SS. The clock gate of
the estimator is reached about 185 ps earlier, which ``report_clock_skew``
shows as 200 ps of skew. Hold repair added 2,537 buffers, most of them on
scan paths from one flop's output to the next one's scan input.

The worst setup path at SS ends in the ingress::

    u_ingress.look_is_dmrs$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1187.08 1145.48   41.60 (MET)

The worst hold path at FF is a scan input::

    u_estimator.squared_sum[2][21]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  172.25  184.80   12.55 (MET)

Changes
-------

The tree builder put the SRAMs on a tree of their own, so their clock pins
are taken off before the tree and hung on the register tree afterwards. A
leaf net stretched to the SRAM's clock pin made the latest SRAM clock 408 ps
at SS against about 265 ps at the registers, because the pin's 25 fF sat at
the end of up to 55 um of thin wire. Each SRAM now has a buffer of its own
beside its clock pin, driven from the net above the leaf of the register
nearest to that pin. With a ``BUFx12f`` there the SRAMs no longer appear
among the worst skew pairs.

=======================================  ====================  ============
SRAM clock                               latest SRAM (ps)      hold buffers
=======================================  ====================  ============
leaf buffer nearest to the pin           408                   1,710
leaf of the nearest register             367                   1,515
own ``BUFx4f`` beside the pin            350                   1,487
own ``BUFx12f`` beside the pin           under 334             1,382
=======================================  ====================  ============

These figures are from ``report_clock_skew`` at SS, derates included, on
the netlist before the clock gate was added.

Once the estimator had its clock gate, the nearest register of six SRAMs sat
behind it, and the SRAMs took the gated clock. The equivalence check of
sign-off found it on their clock pins::

    fail macros: 6 of 2374 macro inputs differ from the synthesised netlist: u_buffer.u_bank[9].u_sram.u_ram/clk, ...

An SRAM now joins only registers of the clock net that it had before the
tree, and the stage stops if there is none. That run was stopped there.

The first whole sign-off run, on a layout of the netlist before the clock
gate, failed ``electrical`` on 86 ports that met logic with no buffer, so the clock tree
stage now buffers every port first. The check passed afterwards.

Global routing with a flat layer adjustment of 0.25 left 10 tracks of
overflow on M6 at the SRAM column edges, where horizontal wires must cross
the columns on M6 and the SRAM pins crowd M4. The adjustments were lowered
on those layers and kept on M2, which carries the rails and is used to 6%.
With the clock gate in the netlist one gcell edge at the west pin edge of the
third column (81 um, 97 um) stayed one track over, whichever of M2, M4 and M6
was eased. The last layout routes globally without overflow.

==============================  ==============================
adjustments M2 to M6            overflow after global route
==============================  ==============================
0.25 on every layer             10 (M6), earlier netlist
0.3 0.25 0.1 0.2 0.1            0, earlier netlist
0.3 0.25 0.1 0.2 0.1            5 (M4 1, M6 4)
0.3 0.15 0.05 0.1 0             1 (M4), then 0
==============================  ==============================

Sign-off
--------

The whole sign-off run of the last layout fails, and passes 23 checks,
``slack``, ``clocks``, ``electrical``, ``equiv``, ``rtl``, ``gatesim``,
``drc`` and ``lvs`` among them. It reads a setup slack of +48.6 ps and a hold
slack of +12.0 ps, and 79.0 mW at the workload.

=================  ==================================================
check              failing item
=================  ==================================================
``mutants``        ``all``, 23 of 30 caught (76.7%, 85% needed)
``structure``      ``unread_input``, 28 inputs that the RTL never reads
``routing``        ``rules/Metal_Spacing/M4``, 12 markers
``ir``             ``drop/VDD`` 2.96%, ``drop/VSS`` 1.13% (1% allowed)
``record``         ``run``, no row for the lane in ``runs/signoff.csv``
=================  ==================================================

Open problems
-------------

The detailed router leaves 20 markers, all at fixed shapes, and the
sign-off routing check counts the 12 on M4. Each upper SRAM of a stack has
its lowest pin (``rd_out[0]``) 0.048 um above its edge, and the SRAM below
abuts it, so the pin's wire lies against the lower SRAM's M4 obstruction::

    srcs: net:_05646_ inst:u_buffer.u_bank\[0\].u_sram.u_ram
    bbox = (24.1380, 99.1200) - (24.1620, 99.1680) on Layer M4

The floorplan must leave a gap of a few M4 tracks between stacked SRAMs. The
other 8 markers are M5 pins on both edges within spacing of the M5 supply
straps, such as ``scan_in[0]`` at 184.008 um on the north edge. The pin rows
must skip the strap positions.

The static drop is 2.96% on VDD and 1.13% on VSS against the limit of 1%.
The worst points are in the top row at the east end (176.8, 267.0 um and
181.1, 267.3 um), and in the first run away from the top row the drop stayed
under 0.6%. The worst cell is the clock buffer of ``u_stats.u_odd``, whose
clock pin is at the top of its column. Under the
north pin span the M5 straps end at 267.052 um or lower and get no via to
the topmost VDD rail, which is then fed along its M1 and M2 rail from afar.
The grid must reach that rail.

Not checked
-----------

The shift mode is timed only by the sign-off tool, since the layout stages
time the functional mode with scan enable free. The fast RVT library times
XOR and XNOR through other arcs than the slow one, and the layout stages,
which load both corners, pass those arcs by at FF (STA-1122), so hold through
those cells is first seen at sign-off. The SRAMs have no layout, so they are
empty cells in the GDS and black boxes to the DRC and LVS of the sign-off
tool. Antenna rules are not checked, since the kit has none. The DRC deck ran on
108 of the 540 windows of the die. The pictures
are ``runs/ulc_lane_route.png``, ``runs/ulc_lane_route_clock.png`` (clock
nets) and ``runs/ulc_lane_route_small.png``.

Fixes
-----

The layout was rebuilt from the same netlist after the first whole sign-off
run, with two changes to the floorplan and a check in the power grid stage.

Stacked SRAMs abutted, and the wire of the lowest pin of every upper SRAM
(``rd_out[0]``, 0.048 um above its south edge) lay against the M4
obstruction of the SRAM below. Stacked SRAMs now stand 0.48 um (ten M4
tracks) apart. The gaps are taken from the south strip, which shrinks from
15.12 um to 14.16 um, while the columns still end at 267.12 um and every
SRAM's south edge stays on the M4 pitch. The gaps are narrower than the
keep-out, so they hold no rows, and ``check_placement`` stays clean. The
detailed router now leaves no marker.

The drop was worst in the top row under the north pin span. The pins were
placed every 0.192 um without regard to the M5 straps, and the power grid
stops a strap short of a pin within its spacing. Under the span the VSS
straps then ended at 266.783 um, below the VSS rail along the north edge,
and three VDD straps ended at 267.052 um without a via to the topmost VDD
rail at 267.03 um. Those rails were fed along their M1 and M2 from afar.
Every pin, on both edges, now skips the tracks whose centre lies within
0.168 um of a strap pair, and the north span was lengthened from 44 to
50 um (from 146.872 um) to make room for the skipped tracks. A clearance of
0.084 um, the spacing rule with half a pin, was tried first and still left
those three VDD straps without their via. The power grid stage now stops on
an M5 strap that crosses the top rail of its net without a via to it, as it
did on that trial::

    Error: pdn.tcl, 69 VDD straps at x = 178.692 184.092 189.492 um have no via to the top rail

The widths and pitches of the grid are unchanged. The outline, the pin
edges and the pin pitches are kept, but the SRAMs and the north pins have
moved, so the lane's LEF, netlist and timing views differ from those of the
first run.

The check of routing and drop on the new layout (``--only routing,ir``)
passes both, apart from the pending rows that it asked to remove::

    drop/VDD pass 0.594 % (at most 1), 4.16 mV at clkbuf_sram_8 (21.384, 267.03)
    drop/VSS pass 0.65571 % (at most 1), 4.59 mV at u_buffer.table_base[12][2]$_SDFFE_PP0P_ (60.615, 181.98)

The worst VDD point is still in the top row, but now at the clock buffer of
the upper SRAM in column 1, at the end of a rail segment that stops at the
SRAM keep-out. The worst VSS point is inside the lane.

==========================  ============  ============
figure                      first run     fixed
==========================  ============  ============
router markers              20            0
sign-off markers (M4)       12            0
VDD drop                    2.96%         0.59%
VSS drop                    1.13%         0.66%
setup slack, extracted      +41.6 ps      +35.9 ps
hold slack, extracted       +12.6 ps      +12.5 ps
global route overflow       0             1 (M4)
area                        28,326 um2    28,300 um2
cells                       27,870        27,934
==========================  ============  ============

The remaining track of global overflow is at the north end of the east edge
of column 6 (172.1 um, 266.2 um), where the north nets pass above the SRAM.
The detailed router clears it.

The whole sign-off run with ``--record`` was started on this layout after
the other whole run had ended, and had not finished when this record was
written. The check of routing and drop ran alone, so timing, equivalence,
gate simulation, DRC and LVS are not yet confirmed on the new layout. The
drop has about 0.34% of margin, and a denser M5 grid in the channels is the
next step if the power rises. The top has to be rebuilt from the new
abstract. The clock picture ``runs/ulc_lane_route_clock.png`` is still that of
the first layout.
