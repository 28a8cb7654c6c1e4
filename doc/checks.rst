Own checks
==========

Bobbinet-ULC is signed off by the ``signoff`` command at both levels. It does
not trace scan chains, start a simulation from X, count threshold voltage
flavours, hold the outline to the plan's figures or time the strip flat
across the lane boundary. The checks below cover these. Their scripts and
benches are in ``checks``, and they write only below ``build/checks``. Each
one fails when an input is missing or cannot be read, and each has a test in
``tests/cases`` that feeds it a bad input and expects it to fail on that
fault alone.

=======================  =============================  ============================================  ====================================================================
target                   script                         reads                                         seen to fail on
=======================  =============================  ============================================  ====================================================================
scan shift, lane         ``scan_flush.py lane``         lane netlist, ``scan_chains.txt``             a flop left out of chain 3
scan shift, strip        ``scan_flush.py strip``        lane and top netlists, ``scan_chains.txt``    chains 5 and 6 crossed at lane 3
no X after reset         ``xcheck.py``                  RTL of ``design.json``, SRAM and ICG models   the DU word register without reset
SLVT share               ``vt_share.py``                lane and top netlists                         the lane's LVT cells turned SLVT
lane utilization         ``check_outline.tcl``          lane ``place.def``                            statistics SRAMs read as buffer SRAMs
channels, RU pin order   ``check_outline.tcl``          top ``place.def``, lane LEF                   lane 7 moved 2 um east, two RU pins swapped
flat timing              ``flat_timing.py``             netlists and SPEF of both levels, lane views  a lane SPEF cut short for one copy, a cut to lane pins as path ends
wells                    ``check_wells.py``             GDS of the lane or the strip                  the taps of one short row pair removed; no taps; two top cells
strip pin sides          ``check_floorplan.tcl``        strip ``pdn.odb`` and ``final.odb``           ``du_valid`` moved to the north edge of the routed strip
sign-off gate            ``signoff_gate.py``            gate file, both levels' sign-off logs         an own check failed, a step missing, a level's last line not a pass
=======================  =============================  ============================================  ====================================================================

The tests are ``test_scan_flush.py``, ``test_xcheck.py``, ``test_vt_share.py``,
``test_check_outline.py``, ``test_flat_timing.py``, ``test_check_wells.py`` and
``test_signoff_gate.py``; the pin sides' bad input is made by ``move_port.tcl``
in ``make top-check-edges``.
They count their cases with ``tally.py``, which only the tests import, so it
stands beside them. The commands of the simulator (``SIMULATE``) and the
router (``ROUTER``) come from the environment, which the make targets of
``tools/`` set.

``make signoff`` runs every own check on the strip laid out from the RTL, after
both sign-off runs, with the strip's floorplan check (``make top-check-edges``)
and the hand-off clocks. Each step writes its verdict to
``build/signoff/gate.txt``, and ``signoff_gate.py`` fails the run unless every
step passed and each level's sign-off log ends in ``SIGNOFF PASS``. The
floorplan check holds the pins to their edges (DU east; APB, strobes,
allocation, resets and scan west; RU ports and ``clk`` south; nothing north)
on the floorplan and again on the routed strip, where only the RU ports' direct
reach to their lane pins is left out, because port buffers stand between them
after placement.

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
ID                     read ``0x000``                                        ``0x554C4302``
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
lane utilization at most 60%                   ``checks/check_floorplan.tcl``
lane utilization 54% at placement              ``checks/check_outline.tcl``, lane
lane pin edges, RU south, others north         ``checks/check_floorplan.tcl``
die aspect 4.99 to 5.01                        ``flow/top/check_floorplan.tcl``, sign-off
channels at least 10.8 um, lanes in order      ``flow/top/check_floorplan.tcl``
channels at most 12 um                         ``checks/check_outline.tcl``, top
RU, DU, APB, strobe and allocation edges       ``flow/top/check_floorplan.tcl``
no port on the north edge                      ``flow/top/check_floorplan.tcl``
RU port right below the lane pin on its net    ``flow/top/check_floorplan.tcl``
RU port bit ``k`` below ``u_lane k``           ``checks/check_outline.tcl``, top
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

