Own checks
==========

Bobbinet-ULC is signed off by the ``signoff`` command at both levels. It does
not trace scan chains, start a simulation from X, count threshold voltage
flavours, hold the outline to the plan's figures or time the strip flat
across the lane boundary. The checks below cover these. Their scripts are in
``tests/cases`` and write only below ``build/checks``. Each one fails when an
input is missing or cannot be read, and each has a test beside it that feeds
it a bad input and expects it to fail on that fault alone.

=======================  =============================  ===========================================  ======================================
target                   script                         reads                                        seen to fail on
=======================  =============================  ===========================================  ======================================
scan shift, lane         ``scan_flush.py lane``         lane netlist, ``scan_chains.txt``            a flop left out of chain 3
scan shift, strip        ``scan_flush.py strip``        lane and top netlists, ``scan_chains.txt``   chains 5 and 6 crossed at lane 3
no X after reset         ``xcheck.py``                  RTL of ``design.json``, SRAM and ICG models  the DU word register without reset
SLVT share               ``vt_share.py``                lane and top netlists                        the lane's LVT cells turned SLVT
lane utilization         ``check_outline.tcl``          lane ``place.def``                           statistics SRAMs read as buffer SRAMs
channels, RU pin order   ``check_outline.tcl``          top ``place.def``, lane LEF                  lane 7 moved 2 um east, two RU pins swapped
flat timing              ``flat_timing.py``             netlists and SPEF of both levels             a missing SPEF, the top's SPEF as a lane's
=======================  =============================  ===========================================  ======================================

The tests are ``test_scan_flush.py``, ``test_xcheck.py``, ``test_vt_share.py``,
``test_check_outline.py`` and ``test_flat_timing.py``. The commands of the
simulator (``SIMULATE``) and the router (``ROUTER``) come from the
environment, which the make targets of ``tools/`` set.

Scan shift
----------

The bench ``scan_flush_tb.sv`` holds ``scan_en`` and ``test_mode`` at 1 and
clocks ``clk`` (and, at the strip, ``pclk`` from the same source) at 10 ns.
Every chain is first flushed with zeros for the longest chain plus 64
cycles, which fills it from X and gives the polarity at ``scan_out``. A
random pattern of the chain's length plus 64 bits then follows on every
``scan_in[k]``. The chain passes when every bit seen at ``scan_out[k]`` from
the chain's length on equals the bit sent that many cycles before, with the
polarity applied, and none is X.

The expected lengths are not learnt from the simulation.

=========  =================================================================================
level      expected length of chain ``k``
=========  =================================================================================
lane       the count given in ``build/ulc_lane/scan_chains.txt``
strip      eight times the lane's chain ``k``, plus the top's scan flops ``k``, ``k + 8``, ...
=========  =================================================================================

Lockup latches add no cycle. The chain order file is written at placement,
so the check first compares its flops with the scan flops of the netlist and
fails if they differ. A lane netlist from a later stage of another run is
caught there.

The netlists run with the kit's Verilog models (read where they lie, timing
off) and the project's SRAM models. The kit ships RVT models only, so the
check simulates a copy of each netlist in ``build/checks`` with every cell
renamed to its RVT twin. The top writes no netlist before routing, so
``write_top_netlist.tcl`` writes ``build/checks/ulc_place.v`` from the top's
placed database in a session of its own.

Four states after reset
-----------------------

``xcheck_tb.sv`` instantiates ``ulc`` as RTL with ``rtl/sim`` models. The
SRAM models leave unwritten words X. The bench first requires some output to
be X before the first clock edge, since a simulation that starts from zeros
would make the check vacuous. ``rst_n`` is then held for 16 ``clk`` cycles
and ``presetn`` for 4 ``pclk`` cycles. From three ``pclk`` cycles after both
are released, every output is sampled on each falling edge of its own clock
until the end of the run, and any X fails.

The run continues with APB traffic and one allocation:

=====================  ====================================================  ==================
step                   stimulus                                              expected
=====================  ====================================================  ==================
ID                     read ``0x000``                                        ``0x554C4301``
unmapped address       read ``0x100``                                        ``apb_pslverr``
configuration          ``LANE_ENABLE`` = ``0xFF``, ``CONTROL.run`` = 1
allocation             one word when ``alloc_ready`` rises, both strobes     within 4,000 cycles
RU traffic             48 cycles of REs with tag 0 on every ready lane
status                 read ``LANE_STATUS0``                                 no ``apb_pslverr``
=====================  ====================================================  ==================

