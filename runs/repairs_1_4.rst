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

Left open
---------

* The branches for the first release after a configuration comes into force
  (nothing allocated since, or the last allocation within a slot before the
  release) and the rule that a lane behind stays behind are held by no bench
  case on their own: copies of the RTL with each of them changed pass every
  bench run. A lane that is behind at a restart, or that falls behind and
  stays behind for more than the ring holds with no release finding a live
  region, would show them.
* As stated in the specification, a lane that trails the releases by a slot
  or more keeps its late regions until the ring is freed past them, and at the
  first release after a configuration comes into force a lane that lost that
  symbol and runs more than a slot ahead can have regions freed early.
