Release 1.3: defect repairs and a new layout
============================================

Release 1.3 repairs ten defects in which the strip of release 1.2 lost or
corrupted combined data under input that the specification allows, and one
in which ``make signoff`` passed with an own check failing. Most causes sat in
the lane, which an ECO on a routed strip cannot reach, so the lane was
hardened again and the strip laid out again on it from the RTL. The RTL is
release 1.2's (``CONTROL.single``, ``ID`` 0x554C4302) with the repairs. Release
1.2's ECO, its patch and its scripts stay in ``eco/`` and ``flow/eco/`` and
run at commit ``38813a8``.

Repairs
-------

Each repair has a bench case that fails on the RTL before it and passes
after. The bench allows twelve runs, so every case stands in an existing run.

====  ======  ==================================================  =======================================  ====================================================
item  unit    cause and repair                                    bench case (run)                         before the repair
====  ======  ==================================================  =======================================  ====================================================
1     lane    the free space counted a whole symbol at its        slow symbol 3 with 40 words of margin    slot 17 sent as zeros from symbol 0
              first RE; it now counts the open symbol's           (``skew``)
              unwritten words as free
2     lane    one DMRS section list, one moving DMRS base and     DMRS in symbols 13 and 0; a DU stall;    slot 19 symbol 0 zeros; slot 3
              an unnumbered release; now two lists with their     half a DMRS symbol and a stall           symbol 0 zeros; slot 7 symbol 5 with wrong weights
              own bases, and a release that names its slot        (``dmrs``)
3     top     the symbol deadline ran from the previous start;    lane 1 late by one deadline after        slot 4 symbol 4 combined with the late lane
              each credit now keeps its own stamp                 symbol 2 (``few_lanes``)
4     top     window and landings keyed by ``{slot[0],            one lane, slot 8 at its slot deadline    slot 10 symbol 0 zeros; slot 7's words read for
              symbol}``; the top now gives up a symbol two        (``lte_wide``); a DU stall in slot 5     slot 5
              slots less one behind the strobes                   (``lte_wide``)
5     top     credits saturated at 63; now 8 bits                 ``du_ready`` low for 72 symbol periods   watchdog, no progress at slot 15
                                                                  (``backpressure``)
6     lane    a region allocated after its release was never      lane 6 three symbol periods late at 48   zeros from slot 14; with the clear left out, false
              freed; the sweep now frees it                       PRBs; a restart (``late_lane``)          overwrites in lane 7
7     top     the ``strobe_slot`` of the first allocation's       strobe with the first allocation; first  watchdog in each part
              cycle was dropped; it now counts                    sections after symbol 2; a run toggle
                                                                  (``dmrs``)
8     lane,   a report stood across a stop; it now stands until   ``CONTROL.run`` 0 and 1 between slots    slot 13 symbol 0 with old statistics; slot 9 symbol 0
      top     its slot's release, and a stop holds every lane     (``late_lane``); a stop during the next  with old statistics
              disabled                                            slot's estimation (``reset_each``)
9     lane    the estimator took the carrier in force; each       ``presetn`` 18 cycles into an            slot 5 symbol 0 zeros after the restart
              list now keeps the carrier of its DMRS symbol       estimation (``reset_each``)
10    top     a status read during ``rst_n`` waited for the       ``ZERO_SYMBOLS`` and ``LANE_STATUS``     311 wait states, more than 21
              whole reset; the copy handshake now runs through    read 50 cycles into a 3,000-cycle
              it                                                  ``rst_n`` (``apb``)
11    flow    ``make signoff`` ignored the own checks' status,    ``test_signoff_gate.py``, ten cases,     the old recipe took its verdict from the two sign-off
              and no run reached the strip's edge check           and the edge check with ``du_valid``     logs alone
                                                                  moved north
====  ======  ==================================================  =======================================  ====================================================

Integration of the repairs changed three cases. The top's symbol deadline now
runs from each symbol's own strobe, so the slow symbol 3 of item 1 would
start at its deadline. That case gives symbol 3 a deadline of 20,000 cycles
and keeps the strobes four symbols ahead of the DU, because the top times
four deadlines (below), and it still fails on the old ring. With the lane's
numbered release, slot 9 of item 4's first case has no live lane (lane 0 was
marked lost in slot 8 and estimates slot 9 only after slot 8's release), so
the case now expects slot 9 as zeros, as the specification gives. After that
change the late-lane case of item 8 passes also with the report withdrawal
alone undone, so no bench case holds that line on its own.