Data outputs are held to the same rule as control outputs, so a data
register without reset fails the check even while its valid is low.

Threshold voltage share
-----------------------

``vt_share.py`` counts the kit's cells of each level by their suffix
(``_L``, ``_R``, ``_SL``). Taps, fillers and decaps are left out, and so are
the SRAMs and the lanes. The strip counts eight lanes and the top. SLVT cells
must be at most 35% of the cells at each level and across the strip. A cell
that is neither a kit cell nor a known macro fails the check.

Outline
-------

The flows' own floorplan checks already hold most of the outline. This table
gives which check covers each target.

=============================================  ============================================
target                                         check
=============================================  ============================================
lane utilization at most 60%                   ``tests/cases/check_floorplan.tcl``
lane utilization 54% at placement              ``tests/cases/check_outline.tcl``, lane
lane pin edges, RU south, others north         ``tests/cases/check_floorplan.tcl``
die aspect 4.99 to 5.01                        ``flow/top/check_floorplan.tcl``, sign-off
channels at least 10.8 um, lanes in order      ``flow/top/check_floorplan.tcl``
channels at most 12 um                         ``tests/cases/check_outline.tcl``, top
RU, DU, APB, strobe and allocation edges       ``flow/top/check_floorplan.tcl``
no port on the north edge                      ``flow/top/check_floorplan.tcl``
RU port right below the lane pin on its net    ``flow/top/check_floorplan.tcl``
RU port bit ``k`` below ``u_lane k``           ``tests/cases/check_outline.tcl``, top
=============================================  ============================================

Utilization is counted as in sign-off (cells, taps and macros over the core).
The lane's channel is set in whole sites, which moves the figure by about
0.1 point, so the placed lane must lie within 0.5 point of 54%. The RU order
check takes the lane of a port from its bit index (``ru_data[32k+b]``,
``ru_tag[8k+b]``, ``ru_valid[k]``, ``ru_ready[k]``), and catches a netlist
that wires a lane's port to the wrong pins, which the top's own check, going
by the net, cannot see.

Flat timing
-----------

``flat_timing.tcl`` uses OpenROAD's commands alone, so that either the router
or ``openroad`` runs it. It reads one corner's Liberty, the lane netlist and
the top netlist, links ``ulc``, reads the top's SPEF and the lane's SPEF once
for each ``u_laneN`` (``read_spef -path``), and then the mode's SDC
(``constraints/ulc.sdc`` or ``constraints/ulc_shift.sdc``). The top's SPEF
is read again after the SDC, because a port load set later is timed wrongly
until then. With ``CLOCKS=propagated`` the clocks are propagated through the
built trees. With ``LANE_LIB`` set, the lanes are read as that timing view
instead, which is how sign-off times the top.

``flat_timing.py`` runs one session for each mode and corner, and a second
one against the lane views when ``LANE_VIEW_SLOW`` and ``LANE_VIEW_FAST`` are
given. It prints WNS and TNS of setup and hold, the difference between flat
and views, and fails on negative flat slack or on any session without a
result.

Before routing there is no SPEF. ``estimate_spef.tcl`` writes the placement
estimates of a placed database as SPEF. The libraries must be read before the
wire values, which are in library units. Without them the estimates came out
about 10^9 times too large.

Results on the placed design
----------------------------

These results are from the lane's placement and the top's placement, with
estimated parasitics and ideal clocks. The lane's chain order file matches
``place.v`` but not the lane's routed netlist of the same day
(``ulc_lane.v``), which belongs to an earlier placement, so the scan and
flat timing runs use ``place.v``.

===================  =========================================================  =======
check                result                                                     verdict
===================  =========================================================  =======
scan shift, lane     8 chains of 649 and 650 flops                              pass
scan shift, strip    8 chains of 6,080 and 6,088 flops, through all lanes       pass
no X after reset     no X, ``alloc_ready`` 849 cycles after ``CONTROL.run``     pass
SLVT share           lane 12.0% routed, 7.5% placed, top 11.0%, strip 11.9%     pass
lane utilization     53.11% at placement                                        fail
channels             10.824 um each                                             pass
RU pin order         every bit below its lane                                   pass
flat timing          see below                                                  fail
===================  =========================================================  =======

