Release 1.7: the first slot anchored on the first report
========================================================

Release 1.7 mends one defect of release 1.6 in the top's timing unit
(``ulc_timing``): the first slot's anchor was a guess that nothing corrected
later. Only the top changes, so the strip was laid out again from the RTL on
the lane of release 1.6, whose RTL, constraints and flow are unchanged. The
register map and ``ID`` (0x554C4302) are unchanged, and no port of ``ulc``
or ``ulc_lane`` changed.

The defect
----------

Release 1.6 took the first symbol that an enabled lane landed after the
first allocation as its anchor. The landed key gives the slot's parity
only, and the top took the newest allocated slot of that parity for the
landing's slot and the strobes since the last ``strobe_slot`` for its place.
Before a landing it took each ``strobe_slot`` as the next slot's, and with
lanes enabled began blind at the 16th with the credits of the 15 slots
before. At the anchor it owed every slot from the first allocated one at
once, so those slots went out at the DU rate. Four inputs that the
specification allows lost combined data and left the top out of step with
the strobes until the next stop:

* A C-plane more than two slots ahead (LTE, 15 symbol periods): the newest
  allocated slot of the first landing's parity was two slots after the
  landing's, so the top took 15 credits where one was due and gave up every
  lane's landings.
* RUs silent for 17 slots with the first allocation before the previous
  slot's ``strobe_slot``: the blind start numbered the slots one ahead and
  took 211 credits; the slot of the RUs' return and the next went out as
  zeros, and later symbols started before their strobes.
* The rest of a symbol held through a stop and sent after the restart: its
  key had the parity of the restart's first slot, so the top took the
  restart's ``strobe_slot`` as the next slot's and took 15 credits where one
  was due.
* ``n_prb`` 273 with the first two slots silent: the 28 zero symbols owed at
  the first landing took 5.1 symbol periods at the DU rate while the ring
  holds 3.75 symbols, so the first landed symbols were overwritten.

The mend
--------

The sequence is anchored on the first slot that an enabled lane reports
ready after the first allocation. The report names the slot in full. While
it waits, the top keeps for each enabled lane and slot parity the
``strobe_slot`` pulses since the lane's last landing of that parity (two
bits and a flag each); a symbol landing at or past its own strobe count in
the current slot belongs to the slot before. A lane reports a slot only once
it has landed the slot's DMRS symbol, so its last landing of the report's
parity dates the reported slot. The top then holds the credits of the
strobes from that slot's ``strobe_slot`` on, counts the slot's deadline
from it, and skips the slots from the first allocated one to the one before
the reported slot: it releases them in slot order and sends none of them. No
zeros are owed at the anchor, so nothing holds a landed slot past the ring.

Before the report the top keeps each lane's landings since the
``strobe_slot`` before the last one, and apart those since the last that
came after their own symbol's strobe (one more bit a key and lane). At the
anchor a strobed symbol of the current slot counts as landed only if it
landed after its strobe, so an RE of a section allocated before a stop
counts for none. The parity record of the allocations, the blind start at
the 16th ``strobe_slot`` and the buffer releases held back after the anchor
are gone, and with them the allocation inputs of ``ulc_timing``. With no
lane enabled the top still begins at the first ``strobe_slot`` after the
first allocation. The plan's Arrival and combining states the rule once.

Bench cases
-----------

Four segments hold the four inputs, each in the run whose carrier or traffic
it shares. Each fails on release 1.6's RTL (``47d9dd2``) and passes on
release 1.7's; the runs' earlier segments pass on both. Two of them expect
the silent slots given up, which release 1.6 does not do, so they were also
run alone on release 1.6 with the silent slots expected as zeros, which
shows the defect itself.

==========================  ============  ============================================================
segment                     run           on release 1.6
==========================  ============  ============================================================
``lead_past_two_slots``     lte           ``mismatch at output 26212``: slot 1, symbol 0 sent as zeros
``silent_long_lead``        few_lanes     ``mismatch at output 65191``; alone, with the silent slots
                                          expected as zeros, a blind start with 211 credits and
                                          ``mismatch at output 45696``: slot 3, symbol 0 sent as zeros
``held_through_stop``       reset_each    ``mismatch at output 51632``; alone, the anchor taken as slot
                                          12 with 15 credits, and slot 11, symbol 5 sent as zeros
``silent_wide``             workload      ``mismatch at output 183457``; alone, with the silent slots
                                          expected as zeros, 29 credits at the anchor and slot 4,
                                          symbol 0 read after the ring had overwritten it
==========================  ============  ============================================================

``silent_wide`` strobes every 8,052 cycles, a quarter of the real symbol
period at 273 PRBs, which keeps the run short; the 28 zero symbols of
release 1.6 then last 22.8 periods against the ring's 3.75 symbols. In
``held_through_stop`` each RU waits for the restart's ``strobe_slot`` before
it sends the second half of symbol 4, as an RU that held it while its port
was closed would send it; the DU port sees the same REs.

A fifth segment, ``report_at_strobe_slot`` (few_lanes), was added after the draw of
mutants on ``223396c`` left survivor 104 (bit 18 of the first slot's
deadline age, taken in a ``strobe_slot`` cycle): with strobes 401 cycles
apart, lane 0's report comes in the cycle before a ``strobe_slot`` and the
other lanes report 40 cycles later, so the mutant starts the first slot
with lane 0 alone (``mismatch at output 75752`` of few_lanes on the mutant). The strobe
spacing is tuned to the present RTL's latency from a landing to its report.

Three segments of other runs began with a slot that no lane reports, so
their first slot now is given up: ``silent_first_slots`` expects the silent
slots given up and nothing from four enabled lanes that never send, and
``silent_two_slot_frame`` with the DMRS in symbol 13 and
``two_slots_behind`` now begin with a slot that the lanes report, so that
they still test lost lanes and a slot at its deadline.

Left open
---------

* Enabled lanes whose RUs never send leave the DU without output, where
  release 1.6 began blind at the 16th ``strobe_slot``; the plan states it.
* By reasoning, not probed: the reporting lane's last landing of the
  reported slot's parity must lie less than a slot after its strobe and
  belong to that slot; an RE of a section allocated before a stop that lands
  after its own symbol's strobe counts as landed for that key, which matters
  only if the lane's own symbol of that key has not landed when the top
  takes the report or was lost; and a report more than two slots after its
  slot's ``strobe_slot`` has the slot's deadline counted from the third-last
  ``strobe_slot``.