Layout
------

The lane and the strip were laid out from the RTL with the flow of release
1.1. The first strip with every repair missed setup in the flow's final
report by 25.6 ps on ``u_timing.head_due``, a 20-bit subtraction behind a
four-way select of the deadline stamps. Each stamp is now compared apart and
the head's flag selected after the register, which delays a deadline by one
cycle, and the next strip met setup with 17.9 ps in the flow's report.

=====================  ===============  ===============
figure                 release 1.2      release 1.3
=====================  ===============  ===============
lane cells, synthesis  21,574           21,956
lane utilization       53.8%            53.96%
strip top cells        25,214           26,102
strip setup, flow SS   +7.5 ps          +11.1 ps
strip hold, flow FF    +13.0 ps         +11.7 ps
strip setup, sign-off  +5.6 ps          +10.5 ps
strip hold, sign-off   +13.0 ps         +11.7 ps
lane setup, sign-off   +35.4 ps         +29.4 ps
lane hold, sign-off    +11.9 ps         +10.1 ps
=====================  ===============  ===============

The release 1.2 column is the strip laid out from release 1.2's RTL in the
same build at ``8e733a3``, timed by the sign-off command's ``--only
slack,electrical``. The release 1.3 column is the release run
(``release_1_3``, one ``make signoff`` of ``fa85b40`` in a clean checkout),
which gave ``SIGNOFF PASS ulc_lane`` and ``SIGNOFF PASS ulc``
(``runs/signoff/release_1_3.txt``, ``runs/signoff/release_1_3_lane.txt``).
A release run of ``27e30cc`` had been started before, and was stopped once
its strip's flow report showed ``u_timing.stamp_due`` at -34.4 ps: the
per-stamp comparison, a 20-bit subtraction and comparison in series, had
met timing in the working build by 23 ps and missed it in that placement.
Each stamp now holds the cycle at which its deadline ends and is compared
for equality.

Left open
---------

* The top times the deadlines of the four newest credits. A fifth strobe
  within one symbol deadline ends the oldest deadline at once, so
  ``symbol_deadline`` must stay below four symbol periods.
* Item 4 is mended in the top alone. It relies on a lane giving a key to the
  newer symbol a few cycles after the top has seen the strobe before it,
  which holds where the RU sends that symbol or strobes are ten cycles or
  more apart. A lane that lands a symbol after the strobe of the same symbol
  two slots later has that landing counted for the newer symbol, a PRB read
  across the moment a symbol is given up can come out partly zero, and while
  symbols are given up the rings hold their regions until the next release.
* Item 6 frees a late region only when the lane trails the release by less
  than one slot, and it frees regions early in a lane that runs more than a
  slot ahead of the top's releases. A probe written after the release run
  (run ``ring_ahead``, 8 PRBs, the DU holding the top 17 strobes behind,
  lane 1 missing symbol 5 of slot 6) shows it: that symbol's release finds
  no live region in lane 1, the sweep frees lane 1's slot 7 symbols 6 to 9,
  whose keys lie within one slot before the released key, and the tail
  jumps past every unread region of slots 6 and 7. The top's reads of them
  count as overwrites (``LANE_STATUS1`` reads 0x14b, 0 expected), and the
  free space reads too high. The words still match, because the ring does
  not wrap within the case. A mend would free an overdue region only if it
  was taken after the kept release (for instance by keeping ``head`` with
  the key, about 17 flops). The case failed on release 1.3 and stayed out of
  its sign-off bench. Release 1.4 mends the defect in another way, since that
  mend proved too weak ("Release 1.4: the lane ring's late regions, and a new
  layout").
* Four more probes written after the release run pass on release 1.3 and
  joined the bench: a third DMRS symbol while a lane holds two lists, a
  stale list, two lists that overflow the 16-entry pool (``dmrs``), and
  strobes 8, 4, 3 and 2 cycles apart while the top is 27 symbols behind
  (``lte_wide``). Each failed on a copy of the RTL with its rule broken.
  With strobes one cycle apart a read at the first RE of a PRB half can take
  another symbol's word, so the strobes must come at least two cycles apart.
* The model does not implement item 2's third-symbol, stale-list and
  pool-overflow drops; their bench cases give the dropped slots by hand.
* A status read already in flight at the edge where ``rst_n`` is asserted is
  covered by reasoning only.
* A restart that names the slot of a stop estimates that slot's DMRS symbol
  twice, which the model does as well.