The flat and the view-based timing of the placed strip, in ps:

======  ======  ======  =========  ===========  =========  ========
mode    corner  lanes   setup WNS  setup TNS    hold WNS   hold TNS
======  ======  ======  =========  ===========  =========  ========
func    slow    flat    -173.7     -203,259.8   38.4       0.0
func    slow    views   -173.8     -6,087.6     40.6       0.0
func    fast    flat    83.1       0.0          0.7        0.0
func    fast    views   220.6      0.0          13.2       0.0
shift   slow    flat    2,880.4    0.0          -1.6       -3.8
shift   slow    views   2,880.4    0.0          -1.6       -3.8
shift   fast    flat    4,169.1    0.0          -7.1       -22.8
shift   fast    views   4,169.1    0.0          -7.1       -22.8
======  ======  ======  =========  ===========  =========  ========

At the slow corner the worst path is the same in both (``u_lane0``'s ingress
registers behind the RU port), but flat timing adds about 197 ns of TNS from
paths inside the lanes, which a view hides. At the fast corner the view
comes from the lane's routed run while the flat netlist is the placed one,
so the 137 ps of setup and 12.5 ps of hold between them are not a like
comparison. The slow view is the early view of the placed lane
(``build/ulc/lane_early``). The shift misses are hold on the top's own paths before its
clock tree and hold repair.

Latency bounds
--------------

The two latency bounds are checked in the RTL by assertions that every bench
run evaluates, armed after the first reset. ``ulc_select`` counts the cycles
from an item's statistics command to its weights and requires 12, so that
the weights are held at the combiner at S+12 against the bound of 14.
``ulc_combine`` counts from the cycle before a buffer request is
registered (R-1) to the RE at the compressor input and requires 11, which
puts the RE there at R+10 against the bound of 12. A count other than the
designed one stops the run with an error. With the expected counts changed
to 13 and 10, the workload run stops at the first item and the first RE.

Scan inputs in functional mode
------------------------------

The functional constraints of the strip cut every path to a lane's
``scan_in`` pins, because the lanes' timing views are written with
``scan_en`` free and keep those arcs, which would otherwise time the lockup
latches' half cycle in functional mode. The cut rests on the equivalence of
the lane's scanned netlist with its RTL (``make ci-equiv``, run in CI). It
holds ``scan_en`` and ``test_mode`` at 0 and leaves ``scan_in`` free, while
the lane's RTL reads no ``scan_in`` at all. A proof of equivalence is
therefore a proof that no register of the lane depends on ``scan_in`` in
functional mode. The same check run with ``test_mode`` alone held
at 0 ends not equivalent, since the first flop of each chain then takes
``scan_in``.

What is left out
----------------

* The scan flush runs without delays, so it proves the chains' connections
  and polarity, not their hold margins. Capture and the lockup latches' half
  cycle are not exercised beyond zero-delay shift.
* The strip's expected lengths rest on the flow's rule of dealing the top's
  flops to the chains in turn, and the lane's on the order file.
* The four-state run is short (about 1,400 ``clk`` cycles) and covers one
  allocation and a few REs, not a combined symbol on the DU port. X inside
  the design that does not reach an output in that window is not seen.
* The share of SLVT is a share of cells, not of area or leakage.
* Flat timing before routing has no clock trees, and the flat runs at the
  fast corner are compared with views of another run. Unloaded nets (tie
  cells, unused SRAM outputs) have no parasitics and are not reported apart
  from loaded ones.
* The placed flat run, the outline and the share were judged on the
  databases of one day. They will be repeated on the routed levels.

Measured by sign-off
--------------------

Sign-off already judges the die aspect (a goal), slack of the top against the
lane views in every mode and corner, port and clock skew, slew, capacitance
and fanout, IR drop against the 1.0% and 2.0% limits, the placement and
utilization figure itself, and the gate-level bench from random starts. The
checks above do not repeat these.
