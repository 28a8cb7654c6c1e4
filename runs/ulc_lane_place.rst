Lane through placement
======================

The lane was taken from its RTL through synthesis, floorplan, power grid,
scan swap, global placement, scan stitching and detailed placement, with the
floorplan of the Lane floorplan document and the functional constraints of
``constraints/ulc_lane.sdc``. The RTL was the work tree on top of commit
``284effe``, with ``lane_divider.sv`` and ``lane_squarer.sv`` added to the
lane's file list, which still lacks them. The whole run takes about 45
seconds on 4 threads and repeats to the same DEF.

Results
-------

Timing is at SS with the 5% derates, 10% on the SRAMs, 30 ps of setup and
8 ps of hold uncertainty, scan flops in place and ideal clocks.

=============================  =========================
figure                         value
=============================  =========================
cells after synthesis          24,112 (5,517 registers)
cells after placement          27,034, taps aside
die                            196.872 x 267.3 um
utilization                    53.7%
worst setup slack              +16.6 ps
total negative slack           0 ps
worst hold slack               +15.1 ps
scan chains                    8, of 689 or 690 flops
=============================  =========================

The worst setup endpoints are in the estimator::

    u_estimator.noise[1][25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  945.70  929.05   16.64 (MET)
    u_estimator.noise[0][25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  945.70  927.11   18.59 (MET)
    u_estimator.product_iq[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  940.31  917.78   22.53 (MET)

A trial global route of the placed lane (not part of the flow) left no
overflow on M2 to M6 after its repair passes::

    Total          6328589        740478           11.70%             0 /  0 /  0

The synthesized netlist was proved equal to the RTL. The floorplan check
passes all six of its checks on ``build/ulc_lane/place.def``,
and fails each of its three broken copies as it should. The picture is
``runs/ulc_lane_place.png``.

Changes
-------

The first placement used channels of 22 um and let the placer size flops
to RVT and SLVT. Its utilization was 56.2%, over the target. The flops are
now held to LVT in synthesis and in the flow, and the channel was widened to
24.138 um from the measured area. The worst path was then a ripple of ten
full adders in the estimator (``u_estimator.delta_i``), 23 ps short.

The RTL then changed under the run (5,562 to 5,517 registers), and the worst
path moved to ``scan_out[0]``, whose chain ended far from its pin while the
path is timed at 550 ps in the functional mode. Every chain now ends on its
flop nearest the scan output pin.

========================================  =========  ========  ===========
run                                       WNS (ps)   TNS (ps)  utilization
========================================  =========  ========  ===========
22 um channels, any flop flavor           -85.4      -4,490    56.2%
24.138 um channels, LVT flops             -23.1      -309      53.7%
new RTL, chains ending near their pins    +16.6      0         53.7%
========================================  =========  ========  ===========

Not checked
-----------

The stages stop on a constraint that matches nothing and on an endpoint
without a constraint, as copies of the constraints with a misspelt port and
without the north output delays showed.

Hold is read with ideal clocks only, at SS, and without the shift mode, so
hold on the scan paths is not yet repaired or known. No clock tree is built,
and nothing was routed except the trial above, so there is no DRC count.
The early sign-off run passes the constraint checks (every endpoint
constrained, every exception commented and used) and the tap rule, and fails
its SDC check only because the lane's sign-off configuration does not yet
list the port budgets. With the budgets added to a scratch copy of that
configuration all five checks passed. The budgets themselves rest on
estimates of the top.