``flat_timing.tcl`` uses OpenROAD's commands alone. It reads one corner's
Liberty, the lane netlist and the top netlist, links ``ulc``, reads the top's
SPEF and a lane SPEF for each ``u_laneN`` (``read_spef -path``), and then the
mode's SDC (``constraints/ulc.sdc`` or ``constraints/ulc_shift.sdc``). The
top's SPEF is read again after the SDC, because a port load set later is
timed wrongly until then. With ``CLOCKS=propagated`` the clocks are
propagated through the built trees. With ``LANE_LIB`` set, the lanes are read
as that timing view instead, which is how sign-off times the top. The session
links from Liberty alone, which the router allows. ``openroad`` refuses to
link without a technology LEF and has not been tried with one.

At a lane pin the timer joins the top's net and the lane's port net into one
net. On ``u_lane6/scan_in[6]`` of the current layouts the joined net carries
16.54 fF of wire, the 6.14 fF of the top's SPEF and the 10.40 fF of the
lane's.

The session stops without a result on:

* a missing or empty input,
* a SPEF that names a pin or node that the netlist lacks (STA-1647,
  STA-1654),
* a driver with a load but no parasitics, tie cells aside,
* an exception point that the SDC drops (STA-3440), described below.

The SPEF reader only warns of unknown pins and nodes, which mean that the
file was written from another layout. It reads a SPEF cut short without a
word, and the unannotated drivers show it. Tie cells are left out because
their outputs carry no timing and the placement estimates skip them.

Each session reports these figures, all in ps:

================  ===========================================================
figure            paths
================  ===========================================================
setup WNS, TNS    every setup and recovery check
hold WNS, TNS     every hold and removal check
boundary setup    worst setup path through a lane pin other than ``clk``
boundary hold     worst hold path through a lane pin other than ``clk``
lane setup        worst setup path from a lane's registers and SRAMs to its own
lane hold         worst hold path from a lane's registers and SRAMs to its own
================  ===========================================================

Paths through the lane pins are timed in both runs, so the boundary figures
compare like with like. A view has no paths inside a lane, so the lane
figures come from flat runs only. The worst path of each figure is named in
the report.

``flat_timing.py`` runs one session at a time for each mode and corner, and a
second one against the lane views when ``LANE_VIEW_SLOW`` and
``LANE_VIEW_FAST`` are given. ``LANE_SPEF`` names one SPEF for every lane or
eight, one for each ``u_laneN`` in order, and ``LANE_SPEF_SLOW`` and
``LANE_SPEF_FAST`` take its place at their corner. The script lists the
inputs with their dates, prints the figures, the difference flat minus views
and the worst paths, and writes them to ``summary.txt`` in its folder. It
fails on negative flat WNS of setup or hold, on a session without a result, on
a result that it cannot parse and on an input that changes while the sessions
run.

Before routing there is no SPEF. ``estimate_spef.tcl`` writes the placement
estimates of a placed database as SPEF. The libraries must be read before the
wire values, which are in library units. Without them the estimates came out
about 10^9 times too large.

Routed strip
------------

``make check-flat-timing-routed`` writes the top's netlist from its routed
database in a session of its own (``write_top_netlist.tcl``, to
``build/checks/ulc_route.v``) and times the strip flat and against the lane
views in both modes and at both corners, with propagated clocks. Its results
are in ``build/checks/flat_routed``. The inputs are only read, and
``ROUTED_BUILD`` (``build`` by default) can point at another build:

=========================  ==================================
variable                   default below ``ROUTED_BUILD``
=========================  ==================================
``ROUTED_TOP_DB``          ``ulc/final.odb``
``ROUTED_TOP_SPEF``        ``ulc/final.spef``
``ROUTED_LANE_NETLIST``    ``ulc_lane/ulc_lane.v``
``ROUTED_LANE_SPEF_SLOW``  ``ulc_lane/final.spef``
``ROUTED_LANE_SPEF_FAST``  ``ulc_lane/final.spef``
``ROUTED_LANE_VIEW_SLOW``  ``ulc_lane/views/ulc_lane_slow.lib``
``ROUTED_LANE_VIEW_FAST``  ``ulc_lane/views/ulc_lane_fast.lib``
=========================  ==================================

The lane's ``final.spef`` is the extraction from which every view of the
lane is written, so that the flat and the view run of a corner rest on one
extraction. The kit's extraction rules have a single RC corner.
``make test-flat-timing-routed`` runs the bad-input
cases on the same inputs. The check takes about 2 minutes, and a flat session
about 25 s and 1.7 GB with 4 threads.

