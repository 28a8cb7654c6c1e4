Strip wells and the mirrored lanes
==================================

The sign-off command's ``lvs`` check fails the strip's ``wells`` item, which
stood open in ``signoff/pending`` with a reason that started with ``tool:``
(the mirrored lanes) and now stands open without it. This record holds the
runs made to test that reason and to find the cause. Every strip below was
built with the flow of commit ``ce9e85b`` from the same lane (GDS, abstract
and timing views) and the same top netlist. Each diagnostic strip was built
in a build folder of its own from the floorplan stage on, and the check was
run alone on each (``signoff run signoff/ulc.toml --only lvs``) with the
build folder pointing at that strip.

The flagged places
------------------

On the current strip the check reports::

  OPEN  lvs          6 of 7 items passed, 1160 s
          fail wells: 8768 n-wells reach no tap (fill every row): 1471.212,139.05 um,
          1322.16,139.05 um, 1263.516,139.05 um, 1114.464,139.05 um, 1529.856,139.05 um
          and 8763 more

An earlier run on the layout of ``3369455`` gave the same count and the same
five places. The command prints five places and writes no list of the rest:
its output folder holds ``report.json``, the exported layout and the routing
shapes, and ``report.json`` carries the same five places. The count by lane
and row can therefore be given for the printed places only.

==========  ====  =========================  ================  ==========================
x (um)      lane  x in the lane's own frame  y (um)            row boundary (lane, strip)
==========  ====  =========================  ================  ==========================
1,114.464   5     127.224                    139.05            495, 514
1,263.516   6     185.868                    139.05            495, 514
1,322.160   6     127.224                    139.05            495, 514
1,471.212   7     185.868                    139.05            495, 514
1,529.856   7     127.224                    139.05            495, 514
==========  ====  =========================  ================  ==========================

Each place is the centre of a well one row high (0.27 um) across the
boundary between rows 494 and 495 of the lane, the lane's middle. The two
wells span 117.342 to 137.106 um and 174.906 to 196.83 um of the lane's own
frame. Both carry ``TAPCELL_ASAP7_75t_L`` cells at their ends in the lane's
GDS, as at the same places of ``u_lane0``. By lane the printed places are
lane 5 (one), lane 6 (two) and lane 7 (two), and none lies in lanes 0 to 4.

Diagnostic strips
-----------------

``MIRRORED_LANES`` sets the mirrored lanes. An empty value takes the default
(lanes 4 to 7), so the unmirrored strip was built with a single blank. The
floorplan check passed on both diagnostic strips, with the lanes at the
x positions of the current strip.

A first guess was that lane 4 passes because it is the only mirrored lane
whose cells lie on the top's site grid (its mirrored origin is a whole number
of 0.054 um sites from the rows' origin, while lanes 5 to 7 are off by 12, 24
and 36 nm). A trial floorplan added the lane's row sites to the residues
that each lane's shift must meet, which moved the lanes east by 0.144 to
0.720 um and put every lane's cells on the top's sites. That strip failed
with 8,792 wells, and its printed places then included lane 4 (848.556 and
907.2 um, the same two wells of the lane's own frame). The printed five are
therefore a sample, and lane 4 missing from them does not mean that it
passes. The trial change was taken out of the flow again.

==================  ==============  ==============================  ==========  ====================  ==============
strip               mirrored lanes  lvs verdict                     wells item  printed in lanes      own well check
==================  ==============  ==============================  ==========  ====================  ==============
current             4 to 7          OPEN, 6 of 7 items passed       8,768       5, 6, 7               19,223, pass
lanes on the sites  4 to 7          OPEN, 6 of 7 items passed       8,792       4, 5, 6, 7            19,223, pass
unmirrored          none            OPEN, 6 of 7 items passed       8,792       4, 5, 7               19,223, pass
lane 4 alone        4               OPEN, 6 of 7 items passed       8,776       4, 5, 7               19,223, pass
==================  ==============  ==============================  ==========  ====================  ==============

The own check is ``check_wells.py`` (Own checks, Wells) on each strip's GDS.

Conclusion
----------

The unmirrored strip fails the same way::

  OPEN  lvs          6 of 7 items passed, 979 s
          fail wells: 8792 n-wells reach no tap (fill every row): 1172.04,139.05 um,
          1022.988,139.05 um, 964.344,139.05 um, 1587.432,139.05 um, 1230.684,139.05 um
          and 8787 more

Its printed places are the same two wells of the lane's own frame (127.224
and 185.868 um, lane row boundary 495), now in the unmirrored lanes 4, 5
and 7. Mirroring is therefore not what the check reacts to, and the reason
of the pending row, which rested on the mirrored lanes, does not hold. The
count moves by 24 between strips whose lanes are the same cell at the same
places (8,768 on the current strip, 8,792 on the unmirrored one), so it also
depends on the top's own placement. The own check finds every well tapped on
all four strips. No cause was found in the layout in the time of this work,
and the flow is unchanged. The row stays open, as an open item without the
``tool:`` start, until the cause is found and mended in the flow.

