Lane floorplan
==============

The lane ``ulc_lane`` is a hardened block of 196.872 x 267.3 um. Its sixteen
``sram_256x128`` and two ``sram_256x64`` stand in six columns, placed as three
back-to-back pairs. Every SRAM has its signal pins on one long edge, and each
pair turns both pin edges outwards, so that every pin edge faces one of four
logic channels. The lane's logic is placed in these channels and in a strip
along the south edge. The flow scripts are in ``flow/lane`` and their numbers
in ``flow/lane/settings.tcl``.

Columns
-------

Columns are counted from the west. The west column of a pair is placed
unmirrored (``R0``), with its pins on its west edge, and the east column is
mirrored about its vertical axis (``MY``), with its pins on its east edge.
Every column ends at y = 267.12 um, 0.18 um below the north edge.

======  ==========  ======  ====================================================
column  x (um)      orient  contents, south to north
======  ==========  ======  ====================================================
1       24.138      R0      three ``sram_256x128``
2       40.858      MY      three ``sram_256x128``
3       81.716      R0      three ``sram_256x128``
4       98.436      MY      three ``sram_256x128``
5       139.294     R0      two ``sram_256x128``, ``sram_256x64`` (even PRBs)
6       156.014     MY      two ``sram_256x128``, ``sram_256x64`` (odd PRBs)
======  ==========  ======  ====================================================

The ``sram_256x128`` are placed in the order of their bank index, column by
column and south to north. The two ``sram_256x64`` close the east pair, next
to the statistics pins. Stacked SRAMs stand 0.48 um (ten M4 tracks) apart.
The lowest pin of an SRAM (``rd_out[0]``) lies 0.048 um above its south edge,
and without the gap its wire would lie against the M4 obstruction of the
SRAM below. The three-high columns start at y = 14.16 um, which leaves the
south strip for the RU port and the ingress logic. The east pair starts at
y = 56.16 um, so the ingress logic has a further 33 x 42 um below it. The
south edge of every SRAM lies on the 0.048 um pitch of M4, so that the SRAM
pins sit on routing tracks. The gaps are narrower than the keep-out, so they
hold no rows.

Rows, taps and keep-outs
------------------------

Rows are cut 2.16 um beside and 1.08 um above and below every SRAM, and no
cell may be placed in that keep-out. ``TAPCELL_ASAP7_75t_R``, the top's tap
cell, closes both ends of every row segment and is repeated every 25 um. A
channel is narrower than that, so its rows need only the end caps. The LVT
tap (``TAPCELL_ASAP7_75t_L``), whose layout differs only by the LVT layer, is
not used: with it the strip's sign-off counted about 1,097 of each lane's
wells as reaching no tap (Strip wells and the mirrored lanes, Tap master).

Pins
----

All signal pins are on M5, 0.024 um wide and 0.192 um deep.

====================  =====  ====================================  =========
ports                 edge   x (um)                                pitch (um)
====================  =====  ====================================  =========
``ru_*``              south  from 139.294, below the east pair     0.768
every other port      north  from 146.872 to the east end          0.192
====================  =====  ====================================  =========

Within an edge the pins are placed in the dictionary order of their names,
on M5 tracks. A pin whose centre would fall within 0.168 um of an M5 supply
strap moves east past the strap pair, and the next pins follow at the pitch.
A pin closer than that makes the power grid stop the strap below the topmost
rail without a via, and the top row is then fed along its thin rail alone.
The north span is 50 um long to make room for these skips.
The east end faces the hub in an unmirrored lane. Lanes 4 to 7 are mirrored
at the top, which brings their pins to their west end.

Power
-----

VDD and VSS run as rails on M1, doubled on M2, and as straps on M5 (0.12 um
every 5.4 um) and M6 (0.288 um every 5.4 um). The M6 straps are the lane's
supply pins. The SRAMs bring their supplies on M4 across their full width,
and the M5 straps that cross them take vias down to M4. Every M5 strap that
crosses the topmost rail of its net takes a via to it, and the power grid
stage stops otherwise. Signals are routed on
M2 to M6 and clocks on M4 to M6, so that nothing in the lane uses M7 and the
top can route M7 over it.

Scan
----

Every flop of the lane is replaced by its scan flop after the floorplan
(``DFFHQNx1_ASAP7_75t_L`` by ``SDFHx1_ASAP7_75t_L``, and likewise for the
other drives). After global placement the scan flops are ordered along a
serpentine of 11 um wide vertical strips and cut into eight chains of equal
length, from ``scan_in[k]`` to ``scan_out[k]``. The scan flop has only an
inverted output, so the value inverts at every stage of a chain. A chain
never ends on the first stage of a synchronizer. The order of every chain is
written to ``build/ulc_lane/scan_chains.txt``.

