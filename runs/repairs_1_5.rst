Release 1.5: section lists, releases, credits and the first slot
=================================================================

Release 1.5 mends four defects of release 1.4, each on an input that the
specification allows, and one defect that two of the repairs made together.
Two repairs change the lane (``lane_ingress``) and three the top
(``ulc_timing``, ``ulc_sched``, ``ulc_alloc``), so the lane was hardened
again and the strip laid out again on it from the RTL with release 1.4's
flow. The register map and ``ID`` (0x554C4302) are unchanged.

Section lists
-------------

Release 1.4 let the section lists of the two DMRS symbols that a lane keeps
share one pool of 16 entries, and dropped a list whose next section did not
fit. With NR at 16 PRBs, slot n's DMRS symbol 13 with 11 sections and slot
n+1's symbol 0 with 9 to 12, every lane dropped slot n+1's list while slot
n's estimation ran, and slot n+1 was sent as zeros.

Each list now has a bank of 16 entries of its own, chosen by the bit that
already names the list's ring base in the buffer, so the two lists never use
the same bank. The pool's head pointer and adder are gone. A list is dropped
only when one DMRS symbol has more than 16 estimated sections, which it can
have only by using a table entry twice (plan, Special cases).

Releases with few slots a frame
-------------------------------

A lane matched the top's releases by the 5-bit slot number, which repeats
every ``slots_per_frame`` slots. With two slots a frame and the DU holding
the top for 12 to 20 symbol periods, the release of the slot two back was
taken for the release of the lane's own slot, the lanes estimated the fourth
slot while the top combined the third, and the third slot's later symbols
were weighted by the fourth slot's statistics.

Each list now also counts the releases still owed before it may start: one
slot for each DMRS symbol that the lane begins, two when its slot number
repeats the last one, less one for each release. A list starts, or makes the
list before it stale, only when its count is zero and the slot numbers match
as before. The count is cleared while no configuration is in force or the
lane is disabled, and where it falls short (at the first DMRS symbol after a
restart, or after a lost DMRS symbol) the slot numbers decide alone. It
stops at 63 rather than wrapping. The plan's Smoothing states the rule.

Strobe credits
--------------

The credit count saturated at 255 and dropped every strobe beyond it. After
a DU stall of 280 symbol periods the top trailed the strobes by 24 symbols
for good, sent landed symbols with empty masks and never sent the last 24.

A strobe that finds 255 credits now drops ``2 * symbols_per_slot`` of them,
all expired, and the top skips two slots once the slot in progress is done,
which keeps the ``{slot[0], symbol}`` keys in step. The expired count left
by a drop is taken from the credit and stamp registers, which keeps the
subtraction off the expired count's long path.

The lanes now count releases, so a skipped slot must be released too.
Without that, a stall long enough for a drop with the RUs sending left every
lane's count two releases too high for good, and every later slot was
combined with no lane live. The top now sends a skip job to the scheduler
for each skipped slot, in slot order after the slot in progress, and the
scheduler turns it into a release alone. Past 126 pending skips the timing
unit takes a whole frame off, which changes no slot number and still
releases more slots than a lane counts.

The first slot
--------------

The top counted the first slot's credits from the strobes seen since the
last ``strobe_slot`` when the first allocation came. An allocation accepted
13.5 symbol periods before its slot's ``strobe_slot`` put the top a slot of
credits ahead for good, and a stop followed by one ``strobe_slot`` and a
pause of the strobes put it a symbol ahead, so that it sent a symbol that no
strobe had announced.

The top now waits after the first allocation until an enabled lane writes
its first word, seen as the first fall of that lane's free ring space, and
counts the credits from the last ``strobe_slot`` before it. The strobes come
before every RE, so this holds for any lead of the allocation, before or
after its own slot's ``strobe_slot``, and for strobes that pause. The
allocation unit no longer passes the first allocation's symbol. The plan's
Arrival and combining states the rule and what it asks of the RUs.

Bench cases
-----------