Exceptions at the lane pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Neither SDC holds an exception on the lane pins. The case analysis of
``scan_en`` leaves the setup check of the scan flops' ``SI`` pins in place,
so in func mode both runs time the lockup latches into ``u_laneN/scan_in``.
An exception written ``-to [get_pins u_lane*/scan_in*]`` is kept against the
views, but in the flat design the pin is hierarchical and ends no path, so
the timer drops it with STA-3440 and the two runs part. The session therefore
stops on STA-3440. The same cut written with ``-through`` is kept in both
runs.

Port budgets
~~~~~~~~~~~~

The port delays of both SDC files refer to the register nearest the mean
clock arrival (``at_mean_arrival``). A flat run counts the lanes' registers
too (48,598 against 6,878 at the top), so it takes a lane register as the
reference where a view run takes one of the top's. Every port path then moves
by the difference of the two references' latencies and by the clock path
that the reference shares with the launching or capturing register.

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

Results on the routed design
----------------------------

In the release run of 1.6 (run ``release_1_6``, one ``make signoff`` of
the release commit in a clean checkout with an empty build folder) every own
check passed: the scan flush through all eight chains of the lane (716 and
717 stages) and of the strip (6,657 to 6,666 stages), the
four-state run, the SLVT share (lane 8.7%, top 15.3%, strip 9.7%), the
lane's utilization (54.45%), the channels, the RU pin order, flat timing
(functional setup +19.3 ps flat against +17.0 ps by the views at SS, on
``du_ready`` into ``u_egress.skid_word[22]``, hold +10.2 ps flat at FF
inside ``u_lane0`` against +13.1 ps by the views on a scan path of the
top), the wells (1,830 in the lane and 19,223 in the strip) and the routed
lane's equivalence (``runs/signoff/own_checks_1_6.txt``).

In the release run of 1.5 (run ``release_1_5``, one ``make signoff`` of
the release commit in a clean checkout with an empty build folder) every own
check passed: the scan flush through all eight chains of the lane
(713 and 714 stages) and of the strip (6,626 to 6,635 stages), the
four-state run, the SLVT share (lane 5.0%, top 12.6%, strip 6.1%), the
lane's utilization (54.42%), the channels, the RU pin order, flat timing
(functional setup +16.3 ps flat against +24.7 ps by the views at SS, on
``du_ready`` into ``u_egress.port_word[10]``, hold +9.4 ps flat at FF
inside ``u_lane7``, from a staged write register to an SRAM's data pin,
against +12.2 ps by the views on a scan path of the top), the wells (1,830
in the lane and 19,223 in the strip) and the routed lane's equivalence.
``clk_mean`` reads 716.6 ps flat and 709.2 ps by the views at SS. The
budgets' reference pins arrive 8.4 ps apart at SS and 9.0 ps apart at FF,
which is the whole difference of setup between flat and views at both
corners (``runs/signoff/own_checks_1_5.txt``).

In the release run of 1.4 (run ``release_1_4``, one ``make signoff`` of
the release commit in a clean checkout with an empty build folder) every own
check passed: the scan flush through all eight chains of the lane
(665 and 666 stages) and of the strip (6,225 and 6,233 stages), the
four-state run, the SLVT share (lane 8.9%, top 15.2%, strip 9.9%), the
lane's utilization (54.05%), the channels, the RU pin order, flat timing
(functional setup +24.9 ps flat against +28.4 ps by the views at SS, on
``du_ready`` into ``u_egress.port_word[6]``, hold +12.3 ps flat at FF on a
scan path of the top, against +11.5 ps by the views on ``ru_valid[3]`` into
lane 3), the wells (1,830 in the lane and 19,223 in the strip) and the
routed lane's equivalence. ``clk_mean`` reads 697.4 ps flat and 695.6 ps by
the views at SS. The budgets' reference pins arrive 3.5 ps apart, which is
the whole difference of setup between flat and views at SS, and 9.4 ps
apart at FF, which is the whole difference there
(``runs/signoff/own_checks_1_4.txt``).

