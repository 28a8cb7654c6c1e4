Strip through placement
=======================

The top ``ulc`` was taken from its RTL through synthesis, floorplan, power
grid, scan swap, global placement, scan stitching, port buffering, repair and
detailed placement, with the floorplan of the section "Strip floorplan" in
``doc/floorplan.rst`` and the functional constraints of
``constraints/ulc.sdc``. The final run took the work tree on top of commit
``3c34100``, with ``make top``. The earlier runs in the table below took the
RTL of an hour before, whose file list still lacked five modules, on a copy
of ``design.json`` with these added. The lanes were read as the early abstract and slow
timing view that ``flow/top/lane_abstract.tcl`` and ``flow/top/lane_timing.tcl``
derive from the lane's placed database. The run from the floorplan takes
about 80 seconds on 4 threads.

Results
-------

Timing is at SS with the 5% derates, 30 ps of setup and 8 ps of hold
uncertainty, ideal clocks and wires estimated from placement. The lanes are
timed by a view of the placed lane with ideal clocks.

=============================  =====================================
figure                         value
=============================  =====================================
cells after synthesis          26,010 (7,108 registers), 4,098 um2
cells after placement          34,930, 5,482 um2, taps aside
taps and end caps              26,284
die                            1,663.2 x 332.64 um (5.000)
utilization                    77.4% (lanes, cells and taps)
worst setup slack, before      -257.5 ps, TNS -22,326 ps
repair
worst setup slack              -47.1 ps
total negative slack           -579 ps, 69 endpoints
worst hold slack               +40.4 ps (ideal clocks)
scan chains                    8, of 888 flops of the top each
lockup latches                 72
=============================  =====================================

The worst endpoints are the reset and buffer reads that the spine sends to
the farthest lanes, and the copy of the register file into ``clk``::

    u_lane0/rst_n (ulc_lane)              524.30  571.43  -47.13 (VIOLATED)
    u_lane7/rst_n (ulc_lane)              521.08  561.35  -40.27 (VIOLATED)
    u_lane7/buf_prb[2] (ulc_lane)         676.50  709.43  -32.93 (VIOLATED)
    u_apb.copy[51]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  946.53  971.16  -24.63 (VIOLATED)

The floorplan check and the scan check pass. The picture is
``runs/ulc_place.png``, with the west end and the hub in
``runs/ulc_place_west.png`` and ``runs/ulc_place_hub.png``.

Changes
-------

The regions first held every register of their modules, and the lanes had no
timing view. The logic of ``ulc_egress`` then sat 800 um from the compressor,
and its FIFO count missed by up to 1 ns::

    1997  -1006.9 u_compress -> u_egress

Fencing the logic with its registers, by the module of the neighbours, made
this worse. The east region now holds only the DU port and skid registers,
and the FIFO places itself on the flight. With the lanes' view read, the
broadcast registers of ``ulc_spine`` drifted to the west end
(``u_spine.alloc_data[4]`` at x = 159 um, 1,300 um from lane 7), and the
compare of ``ulc_timing`` against the ``clk`` copy of the register file ran
out to x = 281 um and back. The spine and the ``clk`` side of ``ulc_apb``
joined the hub, and only the port registers of ``ulc_alloc`` stay at the west
end.

A full timing repair then gave its new buffers the region of their driver,
and legalization pulled three of them up to 513 um into it. Buffers now leave
the regions before each legalization. Narrowing the end regions from 40 um to
10.8 um brought the port registers next to their pins.

=============================================  ========  ========  ==============
run                                            WNS (ps)  TNS (ps)  ends failing
                                                                   before repair
=============================================  ========  ========  ==============
module regions, egress whole, repair of 7      -598      -68,893   513
cells
spine and ``clk`` copy at the hub, port        -307      -14,096   188
registers only at the ends
full repair, buffers kept in regions           -1,274    -5,151    188
full repair, buffers released                  -64.9     -750      188
end regions 10.8 um wide                       -67.6     -480      127
the same on the final RTL                      -47.1     -579      235
=============================================  ========  ========  ==============

Not checked
-----------

No clock tree is built, so hold and the lanes' insertion delay are not known,
and nothing is routed, so there is no overflow or DRC count. The lane views
are early ones from the placed lane with ideal clocks, not the lane's own
views, and the remaining misses at lanes 0 and 7 depend on them. The top was
not run through sign-off's early check, the equivalence check or the shift
mode. Repair swapped 7,320 cells to another threshold voltage, flops
included, which costs leakage.