Each case is a segment of a sign-off bench run, and each fails on the RTL
named and passes on release 1.5's. The outputs were read in the simulator
with each case's run and vectors; where an earlier case of the same run
failed first, it was left out of the generator for that reading only.

=========================================  ============  ===================================================
segment                                    run           on the earlier RTL
=========================================  ============  ===================================================
``full_lists``: 16 DMRS sections in        dmrs          release 1.4: slot 12 symbol 0 sent as zeros (output
symbol 13 of slot 11, 14 in symbol 0 of                  129033, cycle 268241)
slot 12, two lanes still estimating
``two_slot_frame``: two slots a frame,     dmrs          release 1.4: slot 0 symbol 9 weighted by the wrong
the DU holding the top 16 periods                        statistics (output 125385, expected 0008ec06, got
                                                         0008ba0d)
``first_allocation``, 14 symbol periods    dmrs          release 1.4: slot 9 symbol 4 sent as zeros (output
before its ``strobe_slot``                               88999, cycle 166184)
``first_allocation``, a stop, one          dmrs          release 1.4: slot 15 symbol 0 sent with no strobe,
``strobe_slot`` and a pause                              144 outputs beyond the expected stream
``credit_overflow``: 269 to 278 credits    backpressure  release 1.4: slot 8 sent where slot 10 is due
pending, the RUs silent                                  (output 26882, cycle 95930)
``credit_overflow_dmrs``: the same stall,  backpressure  the repairs without the releases of skipped
the RUs sending every DMRS symbol                        slots (``3891316``): slot 12 symbol 0 sent as zeros
                                                         (output 58467, cycle 147174)
=========================================  ============  ===================================================

``full_lists`` replaces ``pool_overflow``, which expected the loss. The
bench carries at most 14 allocations in one symbol, so the second list
holds 14 sections, and no bench run fills a list's 15th or 16th entry.

Release run
-----------

The release run ``release_1_5`` (one ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` of ``ef91189`` in a clean checkout, 28 December
from 05:24 UTC) gave ``SIGNOFF PASS ulc_lane`` (27 passed) and ``SIGNOFF PASS ulc`` (29 passed)
(``runs/signoff/release_1_5_lane.txt``, ``runs/signoff/release_1_5.txt``).

===========================  ============  ============
figure                       release 1.4   release 1.5
===========================  ============  ============
lane cells after synthesis   22,707        23,645
lane setup at SS             +20.4 ps      +45.8 ps
lane hold at FF              +12.9 ps      +9.4 ps
strip setup at SS            +28.6 ps      +24.3 ps
strip hold at FF             +11.5 ps      +12.2 ps
port skew at SS              21.9 ps       16.6 ps
lane utilization             54.05%        54.42%
lane scan chain lengths      665, 666      713, 714
SLVT share, lane and strip   8.9%, 9.9%    5.0%, 6.1%
lane power on the workload   78.9 mW       79.7 mW
strip power on the workload  650.2 mW      656.8 mW
===========================  ============  ============

The second bank of sections and the counts of releases owed take the
lane's eight chains from 5,324 stages in all to 5,708.

Left open
---------

* After a restart, after the lane is enabled, or after a lost DMRS symbol
  whose slot number differs from the next, a lane's count of releases owed
  can fall short, and the slot numbers decide alone. With two or four slots
  a frame and the top more than a slot behind, that first list can still be
  misled by an old release.
* The first slot waits for a word written after the first allocation. If no
  enabled lane writes one within the first allocated slot (no RU sends it,
  or every ring is full), the top counts from a later ``strobe_slot`` and
  runs a slot off, and with no word at all it never starts. An RE of a
  section allocated before a stop, sent after it, anchors the count too, and
  a first word written within about ten cycles of the next ``strobe_slot``
  is counted against that one. The plan states what this asks of the RUs.
* After a drop the top walks the remaining given-up symbols as zeros, about
  227, before it is in step with the strobes again.
* ``credit_overflow`` rests on one drop: about 275 credits are pending at
  its peak, 8 short of a second drop. The frame taken off past 126 pending
  skips and a lane's count stopping at 63 are exercised by no bench run.
