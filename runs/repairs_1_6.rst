Release 1.6: the first slot, lost lanes and a lane ahead at the first release
=============================================================================

Release 1.6 mends three defects of release 1.5, each on an input that the
specification allows, and two more that the repairs brought to light. The
top's timing unit (``ulc_timing``) and the lane's ingress and buffer
(``lane_ingress``, ``lane_buffer``) change, so the lane was hardened again
and the strip laid out again on it from the RTL with release 1.5's flow. The
register map and ``ID`` (0x554C4302) are unchanged, and no port of ``ulc``
or ``ulc_lane`` changed.

The first slot
--------------

Release 1.5 anchored the first slot's credits on the first word that an
enabled lane wrote after the first allocation, and kept the slot pointer at
the allocated slot whatever slot that word belonged to. With the RUs silent
in the first allocated slot (NR, ``n_prb`` 8, slot 18 silent, strobes 387
cycles apart), the top took slot 19's ``strobe_slot`` as slot 18's, ran a slot
behind the strobes and sent slot 19 as zeros. With no lane enabled no word
was ever written and the top never started.

The top now finds the first slot's ``strobe_slot`` from the first symbol
that an enabled lane lands. The landed key gives the symbol and the parity
of its slot, the newest allocation of that parity gives the slot number, and
the top takes the credits of every slot from the first allocated one on. The
slot deadline of the first slot counts from its own ``strobe_slot``, so a
silent first slot is sent as zeros at once. Until a landing, each
``strobe_slot`` is taken as the next slot's, and the top begins blind at the
first of them with no lane enabled, or at the 16th with lanes enabled but
silent. The lanes may hold the landed slot's symbols under the keys of the
slot two before, so the top passes on no buffer release of the slots sent
before the one ahead of the landed slot; without that the lanes counted 232
false overwrites in the case with slots 18 and 19 silent. The plan's
Arrival and combining states the rule, and the two conditions that release
1.5 put on the RUs are gone.

Lost lanes with two slots a frame
---------------------------------

A lost lane was waited for again only on a report at a slot-number distance
from the lost slot above 0 and below half a frame, which with two slots a
frame is never. Once every lane was lost, each slot started before any lane
could report it, and every later symbol went out as zeros.

Each lane now counts the slots that the top starts or skips after the one in
which it was marked lost (two bits, in place of the lost slot's number). A
report counts once it names the slot under the pointer and the top has moved
on, or the slot before it and the top has moved on twice; the second case
serves a top without live lanes. That change showed a second defect: a
report made after its slot's release stands until the next estimation, and
with two slots a frame it named the slot two later, so a lane was made live
with the previous slot's statistics. The top now follows the releases as
the lanes see them and takes no report made while its number was that of
the last release as ready at a slot start (plan, Live lanes).

The lanes' count of releases owed
---------------------------------

A DMRS list's own slot number now counts at its start only if the release
came after the allocations last moved on to a new slot, which keeps out the
release of a slot ``slots_per_frame`` before while the top is less than that
behind the C-plane. With nothing owed and a release of another number since
the DMRS symbol before began, the lane counts only the list's own release,
since the top has then passed the slot before; without that, RUs that came
back after a DU stall in a slot with the number of their last DMRS symbol
left the count one too high, and the next slot went out as zeros (plan,
Smoothing). The lane sees no frame number and does not know
``slots_per_frame``, so the count can still fall short, and the README lists
what remains.

A lane ahead at the first release
---------------------------------

At the first release after a start, a lane with no release before it to
count from took itself as behind when its last key lay within one slot
before the released key. A lane that had lost the released symbol and ran
more than a slot ahead was taken as behind, its next slot's regions were
freed, and the top's reads counted false overwrites (180 in
``LANE_STATUS2``). The top combines nothing before the slot of its first
release, so until a release of another slot comes the lane now takes a
symbol of the other slot as after the release, and is behind at the first
release only if its last symbol lies before the released one in the same
slot. Only symbols of sections allocated since the configuration came into
force move the lane's place, through a bit a section entry (plan, Buffer
memory).

Bench cases
-----------

Each segment fails on release 1.5's RTL (``ef91189``) and passes on
release 1.6's.

=========================================  ============  ==============================================================
segment                                    run           on release 1.5
=========================================  ============  ==============================================================
``silent_first_slots``, slot 18 silent     dmrs          ``mismatch at output 99465``, slot 19 sent as zeros
``silent_first_slots``, slots 18 and 19    dmrs          ``watchdog: no progress for 37216 cycles``
``silent_first_slots``, ``n_prb`` 104      dmrs          ``mismatch at output 131721``, got 00000000
``silent_first_slots``, 18 silent slots    dmrs          ``watchdog: no progress for 37216 cycles``
``silent_first_slots``, no lane enabled    dmrs          ``watchdog: no progress for 37216 cycles``
``silent_two_slot_frame``                  few_lanes     ``mismatch at output 54101``, got 00000000
``credit_overflow_two_slot_frame``         backpressure  ``mismatch at output 75940``, got 00000000
``credit_overflow_two_slot_same``          backpressure  ``mismatch at output 16128`` (segment alone), got 00000000
``two_slot_lost``                          dmrs          ``mismatch at output 9084`` (segment alone)
``first_release_ahead``                    lte           ``read of 048 gave 000000b4``, 180 overwrites in lane 2
=========================================  ============  ==============================================================

``silent_two_slot_frame`` runs with the DMRS in symbol 2 and in symbol 13;
the second form also failed with the lost-lane change alone, before the
stale reports were kept out. Each half of the first slot's deadline and
release changes fails a ``silent_first_slots`` segment when the other is
applied alone, and each part of the lane buffer's change fails
``first_release_ahead`` or ``late_lane`` when removed.

Left open
---------

* The DU stall that loses every lane in the bench lasts about 150 symbol
  periods, against the 900 to 1,000 of the defect's report.
* With ``n_prb`` 104, RUs silent in the first two slots overrun the ring
  while the top sends the first slot's zeros: after the landing it owes 28
  zero symbols of 24 x 104 cycles each, about 14 strobe periods, while the
  ring holds 4096 / (4 x 104), about 9.8 symbols. A probe showed it; it is
  not in the bench.
* The remaining limits of each rule are listed in the README.