In the release run of 1.3 (run ``release_1_3``, one ``make signoff`` of
the release commit in a clean checkout with an empty build folder) every own
check passed: the scan flush through all eight chains of the lane (664
and 665 stages) and of the strip (6,217 and 6,225 stages), the four-state
run, the SLVT share (lane 18.1%, top 14.7%, strip 17.6%), the lane's
utilization (53.96%), the channels, the RU pin order, flat timing
(functional setup +13.3 ps flat against +10.8 ps by the views at SS, on
``strobe_slot`` into ``u_alloc.port_slot_strobe``, hold +10.2 ps flat at FF
inside ``u_lane2``, from a staged write register to an SRAM's data pin), the
wells (1,830 in the lane and 19,223 in the strip) and the routed lane's
equivalence. ``clk_mean`` reads 715.3 ps flat and 716.7 ps by the views at
SS, and the budgets' reference pins arrive within 2.5 ps of each other, so
flat and views agree within 2.5 ps on the ports at SS. At FF they differ by
6.7 ps of setup on the strobe path, the 6.7 ps between the reference pins'
late arrivals (``runs/signoff/own_checks_1_3.txt``).

On release 1.2's strip after its ECO (``make eco-checks`` at ``38813a8`` in the
working build of 27 December, whose layouts make rebuilt from ``46e7ff6`` in
an empty build folder, run ``eco_working_1_2``) every own check passed, as
it had on 26 December's working build: the scan flush through all eight chains, the chains of the
strip at their new lengths (6,081, 6,089, 6,080, 6,088, 6,089, 6,080, 6,088
and 6,090 stages, chains 1, 4 and 7 longer by the ECO's four flops), the
four-state run of the patched RTL, the SLVT share (strip 14.9%), utilization,
channels, RU order, flat timing (functional setup +16.2 ps flat against
+25.1 ps by the views at SS on ``ru_data[21]`` into lane 0, hold +11.9 ps
flat at FF), the wells (1,830 and 19,223) and the routed lane's equivalence.
The flat setup lies 8.9 ps below the views' figure at SS, 2.4 ps more than
on 1.1's strip, with the same ``clk_mean`` (780.5 ps flat, 774.2 ps by the
views). The ECO does not touch that path. Since ``0ac1d75`` the check also
prints the register pin that the constraints take as the clk budgets'
reference and its late and early clock arrival (``clk_ref_late``,
``clk_ref_early``). On the strip after the ECO the flat run at SS takes
``u_lane3/u_estimator.g_slot[2].word[25]`` (late 835.9 ps, early 725.2 ps)
and the run on views ``u_sched.credits[1]`` (827.1 and 721.3 ps): the late
arrivals, from which the RU ports' input delays count, differ by 8.8 ps,
which is the whole of the 8.9 ps. Of it, 6.3 ps is the difference of the
means and 2.5 ps the chosen pins' own spread between early and late arrival
(110.7 ps for the lane register, 105.8 ps for the top's), which follows the
cells and wires of each pin's clock path under the derates. At FF the late
arrivals differ by 13.2 ps against 13.3 ps of setup on ``du_ready``. The
rest of the RU port path agrees within 0.1 ps between the runs
(``runs/signoff/flat_timing_1_2.txt``, run ``eco_working_1_2``).

In the release run of 1.1 (one ``make signoff`` of ``39d8b54`` in a clean
checkout with an empty build folder, 26 December) every own check passed on
the routed levels: the scan flush through all eight chains of the lane and
of the strip, the four-state run, the SLVT share (lane 14.8%, top 15.0%,
strip 14.9%), the lane's utilization (53.79%), the channels, the RU pin
order, flat timing (functional setup +18.5 ps flat against +25.0 ps by the
views at SS, on ``ru_data[21]`` into lane 0, hold +11.9 ps flat at FF) and
the wells (1,830 in the lane and 19,223 in the strip, each tapped and
holding n+ tap diffusion). ``runs/signoff/own_checks_1_1_release.txt``
holds the summary; the same layout in the working build gave the same
figures (``runs/signoff/own_checks_1_1.txt``).

The flat setup lies 6.5 ps below the views at SS, on an RU port path, and
14.3 ps at FF, on the DU port's ``du_ready``, where setup has 208 ps. In
release 1.0's run (``b8b48fb``) the two were at most 4.7 ps apart
(``runs/signoff/own_checks_release.txt``). The difference lies wholly in
the reference of the port budgets, the mean clock arrival at the
registers, which the check prints as ``clk_mean`` since ``8c6837d``: the
flat run counts the lanes' registers into the mean (780.5 ps at SS,
499.1 ps at FF), the run on views only the top's (774.2 and 487.0 ps). The
input delays' reference pins differ in latency by 6.50 ps at SS and
14.31 ps at FF, the slack differences to 0.1 ps, and the required time at
lane 0's ``ru_data[21]`` pin is the same in both runs within 0.1 ps, so the
lane's view times the inside of the lane as the flat netlist does. The
check fails only on negative slack, so this difference is read and
explained, not bounded. The figures of ``clk_mean`` come from the check at
``28b18b3`` on the release run's build, whose layout files are those of the
run above (``runs/signoff/flat_timing_1_1.txt``). The tables below are
those of earlier layouts.

