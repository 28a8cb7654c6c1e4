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
to the statistics pins. The three-high columns start at y = 15.12 um, which
leaves the south strip for the RU port and the ingress logic. The east pair
starts at y = 57.12 um, so the ingress logic has a further 33 x 42 um below
it. The south edge of every SRAM lies on the 0.048 um pitch of M4, so that
the SRAM pins sit on routing tracks.

Rows, taps and keep-outs
------------------------

Rows are cut 2.16 um beside and 1.08 um above and below every SRAM, and no
cell may be placed in that keep-out. ``TAPCELL_ASAP7_75t_L`` closes both ends
of every row segment and is repeated every 25 um. A channel is narrower than
that, so its rows need only the end caps.

Pins
----

All signal pins are on M5, 0.024 um wide and 0.192 um deep.

====================  =====  ====================================  =========
ports                 edge   x (um)                                pitch (um)
====================  =====  ====================================  =========
``ru_*``              south  from 139.294, below the east pair     0.768
every other port      north  from 152.872 to the east end          0.192
====================  =====  ====================================  =========

Within an edge the pins are placed in the dictionary order of their names.
The east end faces the hub in an unmirrored lane. Lanes 4 to 7 are mirrored
at the top, which brings their pins to their west end.

Power
-----

VDD and VSS run as rails on M1, doubled on M2, and as straps on M5 (0.12 um
every 5.4 um) and M6 (0.288 um every 5.4 um). The M6 straps are the lane's
supply pins. The SRAMs bring their supplies on M4 across their full width,
and the M5 straps that cross them take vias down to M4. Signals are routed on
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
height is the three-high column (``3 * 84.0 = 252`` um) and the south strip of
15.12 um (56 rows). The channel width ``c`` follows from the measured area at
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
