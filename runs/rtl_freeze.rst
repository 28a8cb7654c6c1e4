RTL freeze
==========

The RTL was frozen at commit ``89ca3e8``, after two changes that the first
sign-off runs of the strip called for. Neither touches the lane's RTL, so the
lane's layout of commit ``b2ab566`` stands.

===========================  ==========================================  ===========================================
change                       report                                      result
===========================  ==========================================  ===========================================
lockup latches between       ``equiv`` and ``rtl``, item ``macros``: 56  the RTL chains lanes 1 to 7 through
lanes moved into the RTL     of 1440 lane inputs differ, the scan_in     ``scan_lockup`` (kit latch ``DLLx1``), as
(``e41f866``)                pins behind the latches that layout added;  the layout did; placement adds latches only
                             ``rtl``, item ``registers``: 19 next        after the last lane and between clocks
                             states undecided through the latches
register file clock gates    ``crossings``, item ``reset/rst_n``:        the gates open on ``file_reset``, a register
opened by a registered       ``presetn`` reaches the enables of          one cycle behind ``prst_n``; the registers
reset (``89ca3e8``)          ``u_apb.g_file_gate[*]`` (140 items)        load reset values while either is asserted
===========================  ==========================================  ===========================================

After each change the bench's ten runs passed at both levels
(``signoff run ... --only lock,design,bench``), and the four-state check
(``make check-xcheck``) passed after the second.

The latency bounds of 14 and 12 cycles are held by assertions in
``ulc_select`` (weights at S+12) and ``ulc_combine`` (compressor input 11
cycles after the request) in every bench run. Both were seen to fail: with
the expected count changed to 13 in ``ulc_select`` and to 10 in
``ulc_combine``, the workload run stopped at the first item with
``weights of item 0 missed S+12``, and at the first RE with ``RE reached the
compressor input 11 cycles after its request``, each on a scratch copy of
the RTL.

Changes after the freeze
------------------------

=============================  ==========================================  ===========================================
change                         report                                      result
=============================  ==========================================  ===========================================
``reset_sync``: the test mux   ``crossings`` of the strip's whole run of   the mux is two named terms and an OR, and
written as two named terms     ``make signoff`` on ``f14aa7b``, item       synthesis holds both synchronisers' cells
                               ``reset/rst_n``: ``presetn`` reaches        as written, so that with ``test_mode`` at 0
                               ``u_apb.active``, ``u_apb.apb_prdata[*]``   no gate joins ``presetn`` to the logic
                               and 137 registers in all, through an        behind the synchroniser; the netlist has
                               ``OA222`` into which synthesis had merged   ``AND2``, ``NOR2`` and ``OR2`` for each
                               the mux with a consensus term               synchroniser
=============================  ==========================================  ===========================================

After the change the bench's ten runs passed at the top
(``signoff run signoff/ulc.toml --only design,bench``). The lane's RTL does
not use ``reset_sync``, so its layout stands.