Later runs
----------

The release run of ``c25938c`` gave 8,776, with the same five printed
places. Two more runs followed.

**The command's version 1.6d.** The check was run alone again
(``--only lvs``) on the layout of the release run after the command was
updated to version 1.6d. It counts 8,776, with the same five places.

**The rows' parity.** Each lane's rows start with an ``N`` row at the lane's
own origin, 5.4 um above the die's. The top's rows start at 0.27 um with an
``N`` row, so at 5.4 um the top's row is ``FS``: at any height the lanes'
rows have the opposite orientation to the top's, and the lanes' n-wells lie
where the top's row grid has p-wells. A check that builds wells from the
top's rows would misplace them. A diagnostic strip with the lanes 0.27 um
higher (``lane_bottom`` 5.67 um, the die unchanged, since the die's height
follows from the aspect ratio) puts every lane row on a top row of the same
orientation. It was built from the floorplan stage in a build folder of its
own, from the same lane; the flow's finish read +14.4 ps setup and +13.1 ps
hold. The check, run alone, counts 8,768 on it, with the places in the same
two wells of the lane's frame (now at 139.32 um) in lanes 4, 5 and 6. The
parity is therefore not the cause, and the flow keeps the lanes at 5.4 um.

**The wells by lane.** The lane has 1,830 n-wells: its logic stands in four
columns (0 to 21.978, 59.778 to 79.542, 117.342 to 137.106 and 174.906 to
196.83 um of its frame) between three columns of SRAMs, and each row pair
gives a well in each column that it crosses (393 row pairs cross all four,
78 three, 24 the whole width). Eight lanes hold 14,640 wells and the top
4,583. Every count the command gave (8,768, 8,776, 8,792) is a multiple of
eight, about 1,096 a lane, though lanes stand at different distances from
the top's cells: the count follows the lane, and moves by a few wells a
lane with the lanes' positions and orientations. The two wells that it
prints span one column each, with taps at both ends.

**Tap diffusion.** The own check was extended to require, besides a tap
cell's outline, an n+ tap diffusion (active under n-select) inside every
well. On the strip of the release layout every one of the 19,223 wells
holds one (88,132 such diffusions, one for each tap of both levels), as in
the lane alone (1,830 wells).

==================  ==============  ==============================  ==========  ====================
strip               mirrored lanes  lvs verdict                     wells item  printed in lanes
==================  ==============  ==============================  ==========  ====================
release, 1.6d       4 to 7          OPEN, 6 of 7 items passed       8,776       5, 6, 7
rows' parity        4 to 7          OPEN, 6 of 7 items passed       8,768       4, 5, 6
==================  ==============  ==============================  ==========  ====================

The cause is still not found. Five layouts have now been run (the current
strip, the lanes on the sites, no lane mirrored, lane 4 alone and the
rows' parity), and three of them were attempts at a cause (mirroring, the
site grid, the parity). The item stays open with the best figure, 8,768.

Not checked
-----------

* The command's full list of wells, which it does not write, so that the
  8,768 wells could not be counted by lane or by row.
* The unmirrored strip's run was ended twice by the kernel's out-of-memory
  killer while it traced the wells (20.6 GB and 11.9 GB resident, with other
  sign-off runs beside it) and finished on the third try. On the strip with
  lane 4 alone mirrored the printed places lie in lane 4 (mirrored) and in
  lanes 5 and 7 (unmirrored).
* Where in the layout the cause lies. The candidates not yet read are the
  lane's row ends at its middle row boundary, the top's rows next to the
  lanes and the strip's GDS merge.
* The command's own script, which was not read.
* Timing of the diagnostic strips, which are not for sign-off.

Tap master
----------