Outline
-------

The width is four channels and three pairs, ``4 * c + 6 * 16.72`` um. The
height is the three-high column with its two gaps (``3 * 84.0 + 2 * 0.48 =
252.96`` um), the south strip of 14.16 um and 0.18 um above the columns. The channel width ``c`` follows from the measured area at
the utilization target of 54% (cells, taps and macros over the core).

After scan insertion and the repair of placement the lane holds 23,876 um2
of SRAMs, 225 um2 of taps and about 4,180 um2 of cells, 28,280 um2 in all. At
54% this needs 52,370 um2, which the height of 267.3 um turns into a width of
195.9 um and a channel of ``(195.9 - 100.3) / 4 = 23.9`` um. The channel is
set to 24.138 um (447 sites), which gives a die of 196.872 um and 54.0% after
placement. The clock tree and hold repair will add to this.

At the top, eight lanes of this width and seven channels of 10.8 um make a
strip of 1,650.6 um, and the 5:1 outline then gives a height of 330.1 um. Less
the lane and the 5.4 um band, this leaves 57.4 um for the spine.

Port budgets
------------

The lane is closed alone, so its ports carry budgets derived from the top.
They rest on estimates of the top's wires and of the hub's place, and are to
be replaced by the flight times measured on the placed top.

The north ports talk to the hub with one cycle of flight each way and a
register at both ends. For the farthest lane the Bobbinet-ULC specification
(Sizes and margins, Spine) estimates 610 um of wire at about 490 ps at SS. The hub's register adds about 55 ps of
clock to output (``DFFHQNx1_ASAP7_75t_L`` at SS), so an input reaches the
lane's pin about 545 ps after the clock. On the way out, the flight and the
hub's setup of about 23 ps take about 513 ps. Both directions are given
550 ps, which leaves the lane 420 ps for its own side of the path after the
uncertainty of 30 ps. A placed test of 550 um of M4 wire with
``BUFx6f_ASAP7_75t_L`` every 78 um took 330 ps at SS, so the flight estimate
holds some margin.

The RU port's budget at the top is 400 ps. Between the top's pin and the
lane's south pin sits one buffer of the 5.4 um band, about 28 ps for a
``BUFx4_ASAP7_75t_L`` at SS with its wire. The lane's RU port therefore gets
430 ps.

=========================  ======  ======  ======
ports                      edge    input   output
=========================  ======  ======  ======
``ru_*``                   south   430 ps  430 ps
every other port           north   550 ps  550 ps
every port in scan shift   both    4.0 ns  4.0 ns
=========================  ======  ======  ======

The least delay of every port is 0 ps.

Strip floorplan
===============

The strip ``ulc`` is a 5:1 rectangle of 1,663.2 x 332.64 um. The eight lanes
stand in one row along the south edge, 5.4 um above it, with lane 0 at the
west. The spine runs along the north edge over the full width and holds the
top's own logic. The band below the lanes holds the buffers of the RU ports.
The flow scripts are in ``flow/top`` and their numbers in
``flow/top/settings.tcl``. The lane is read from its abstract, so the outline
follows the lane's size whenever that changes.

Outline
-------

With a lane of ``w`` by ``h``, the strip needs a width of
``8 * w + 7 * 10.8 + 2 * 5.4`` um (lanes, channels and end margins) and a
height of ``5.4 + h + 45`` um (band, lane and spine). The narrower side is
then widened to 5:1, and the height is rounded up to a whole number of row
pairs (0.54 um), so that both edges fall on the row and site grids.

For the lane of 196.872 x 267.3 um this gives 1,661.376 um and 317.7 um. The
width binds, so the height becomes 332.275 um, rounded to 332.64 um, and the
width 1,663.2 um. The spine is then 59.94 um high. The core stands 0.54 um
inside the die on the west and east and 0.27 um on the south and north, so
that rails and via stacks of the grid stay inside the die and clear of the
pins.

Lanes
-----

Each lane is placed at least 10.8 um east of the one before it and then moved
east by the least amount that puts every lane pin on an M5 track of the top.
Lanes 4 to 7 are mirrored about their vertical axis, so that their north pins
sit at their west end, next to the hub. The channels come out at 10.824 um.

