Choice of KEEP
==============

The first synthesis of both levels (SS, 1.0 GHz, registers kept under their
RTL names, lane as a black box at the top) was run with ``KEEP`` at 3 and at
2. The lane does not depend on ``KEEP``.

=====  ==============  ===========  ================  ==================
KEEP   top cells       top area     lane cells        strip cells
=====  ==============  ===========  ================  ==================
3      32,673          4,874 um2    24,112            225,569
2      29,309          4,395 um2    24,112            222,205
=====  ==============  ===========  ================  ==================

The plan expects about 18,000 cells at the top and about 195,000 across the
strip. ``KEEP = 2`` comes nearer on both counts, so ``ulc_pkg`` now sets it,
and the output rate is unchanged. The top is still well above its estimate:
the egress FIFO alone takes about 7,500 cells of enable multiplexers, and the
hub datapath about 13,800. Both counts are within the sign-off size limit of
1.5 times the locked planned size (54,000 at the top, 66,000 a lane).

The bench passes every run with ``KEEP = 2`` (sign-off bench check, 60 s,
``FIGURE du_re_per_kcycle 1000``). The vectors follow ``KEEP`` as read from
``ulc_pkg``.