Three experiments followed, on the layout of commit ``97464fe`` (the
release layout re-routed with the lane's views from the shared extraction)
and on the released strip. Each ran the check alone (``--only lvs``) in a
build folder of its own.

**Hierarchy.** The released strip's GDS was rewritten with the eight lane
instances flattened one level into the top cell (the standard cells stay
instances and every shape stays in place). The check does not judge it: it
first holds the GDS to the database and stops there::

  FAIL  lvs          1 of 3 items passed, 588 s
          fail gds/cells: 6071648 cells differ between the GDS and the database: u_lane0 (ulc_lane)
          is not at its place in the GDS, ...
          error run: the connections were not traced, since the cells differ

A one-lane strip written the same way from the GDS alone (one lane
instance and the top's straps and vias above M6) would stop at the same
item; its run was ended before a result. Neither hierarchy experiment
therefore gave a count, and a flat strip would need a flat database.

**Partition.** For each of the lane's 1,830 wells a diagnostic script
listed its column, width, taps (at the ends or inside), the orientation of
its taps' rows, whether it meets the lane's outline or an SRAM keep-out,
the threshold flavours of its cells and whether its cells hold transistors.
Every well is a plain rectangle one row pair high, every tap's n+ diffusion
lies inside its well and every well has taps at both ends, so none of these
splits the wells. One property comes close to the count:

===================================  ======  =====  ====================
property of the well                 yes     no     both printed wells
===================================  ======  =====  ====================
holds a logic cell (a transistor)    1,100   730    yes
holds RVT cells                      978     852    yes
holds SLVT cells                     715     1,115  no
taps inside the row                  102     1,728  no
meets the lane's west edge           495     1,335  no
===================================  ======  =====  ====================

About 1,097 wells a lane were counted, three fewer than hold a transistor,
and no property was found that picks out those three. The split suggests
that at the strip the command took none of a lane's taps as a tap and
counted only the wells in which a transistor stands.

**Tap master.** The lane's taps were ``TAPCELL_ASAP7_75t_L`` and the top's
``TAPCELL_ASAP7_75t_R``, whose layouts differ only by the LVT layer (98/0).
Swapping the masters in the GDS alone stopped at the same item as above
(``ulc_lane is not drawn as in its library``). A lane was then built by the
flow with ``tap_cell`` set to ``TAPCELL_ASAP7_75t_R`` and nothing else
changed. Its fill stage then chose RVT fillers beside the taps (617,186
``FILLER_ASAP7_75t_R`` against 120,453 before), and its cells, wires,
extraction and timing views are those of the LVT-tap lane (views byte for
byte, finish at +39.9 ps setup and +11.9 ps hold in both). The lane's own
drc and lvs passed on it. A strip built from it, with the same top, passes
the well item::

  FAIL  lvs          7 of 8 items passed, 1010 s
          fail pending/wells: nothing fails under the pending row ulc:lvs:wells: remove the row

The eighth item fails only because the item's pending row was still in
place; the row went in the same change as the flow's.

==============================  ===============  ==========  ===========
strip                           lane's tap       wells item  lvs
==============================  ===============  ==========  ===========
release 1.0 (``b8b48fb``)       ``_L``           8,776       OPEN
layout of ``97464fe``           ``_L``           8,776       FAIL
the same with the top's tap     ``_R``           pass        pending row
==============================  ===============  ==========  ===========

On the layout of ``97464fe`` with the LVT taps the check counts 8,776, with
the same five printed places as on the released strip::

  FAIL  lvs          6 of 7 items passed, 1057 s
          fail wells: 8776 n-wells reach no tap (fill every row): 1471.212,139.05 um,
          1322.16,139.05 um, 1263.516,139.05 um, 1114.464,139.05 um, 1529.856,139.05 um
          and 8771 more

(The run failed rather than stood open because the item's pending row had
already gone.) The two strips of the last two rows differ only in the
lane's tap and filler masters. The tap master decided it. The cause lies in the project's cell choice,
and the flow now builds the lane with the top's tap cell (``flow/lane``,
``tap_cell``). The lane's own run accepted the LVT tap, so the command
reads the same tap differently at the two levels. ``check_wells.py``
passes both strips.

Release run
-----------

In the release run of 1.1 (one ``make signoff`` of ``39d8b54`` from a
clean checkout with an empty build folder, 26 December) the strip's
``lvs`` passed all its items, the wells among them, and the strip ended
``SIGNOFF PASS ulc``::

  PASS  lvs          7 of 7 items passed, 3479 s

The project's well check counted 1,830 wells in the lane and 19,223 in the
strip, each reaching a tap (``runs/signoff/release_1_1.txt``,
``runs/signoff/own_checks_1_1_release.txt``).