======  ===========  ======
lane    x (um)       orient
======  ===========  ======
0       6.336        R0
1       214.032      R0
2       421.728      R0
3       629.424      R0
4       837.120      MY
5       1,044.816    MY
6       1,252.512    MY
7       1,460.208    MY
======  ===========  ======

Every lane is fixed at y = 5.4 um and carries a hard placement blockage over
its outline. Rows are cut 0.54 um around each lane, which leaves rows in the
spine, the band (17 rows), the channels and the two end margins.
``TAPCELL_ASAP7_75t_R`` closes every row segment and is repeated every 25 um.

Signals are routed on M2 to M7 and clocks on M4 to M7. M1 carries only cell
pins and rails. The lane's abstract blocks M1 to M6 over its outline, so only
M7 crosses a lane.

Pins
----

===========================================================  =====  =====  ===========================================
ports                                                        edge   layer  place
===========================================================  =====  =====  ===========================================
``ru_*``                                                     south  M5     right below the lane's own pin
``clk``                                                      south  M5     centre of the channel between lanes 3 and 4
``alloc_*``, ``strobe_*``, ``apb_*``                         west   M4     within the spine's height
``pclk``, ``presetn``, ``rst_n``, ``scan_*``, ``test_mode``  west   M4     within the spine's height
``du_*``                                                     east   M4     within the spine's height
===========================================================  =====  =====  ===========================================

A port of lane ``k`` takes the lane pin's bit ``b`` as bit ``k * width + b``
of the top's bus (``ru_data[32k+b]``, ``ru_tag[8k+b]``, ``ru_valid[k]``,
``ru_ready[k]``). No pin is on the north edge. Every port that switches gets a
buffer, and those of the RU ports are placed in the band.

Power grid
----------

=====  =====  =========  =========  ==================================
layer  dir    width      pitch      where
=====  =====  =========  =========  ==================================
M1     H      0.018 um   rows       rails of every row
M2     H      0.018 um   rows       over the M1 rails
M5     V      0.12 um    5.4 um     spine, band, channels and margins
M6     H      0.288 um   5.4 um     spine, band, channels and margins
M7     V      0.544 um   2.7 um     whole strip
M8     H      1.7 um     5.4 um     whole strip
M9     V      2.0 um     12.5 um    whole strip, supply pins
=====  =====  =========  =========  ==================================

Each pitch holds one VDD and one VSS strap. The M7 straps cross every M6 supply pin of every
lane and take vias down to it. The V6 cuts stand at a pitch of 0.078 um,
since the default arrays break the 45 nm cut spacing, and the V8 cuts at
0.114 um. M8 and M9 carry 8.4e-3 and 8.9e-3 kohm per um, the extraction
rules' values, in the database, because the kit's LEF gives them none. A
bump grid of 50 um lands on every fourth M9 strap of each net.

The straps follow from the lanes' current. A lane takes 79.4 mW on the
workload, 113 mA from each rail at 0.7 V, over 52,625 um2, and the top's own
logic adds about 19 mW. The top's share of the drop is 2.0%, or 14 mV. The
sign-off analysis feeds each rail at one M9 square per bump, about 5.4 mA
over a lane, and takes each lane's current at its M6 pin shapes: the 0.032
um stub at the lane's own west end and the middle of each strap, 0.6 to
1.3 mA at each point in the current map. The drop then has two parts.

* Along a lane pin from such a point to the nearest M7 strap of its net.
  The pin is 0.288 um of M6 at 0.38 ohm a square, 1.32 ohm/um, so such a
  point costs 0.8 to 1.7 mV for every micron. On VSS at lane 0's west end,
  0.6 mA ran 7.7 um along each pin to the first VSS strap, 6.1 mV. With M7 pairs every 10.8 um a point could
  lie 10 um from the nearest strap of its net, since the lanes stand 207.696
  um apart, which is no multiple of the M7 pitch. The worst points of the
  first grid were exactly such ends, at lane 4's east end on VDD (2.18%) and
  lane 0's west end on VSS (2.57%). With pairs every 2.7 um no point is more
  than 2.7 um from a strap of its net, at most 4.6 mV.
* Spreading from each bump through the M8 and M9 mesh. M8, M9 and M7 have
  0.401 ohm a square. A mesh of straps of width ``w`` at pitch ``p`` for each
  net acts as a sheet of ``0.401 * p / w``, 2.7 ohm for the first grid's M8
  and 3.1 ohm for its M9. A point source of 5.4 mA in a cell of 50 x 50 um
  drops about ``I / (2 pi) * R * (ln(28 / 0.8) - 0.5)``, 7.7 mV (1.1%). Twice as
  many M8 straps at 1.7 um, the widest that the 1.0 um spacing of wide
  straps allows at 5.4 um, and M9 at 2.0 um, its largest width, bring the
  sheets to 1.27 and 2.5 ohm and the spreading drop to about 4.3 mV (0.6%).
  The M9 pitch stays at 12.5 um, on which the bump grid lands.

