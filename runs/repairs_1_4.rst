Release 1.4: the lane ring's late regions, and a new layout
===========================================================

Release 1.4 mends the defect that a probe found in release 1.3's repair of
late regions (item 6 of the repairs in release 1.3's run record). The RTL is
release 1.3's with one change in ``lane_buffer``; the register map and ``ID``
(0x554C4302) are unchanged. The change sits in the lane, so the lane was
hardened again and the strip laid out again on it from the RTL.

The defect
----------

Release 1.3 kept a release that found no live region, and its sweep then
freed any live region whose key was the kept one or up to one slot before
it. The key is ``{slot[0], symbol}``, so in a lane more than a slot ahead of
the top's releases the next slot's symbols after the released one have keys
in that range too. In the probe (8 PRBs, three lanes, the DU holding the top
from symbol 3 of slot 6 for 17 strobes, lane 1 missing symbol 5 of slot 6),
that release found no live region in lane 1, the sweep freed lane 1's slot 7
symbols 6 to 9, and the tail passed every unread region of slots 6 and 7.
The top's reads of them counted as overwrites (``LANE_STATUS1`` 0x14b, 0
expected) and the free space read too high.

The repair
----------

``lane_buffer`` now follows the lane's place against the releases in one
flag, ``behind``, with the last allocated key and two flags that say whether
an allocation and a release have been seen since the configuration came into
force (seven flops more):

* a release that finds a live region clears ``behind``;
* one that finds none sets it if it was set, or if the last allocation,
  counted on from the release before, falls short of this release;
* the first allocation after the released key clears it;
* the first release after a configuration comes into force sets it if the
  lane allocated nothing since, or if its last allocation lies within one
  slot before the released key.

The sweep frees a live region whose key is the released one or up to one slot
before it only while ``behind`` is set. The specification (plan, Buffer
memory) states the rule and the two lanes that the key's one slot bit leaves
untold.

Two simpler repairs were tried on the way and failed the bench cases below:
keeping ``head`` with the kept release and freeing only regions taken after
it (the repair that release 1.3's record suggested) fails the first case,
since lane 1 takes slot 7's symbols 10 to 13 after the release; and keeping a
release only while the lane holds at most one region, with that ``head``,
fails the third.

Bench cases
-----------

The former listed miss ``ring_ahead`` joined the ``few_lanes`` run as three
segments (``ring_ahead_segment`` in the scenario generator), each ending with
the status counters read back:

=====================================================  ===============================================
segment                                                fails on
=====================================================  ===============================================
the DU holds the top from symbol 3 for 17 strobes;     release 1.3's lane (``LANE_STATUS1`` 0x228); the
lane 1 holds the aliasing regions at the release       repair with every release that finds no live
                                                       region setting ``behind``
the DU holds the top from symbol 6 for 20 strobes,     the repair without the end of ``behind`` at the
a 300-cycle symbol deadline and lane 1's symbol 6      first allocation after the released key
sent 150 cycles late: lane 1 is behind at the          (``LANE_STATUS1`` 0x1f8)
release and takes the aliasing regions in the hold
lane 1 loses symbols 5 to 13 of slot 6 and all but     the repair that keeps ``head`` and judges the lane
its DMRS symbol 7 of slot 7: it holds that one         by its backlog (``LANE_STATUS1`` 0x3c)
region at each release of slot 6 from symbol 5 on
=====================================================  ===============================================

Every bench run passes with the repair. ``make misses`` has no run left.

Bench cases for the first release and a lane behind
----------------------------------------------------

The rules for the first release after a configuration comes into force and
the rule that a lane behind stays behind were held by no case above: copies
of the RTL with each changed passed every bench run. Two segments of the
``late_lane`` run, added in the commit after the repair's records, hold
them. In each, lane 6 is
five symbol periods late for three slots at 48 PRBs, after ``CONTROL.run``
is cleared and set again: once when the lane has sent everything, so that
the first releases find it with nothing allocated since, and once while it
still sends the last slot, so that its last allocation lies within a slot
before the first release. At each release its last allocation lies four
symbols before the release before. Every bench run passes on release 1.4's
RTL, and each of these copies fails ``late_lane`` with its ring filled:

* a lane behind judged again by its last allocation at each release;
* nothing allocated since the configuration taken as not behind;
* the last allocation within a slot before the first release taken as not
  behind.

A copy that takes the lane as behind at the first release whatever its last
allocation still passes. It differs only where the lane has lost that symbol
and holds a live region with a key up to one slot before the release, which
is a region of a symbol before the first one combined, never read, or one of
the lanes that the key's slot bit leaves untold.

Release run
-----------

The release run ``release_1_4`` (one ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` of ``1a17655`` in a clean checkout, 27 December
21:55 to 28 December 02:35 UTC) gave ``SIGNOFF PASS ulc_lane`` (27 passed)
and ``SIGNOFF PASS ulc`` (29 passed), and every step of the gate passed
(``runs/signoff/release_1_4.txt``). A first release run of ``e0173dd``
stopped when its machine was shut down during the strip's sign-off and gave
no result.

===========================  ============  ============
figure                       release 1.3   release 1.4
===========================  ============  ============
lane setup at SS             +29.4 ps      +20.4 ps
lane hold at FF              +10.1 ps      +12.9 ps
strip setup at SS            +10.5 ps      +28.6 ps
strip hold at FF             +11.7 ps      +11.5 ps
port skew at SS              33.3 ps       21.9 ps
lane utilization             53.96%        54.05%
lane scan chain lengths      664, 665      665, 666
SLVT share, lane and strip   18.1%, 17.6%  8.9%, 9.9%
strip power on the workload  649.6 mW      650.2 mW
===========================  ============  ============

The repair's seven flops take the lane's eight chains from 5,317 stages in
all to 5,324.

Left open
---------

* As stated in the specification, a lane that trails the releases by a slot
  or more keeps its late regions until the ring is freed past them, and at the
  first release after a configuration comes into force a lane that lost that
  symbol and runs more than a slot ahead can have regions freed early.