The routed lane's netlist (``build/ulc_lane/ulc_lane.v``, fill and taps
left out) is proved equal to the lane's RTL in functional mode by ``make
check-equiv-routed``, and its bad input, ``make test-equiv-routed``, ends
not equivalent, as it must; both ran on the release run's build at
``28b18b3`` (see Scan inputs in functional mode).

These results come from ``make check-flat-timing-routed`` on the strip of
commit ``f14aa7b`` after its ECO, with the lane of the frozen RTL (run
``ulc_route_frozen``). Figures are in ps, lane figures from flat runs only.
``runs/signoff/flat_timing_routed.txt`` holds the whole summary with the
worst paths and the inputs' dates.

======  ======  =====  =========  ========  ========  ========  ========  ========  =======  =======
mode    corner  lanes  setup WNS  setup     hold WNS  hold TNS  boundary  boundary  lane     lane
                                  TNS                           setup     hold      setup    hold
======  ======  =====  =========  ========  ========  ========  ========  ========  =======  =======
func    slow    flat   17.2       0.0       33.7      0.0       17.8      96.4      54.0     33.7
func    slow    views  17.4       0.0       34.6      0.0       17.4      99.6
func    slow    diff   -0.2       0.0       -0.9      0.0       0.4       -3.2
func    fast    flat   202.0      0.0       12.5      0.0       230.3     29.2      392.2    12.5
func    fast    views  205.8      0.0       13.7      0.0       230.3     25.7
func    fast    diff   -3.8       0.0       -1.2      0.0       0.0       3.5
shift   slow    flat   1,409.2    0.0       33.7      0.0       4,168.8   96.4      9,054.0  33.7
shift   slow    views  1,412.4    0.0       34.6      0.0       4,167.6   99.6
shift   slow    diff   -3.2       0.0       -0.9      0.0       1.2       -3.2
shift   fast    flat   1,293.6    0.0       12.5      0.0       4,530.7   29.2      9,392.2  12.5
shift   fast    views  1,290.1    0.0       13.7      0.0       4,530.7   25.7
shift   fast    diff   3.5        0.0       -1.2      0.0       0.0       3.5
======  ======  =====  =========  ========  ========  ========  ========  ========  =======  =======

The flat run and the run against the views differ by at most 3.8 ps. The
worst setup path in functional mode is the flight from lane 6 into the spine
(``buf_landed_key`` to ``u_spine.hub_buf_landed_key[30]``) against the views
and ``du_ready`` into the egress flat, both about 17 ps. The flat hold WNS
lies inside the lanes (``u_lane0`` at SS, ``u_lane2`` at FF, 12.5 ps), on
paths that the views do not hold, and is 1.2 ps below the views' figure at
FF. That is the margin the closing notes ask a block to leave. The paths into
the lanes' ``scan_in`` pins are cut by ``-through`` in functional mode and
appear only in shift mode, where they meet by over 4 ns.

An earlier run of the check, on release 1.1's strip before the cut,
missed functional setup by 329 ps on those paths and shift hold by 316 ps on
the register copy's D pins, which shift does not capture and whose hold the
shift constraints cut by name (Floorplan, Scan).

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

Testbench around resets and changes
-----------------------------------

Besides comparing every DU word with the model, the testbench watches the
ports around each reset and each register change in traffic. Words that the
DU port moves at the first two ``clk`` edges of ``rst_n`` are compared as
words of the stream, ``du_valid``, ``ru_ready`` and ``alloc_ready`` must be
low from the third edge, and comparison resumes at the first word after the
release. While a change waits for the end of the slot in progress, a monitor
requires every RU port and the allocation port to be not ready until the
slot's last symbol is sent, offers each port one probe word, and requires
the ports of the new configuration to be ready by the slot's last word
(Bobbinet-ULC interface, Changes in traffic).

``make test-bench-checks`` runs ``late_lane`` and ``reset_each`` on their
vectors and on five spoilt copies, each of which must fail with its own
message. A hold that names the next slot fails because the ports open while
it is armed, and one that expects the old lane mask fails at the slot's last
word. Expected words flipped just before and at ``rst_n``, at the first
output after it and among the zeros after ``presetn`` each give a mismatch.
CI runs the test after the bench.