M7 over the lanes carries little signal wiring, since the RU ports reach the
lanes from the south band and the lanes' other pins face the spine, so the
denser M7 costs the top's routing little: global routing on the new grid left
4 gcell edges over capacity by 4 tracks, against 17 on the layout of
``9906f7c``.

Placement regions
-----------------

Regions in the spine hold the registers only, chosen by instance name and
clock. The logic between them is placed freely, because synthesis keeps
module names on registers alone.

======  ===================================  ===============================================
region  place                                registers
======  ===================================  ===============================================
hub     centred on the channel of lanes      ``ulc_select``, ``ulc_sched``, ``ulc_combine``,
        3 and 4                              ``ulc_compress``, ``ulc_timing``, ``ulc_spine``,
                                             the ``clk`` side of ``ulc_apb``
west    from the west edge of the core       the ``pclk`` side of ``ulc_apb``, the port
                                             registers of ``ulc_alloc``
east    to the east edge of the core         the port and skid registers of ``ulc_egress``
======  ===================================  ===============================================

A region is as wide as its registers need at a density of 0.45 over the
spine's height, and at least 10.8 um. The spine's registers drive every lane
and therefore sit at the hub, from where lanes 0 and 7 lie about 650 um away.
The FIFO of ``ulc_egress`` and the pipeline of ``ulc_alloc`` stay outside the
regions, so that they spread over the flight between the hub and their port
registers. Buffers added by repair are taken out of the regions before each
legalization, since they would otherwise be pulled back into their driver's
region.

Scan
----

Every flop of the top is replaced by its scan flop after the floorplan, as in
the lane. The RTL chains the lanes from ``scan_in[k]`` through lanes 0 to 7,
with a lockup latch (``scan_lockup``, the kit's ``DLLx1_ASAP7_75t_R``) between
each lane and the next, 56 in all. After global placement each chain ``k`` is
extended from lane 7's ``scan_out[k]`` through every eighth flop of the top,
ordered from east to west with the ``clk`` flops before the ``pclk`` flops,
and then through the chain's westmost ``clk`` flop to ``scan_out[k]``.
Placement adds a lockup latch on the launching clock after lane 7, one from
``clk`` to ``pclk`` and one from ``pclk`` back to ``clk``, 24 in all. Every
chain thus ends on a ``clk`` flop, since the ``scan_out`` budgets count from
``clk``'s arrival: a chain that ended on a ``pclk`` flop was timed against
``clk`` for setup only, which the sign-off command's ``constrained`` check
fails (``port_hold``). A chain never ends on the first stage of a
synchronizer.

In shift mode every path between ``clk`` and ``pclk`` is timed in both
directions, with the tester's 500 ps of skew between the two clock pins added
to the clock uncertainty. The chains cross through the lockup latches, which
release their data half a shift cycle after the launching edge. The only
paths left without a hold check are those of the register copy that end at
the functional D pins of ``u_apb.copy`` and of the request synchronizer's
first stage. With scan enable at 1 the scan flop's next state is its scan
input alone (the cell's Liberty function ``(!D * !SE) + (!D * !SI) + (SE *
!SI)`` for the inverted state reduces to ``!SI``), so shift never captures D.
These paths miss hold by up to 282 ps at FF, because ``clk`` reaches
``u_apb.copy`` about 490 ps after ``pclk`` reaches ``u_apb.held``.

Checks
------

``flow/top/check_floorplan.tcl`` reads the grid's database and fails on any
of the following:

* a die aspect outside 4.99 to 5.01
* a lane missing, unfixed, in the wrong orientation, off the manufacturing
  grid, off y = 5.4 um or closer than 10.8 um to its neighbour
* a lane pin off the top's tracks
* a port on the wrong edge, ``clk`` outside its channel, or an RU port that
  is not right below its lane pin
* a port within the spacing of a grid shape on its layer
* an M6 supply pin of a lane with no via to the grid
* M8 or M9 without resistance

``flow/top/check_scan.tcl`` traces each chain through buffers on the placed
database and fails on a chain that branches or stops, passes the lanes out of
order, lacks a lockup latch at a change of clock tree or ends on a
synchronizer's first stage, and on a scan flop of the top that is on no chain
or whose ``SE`` does not reach ``scan_en``.