Scan inputs in functional mode
------------------------------

The functional constraints of the strip cut every path to a lane's
``scan_in`` pins, because the lanes' timing views are written with
``scan_en`` free and keep those arcs, which would otherwise time the lockup
latches' half cycle in functional mode. The cut rests on the equivalence of
the lane's scanned netlist with its RTL: the placed netlist in CI (``make
ci-equiv``) and the routed one, with its clock tree and repair buffers, in
the own checks (``make check-equiv-routed``). Each holds ``scan_en`` and
``test_mode`` at 0 and leaves ``scan_in`` free, while the lane's RTL reads
no ``scan_in`` at all. A proof of equivalence is therefore a proof that no
register of the lane depends on ``scan_in`` in functional mode. The same
check run with ``test_mode`` alone held at 0 ends not equivalent, since the
first flop of each chain then takes ``scan_in``; ``make test-equiv-routed``
runs it so on the routed netlist and fails unless the verdict is not
equivalent. On the routed lane of release 1.1 (the release run's build, at
``28b18b3``) the first ends equivalent and the second not equivalent.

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
* Flat timing before routing has no clock trees, and the placed flat runs at
  the fast corner are compared with views of another run.
* Flat and view runs of the routed strip differ on every port path through
  the reference of the port budgets, the register pin nearest the mean
  clock arrival, which the flat run takes over the lanes' registers too and
  the run on views over the top's alone (``clk_mean``, ``clk_ref_late`` and
  ``clk_ref_early`` in the summary, with the pins' names). Port slack is
  judged against the views, as sign-off judges it, and the difference is
  printed, not bounded.
* Couplings are timed as grounded capacitance, with one RC corner, and no
  crosstalk delay is added.
* The lane figures count paths from a lane's registers to its own, including
  any that leave the lane and come back.
* A flat session reads Liberty without LEF, which only the router allows.
* The outline, the share, the routed scan flush and the routed flat run were
  judged on the layouts of the working build of commit ``f14aa7b``, whose
  layout stages a clean rebuild repeats.

Measured by sign-off
--------------------

Sign-off already judges the die aspect (a goal), slack of the top against the
lane views in every mode and corner, port and clock skew, slew, capacitance
and fanout, IR drop against the 1.0% and 2.0% limits, the placement and
utilization figure itself, and the gate-level bench from random starts. The
checks above do not repeat these.

Wells
-----

The sign-off command's ``lvs`` check passes the strip's ``wells`` item since
the lane is built with the top's tap cell, ``TAPCELL_ASAP7_75t_R``. With the
LVT tap ``TAPCELL_ASAP7_75t_L``, whose layout differs from it only by the LVT
layer (98/0), the command counted 8,768 to 8,792 of the strip's n-wells as
reaching no tap, always a multiple of eight (about 1,097 of each lane's 1,830
wells), while the lane's own run passed its wells. A lane rebuilt with the top's
tap, and nothing else changed in the flow, gave a strip on which the item passes.
About 1,100 of the lane's wells hold a transistor and the other 730 only fill
and taps, which suggests that at the strip the command took no LVT tap inside
a lane as a tap. The runs are in the record Strip wells and the mirrored lanes.

``check_wells.py`` flattens the layout, merges the shapes of the n-well layer
(1/0) into wells and takes the outline of every instance of a
``TAPCELL_ASAP7_75t_*`` cell at any depth. It fails on a well that no tap
outline touches, on a well that holds no n+ tap diffusion (active, 11/0,
under n-select, 12/0), on a layout with no wells or no taps, on a layout
with more than one top cell and on a missing file. Its test takes the routed lane's
GDS, and passes it as it is and mirrored in a top of its own; it fails it
with the eight taps of one short row pair between two SRAM columns removed
(one well), with every tap removed, with the tap cell's n-select removed
(every well then holds no n+ tap diffusion), and with a stray second top
cell.

``make check-wells-routed`` runs it on the lane's and the strip's GDS and is
part of ``make own-checks``; ``make test-wells`` runs its test. It passed on
every strip built so far, with either tap cell: 1,830 wells in the lane and
19,223 in the strip, every one with a tap, also on the diagnostic strips with
no lane mirrored, with lane 4 alone mirrored and with the lanes on the top's
sites.
