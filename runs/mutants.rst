Mutants of the first landing
============================

The sign-off mutation check drew 30 mutants over all modules and 20 more in
control logic, on the RTL of commit ``5df5750`` with ``KEEP = 3``. It passed
both bars (``PASS mutants 2 of 2 items``, 782 s on 8 cores) and left five
survivors.

======  =========================================  ==========================================  ===============================
number  change                                     cause                                       answer
======  =========================================  ==========================================  ===============================
6       ``lane_squarer.sv``: one Booth digit's     squares off by -64, -48 or +64 for some     caught: ``reset_each`` gives
        sign bit inverted                          inputs, which moves LP only, and LP          two lanes identical DMRS, so
                                                   matters only through the ranking            they tie on every PRB
28      ``lane_refgen.sv``: ``zc_length`` never    no LTE run had lane 6 enabled               caught: ``lte`` enables lane 6
        written                                                                                and makes it the strongest
29      ``lane_estimator.sv``: ``held_last``       the held value is read only while           unreachable, proved
        forced to 1 in one-port cycles             ``held`` is set, and no one-port RE can
                                                   arrive then
94      ``lane_estimator.sv``: ``held_exponent``   extra loads happen only while ``held`` is   unreachable, proved
        loaded whenever no one-port RE arrives     clear or in the cycle that reads it
95      ``lane_ingress.sv``: reset value of a      the same reset clears the entry's valid     unreachable, proved
        section table field                        bit, and every write that sets it also
                                                   writes the field
======  =========================================  ==========================================  ===============================

Each new test was shown to catch its mutant on a copy of the RTL with the
mutation applied by hand to one lane, and to pass on the unchanged RTL. For
29 and 94 a model check (PDR) of the estimator with the mutation proved that
the held value equals the original whenever it is used. The same check fails
within 65 steps when the guard is removed, so the proof is not vacuous. For
95 a miter of ``lane_ingress`` against the mutant was proved from a zero
start with free inputs. The proofs ran on scratch copies and are not part of
the repository.

The bench's ten runs still take about 30 s together.

Second draw
-----------

The second draw ran on the RTL of commit ``cbe795b``. It passed both bars
and left six survivors. Three of them are now caught by the bench. The other
three cannot change an output, which is proved for 93 and argued for 27
and 103.

======  =========================================  ==========================================  ===============================
number  change                                     cause                                       answer
======  =========================================  ==========================================  ===============================
27      ``lane_estimator.sv``: ``pipeline_busy``   the datapath clock gate of lane 4 stays     unreachable, argued, and the
        stuck at 1                                 open, which costs power only                estimator's outputs are equal
                                                                                               in every run
93      ``lane_estimator.sv``: ``held_exponent``   the same change as survivor 94 of the       unreachable, proved again
        loaded whenever no one-port RE arrives     first draw
103     ``lane_buffer.sv``: ``est_address_row``    the row register of lane 6 follows the      unreachable, argued, not
        loaded in every cycle                      request stage, which matters only while a   proved
                                                   read waits
107     ``lane_ingress.sv``: ``entry_first_prb``   the bench held ``alloc_data`` at the last   caught: ``alloc_data`` carries
        written in every cycle                     word while ``alloc_valid`` was low, so      noise while ``alloc_valid`` is
                                                   lane 7 rewrote the same value               low
108     ``ulc_timing.sv``: ``free_low`` never set  no run reached ``free_threshold`` while a   caught: ``skew`` ends with a
                                                   lane was still missing                      slot that starts at the
                                                                                               threshold without lane 5
110     ``lane_estimator.sv``: ``queue_result``    no run asserted ``rst_n`` with lane 4       caught: ``lte`` ends with
        not cleared by ``rst_n``                   enabled after a PRB count that is not a     ``rst_n`` and one more slot
                                                   multiple of four
======  =========================================  ==========================================  ===============================

Tests added
~~~~~~~~~~~

The testbench now drives a random word on ``alloc_data`` whenever
``alloc_valid`` is low. The allocation port registers its data in every
cycle, so the noise reaches every lane's section table. Mutant 107 then
writes it into a live entry, and the PRBs of that section land in the
wrong place.

``lte`` ends with ``rst_n`` alone and one more slot. Its four slots estimate
45 PRBs, which leaves the result pointer of each estimator at 1. The
mutant keeps that value while the head and tail pointers return to 0, so
lane 4 files power and noise under the wrong PRBs. An all-ones start did
not expose it before, because the estimator's state then decodes as
``DRAIN`` and the flush clears the pointer during the first reset.

``skew`` ends with a slot after a reset, with the threshold at 3000 words
again and lane 5 three symbol periods later than the stated window allows.
Lane 5 still sends every RE, but the earliest lanes reach the threshold
first, so the slot starts without it. Lane 5 is given a strong channel so
that any slot that waits for it selects it. The generator marks such
symbols with the new ``missed`` option of a lane, which sends them but
keeps them from the model. The reset is needed because the silent slot
before it leaves every lane lost, so the next slot opens at once and a new
configuration would never come into force.

Each mutant was applied by hand to a copy of the RTL, in the instance the
draw named (lane 7 for 107, the timing unit for 108, lane 4 for 110).

=======  ==============  ===========================================  ==================
mutant   run             on the mutant                                unchanged RTL
=======  ==============  ===========================================  ==================
107      workload        ``BENCH FAIL too many mismatches``           ``BENCH PASS``
107      backpressure    ``BENCH FAIL too many mismatches``           ``BENCH PASS``
107      dmrs            ``BENCH FAIL too many mismatches``           ``BENCH PASS``
108      skew            ``BENCH FAIL too many mismatches``           ``BENCH PASS``
110      lte             ``BENCH FAIL too many mismatches``           ``BENCH PASS``
=======  ==============  ===========================================  ==================

Unreachable mutants
~~~~~~~~~~~~~~~~~~~

Mutant 93 is the change that the first draw numbered 94. The PDR check of
the estimator was run again on the current RTL and proved that the held
exponent equals the original whenever it is used. It fails at step 13 when
the ``held`` guard is removed.

Mutant 27 keeps the gate of ``datapath_clk`` open. The gate closes only
when the control state is idle, the reference generator is ready, no word
is requested or outstanding, the result queue is empty and every valid bit
of the pipeline is clear. With the gate open the mutant goes on clocking
the pipeline's data registers, but they are read only under valid bits,
and those stay clear until the gate would open anyway. The outputs of
lane 4's estimator were recorded in every cycle of all ten runs, on the
unchanged RTL and on the mutant, from an all-ones start with seed 1 and
from a random start with seed 3. The two records are identical. A PDR
miter of the two estimators, with the estimator's two protocol checks
taken as assumptions, was still undecided at frame 18 when its limit of
1700 s ran out.

Mutant 103 lets ``est_address_row`` follow the request stage while a read
waits. The row used differs from the original only if the read waits while
the next word is already in the request stage and that word lies in
another row. Two things keep this from happening:

* The top releases a lane's statistics with the last item of a slot, a few
  cycles before that item's buffer reads. The estimator's first read then
  follows the top's last read by at least 72 cycles in every run of the
  bench, because the reference generator must prepare first. Only a staged
  write to the same bank can hold an estimator read back, and the staged
  writes of a lane are at least six cycles apart, so a read waits at most
  one cycle.
* A word reaches the request stage in the cycle its predecessor enters the
  address stage only at the start of a pair. Pairs start at even ring
  addresses, because region bases are even, so the word that waits and the
  one behind it share a row.

In the bench runs, and in scratch variants with many small sections,
every read that waited with a word behind it had that word at the next
address, so none of them diverged. A model of the estimator
with the buffer's request and address stages, in which a read may be held
back in any cycle but never in two running, was left undecided by PDR at
frame 5 after 25 minutes, because the estimator reaches its first request
only after the reference generator has prepared. The first point above is
a measured margin, not a proof, so 103 stays open until the estimator's
start-up time is bounded by a check.

Bench time
~~~~~~~~~~

==========================  =========  =========
runs                        before     after
==========================  =========  =========
all ten, sum of walltimes   27.4 s     33.7 s
``skew``                    5.0 s      5.6 s
``lte``                     1.3 s      1.7 s
==========================  =========  =========

The second figure was measured while proofs ran on the same machine. The
sign-off bench check passed (``PASS bench 14 of 14 items passed``), and
every run also passed from random starts with seeds 2 and 5. The
mutation check itself was not run again.

Still surviving in the sign-off draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A landing check of the committed tree after these tests (sign-off mutation
check in a clean clone, all-ones start, 740 s) still reports 108 as a
survivor, together with 27, 93 and 103. Its run of ``skew`` passes there
with the mutant on, while the mutation applied by hand to
``force_free_threshold`` fails it. The sign-off's mutant therefore differs
from the hand-made one in a way that was not found, and 108 is listed as
open.

The difference was found later, in the mutated netlist that the sign-off
command writes for its draw (``mutants/mutated.v`` of the strip's whole
run of commit ``37773c6``): its stuck-at-0 sits on the comparison of one
lane only, ``buf_free[3] <= force_free_threshold`` under
``force_enable[3]``, while the change by hand had held the comparison at 0
for every lane. In the ``skew`` run lanes 0 to 4 all run ahead of lane 5
and reach the threshold together, so any other lane still raises
``free_low``. The ``skew`` run now ends with seven more segments, one for
each lane but 5, in which that lane alone is enabled ahead of lane 5, which
lags beyond the window (commit ``e03aa40``). Made by hand for lanes 0, 3
and 7 alone, the change fails ``skew`` at the first output of that lane's
segment; the design was not changed.
In the strip's next whole run (commit ``57e39a1``, with the vectors of
the new ``skew`` run), the sign-off draw caught 108 in ``skew``; its
survivors are 27, 29, 93 and 103, each a row of ``signoff/pending``.

Lane's own draw
---------------

The sign-off of ``ulc_lane`` draws 30 mutants over all of the lane's modules
and 20 more in its control logic, and runs each in all eight copies of the
lane through the top's bench. On the RTL of commit ``e41f866``, with
``KEEP = 2``, it caught 23 of the 30 (76.7%, 85% needed) and 15 of the 20
(75%, 70% needed), in 724 s on four cores. After the tests below the same
draw catches 27 of 30 (90%) and 17 of 20 (85%) and the check passes
(``PASS mutants 2 of 2 items passed, 382 s``). The RTL was not changed.

======  =========================================  ==========================================  ===============================
number  change                                     cause                                       answer
======  =========================================  ==========================================  ===============================
0       ``lane_squarer.sv``: in the squarer of     adds 2**25 only to differences from -1536   caught: ``dmrs`` ends with a
        ``delta_i``, bit 14 of row 5's inverted    to -1025, which need two ports near full    slot of noise alone on two-port
        multiple stuck at 1                        scale                                       sections
3       ``lane_refgen.sv``: shifts of 12 and more  no run sent a shift above 11                caught: ``lte_wide`` sends
        reduced by 14 instead of 12                                                            shifts 13 to 15
14      ``lane_refgen.sv``: one input of a carry   shows only at some phases of 64 or more,    caught: the 21-PRB section of
        of the phase adder inverted                depending on R, and no estimated section    ``lte_wide``
                                                   of ``lte`` had one
18      ``lane_refgen.sv``: another carry of the   needs two of phase bits 6 to 8 at once, a   caught: the 21-PRB section of
        same adder stuck at 0                      phase of 192 or more                        ``lte_wide``
19      ``lane_buffer.sv``: ``held_valid`` set in  matters only if the first read after a      unreachable, argued
        every cycle out of reset                   reset is neither RE 0 nor RE 6
23      ``lane_buffer.sv``: ``read_pending``       ``buf_data`` takes the held word in cycles  unreachable, argued
        stuck at 1                                 that follow no read, which the top never
                                                   uses
28      ``lane_estimator.sv``: the result queue    the queue pops a cycle late, which loses a  unreachable, argued
        pops on ``!update_ready``                  result only if the next one is complete
                                                   while the update still runs
92      ``lane_estimator.sv``: ``!ref_ready``      the datapath clock gate stays open while    unreachable, argued
        inverted in ``datapath_enable``            the estimator is idle, which costs power
                                                   only
94      ``lane_ingress.sv``: ``entry_symbol`` of   the field is used only through entries      unreachable, proved
        the section table not cleared by           whose valid bit the reset clears
        ``rst_n``
96      ``lane_buffer.sv``: the estimator's read   in no run did a staged write and an         caught: ``lte_wide``
        blind to a staged write in its bank        estimator read meet in a bank
103     ``lane_buffer.sv``: ``sweep_index`` stuck  only entry 0 is swept, which shows only     open, argued
        at 0                                       when a key that has not been written for
                                                   32,768 words is released
107     ``lane_ingress.sv``: ``list_slot`` loaded  the bench held ``ru_tag`` at its last       caught: ``ru_tag`` and
        in every cycle                             value while ``ru_valid`` was low, so the    ``ru_data`` carry noise while
                                                   slot copied was the right one               ``ru_valid`` is low
======  =========================================  ==========================================  ===============================

Tests added
~~~~~~~~~~~

The testbench drives a random word and tag on every RU port while its
``ru_valid`` is low. The lane registers the port and looks the tag up in
every cycle, so between REs the lookup names random entries of the section
table. Mutant 107 copies the slot of that entry into the slot the estimator
works on, so the NR reference is seeded from the wrong slot or the lane
reports its statistics for a slot that the top is not waiting for. The
allocation port already carried such noise.

``dmrs`` ends with a third slot in which every lane receives noise alone,
mostly clipped at full scale, on two sections with two ports. A despread
pair is then the sum of two estimates of up to 512 in size, and in 33 places
over the six lanes the difference of two pairs falls from -1025 to -1449.
Mutant 0 adds 2**25 to the square of a difference from -1536 to -1025. One
port never reaches that range, since its differences stay above -1024.

``lte_wide`` is a new run of four lanes on a 25-PRB LTE carrier. Its DMRS
sections have 25, 21 and 4 PRBs. With N_ZC of 293 and 251 the phase of the
Zadoff-Chu recursion reaches 250 and more, where that of the 12-PRB sections
of ``lte`` (N_ZC of 139) stops at 138, and only the 21-PRB section gives the
phases that mutants 14 and 18 need. The sections carry cyclic shifts 13, 14
and 15. The specification gives ``n_cs`` as 0 to 11, but its formula takes
``shift * n`` modulo 12, the lane reduces a shift of 12 or more by 12, and
the model follows the formula, so the run checks that reduction, which
mutant 3 breaks. This pins behaviour that the specification does not
require.

The RUs of ``lte_wide`` are not held back by the DU side, so symbols 4 to 6
arrive while the estimator reads symbol 3, and staged writes meet its reads
in the same bank. Gaps of 1 to 3 cycles in 8 on the lanes keep moving the
writes against the reads, and the two meet in a bank seven times in the run,
against never in the ten other runs. Mutant 96 then lets the estimator read
a bank in the cycle in which the bank is written, and the word it receives
is not the one it asked for.

Every data RE of ``lte_wide`` has exponent 15. Because ``S`` is rounded down
to a multiple of 1024 before its reciprocal, two kept weights can sum to up
to 33,784, and a kept pair near full scale then needs ``E = 16``. Six PRBs
reach the compressor's upper clamp. The generator counts them and fails if
there are none, which it did with the data at exponent 14. A shift one bit
short at the clamp (``30 - emax`` made ``29 - emax`` in ``ulc_compress.sv``)
fails the run, so the bench gap of the upper clamp is closed.

Each caught survivor was applied by hand to a copy of the RTL, mutant 0 in
the squarer of ``delta_i`` alone, and failed at the same cycle as the draw's
own mutant on the same vectors. The last row is the fault of the compressor
above.

=======  ==============  ===========================================  ==================
mutant   run             on the mutant                                unchanged RTL
=======  ==============  ===========================================  ==================
0        dmrs            ``BENCH FAIL too many mismatches``           ``BENCH PASS``
3        lte_wide        ``BENCH FAIL too many mismatches``           ``BENCH PASS``
14       lte_wide        ``BENCH FAIL too many mismatches``           ``BENCH PASS``
18       lte_wide        ``BENCH FAIL too many mismatches``           ``BENCH PASS``
96       lte_wide        ``BENCH FAIL too many mismatches``           ``BENCH PASS``
107      dmrs            ``BENCH FAIL too many mismatches``           ``BENCH PASS``
107      lte_wide        ``BENCH FAIL too many mismatches``           ``BENCH PASS``
clamp    lte_wide        ``BENCH FAIL too many mismatches``           ``BENCH PASS``
=======  ==============  ===========================================  ==================

Unreachable mutants
~~~~~~~~~~~~~~~~~~~

Mutant 94 keeps ``entry_symbol`` through ``rst_n``. A miter of
``lane_ingress`` against the mutant, from a zero start with free inputs,
compares every output in every cycle, and the RE fields toward the buffer
only while ``re_valid`` is set, since the buffer reads them only then. PDR
proved it in 7 s (invariant at frame 19). With the RE fields compared in
every cycle the same check fails at frame 4, where a lookup after a reset
returns the old symbol on ``re_key``.

Mutant 19 sets ``held_valid`` from the first cycle after a reset instead of
the first memory read. The flag only lets a read of RE 1 to 5 or 7 to 11
reuse the held word. The scheduler gives each lane that it reads all twelve
requests of an item, from RE 0, because the kept set that gates them is held
from S+7 to S+19, and ``rst_n`` clears the scheduler with the lanes. The
first read after a reset is therefore RE 0, which reads the memory whatever
the flag says.

Mutant 23 loads ``buf_data`` in every cycle, also with the held word in
cycles that follow no read. The combiner picks a lane's ``buf_data`` only at
R+4 of a read of that lane, and multiplies an unused slot by a weight of 0,
so no output of the top sees those cycles. The lane's own outputs do differ.

Mutant 28 pops the result queue in the cycle after the statistics unit has
taken the head, instead of in the same cycle. It loses a result only if the
next one is complete while that update still runs. An update takes 7 cycles,
8 when a read of the top blocks one of its memory accesses, since the top
reads the statistics once an item, every 12 cycles at the most. Results come
at least 12 cycles apart, the issue time of one PRB in NR (24 in LTE).

Mutant 92 opens the gate of ``datapath_clk`` whenever the reference
generator is ready, which it is in every cycle in which the control state is
idle. The mutant therefore only clocks the datapath while it has nothing to
do, as survivor 27 of the second draw did. Those registers are read under
valid bits or hold carry-save sums whose value the extra clocks keep, and
the reference pipeline refills during the preparation of the next slot.

Mutant 103 stops the sweep at entry 0, so dead entries of the symbol base
table stay valid. No read of the bench named a dropped entry, and a dead
entry can be read only once the ring has been overrun four times and the
tail is dragged. Its release moves the tail only if the tail has run 32,768 words or
more past the entry, so that the 16-bit comparison wraps. The release goes
to every lane, so a lane that has not received that symbol for so long does
see it, but that takes about 200,000 cycles of traffic, beyond the bench's
time, and 103 stays open.

Mutants 19, 23, 28, 92 and 103 were also applied by hand to copies of the
RTL that keep a hash of every output of each lane in every cycle. For 19,
28, 92 and 103 the hashes of all eight lanes equal those of the unchanged
RTL in all eleven runs. For 23 they differ, and every run passes. In every
run no result waited for the statistics unit, no first read of a lane after
a reset named RE 1 to 5 or 7 to 11, and the reference generator was ready in
every idle cycle. These are records of the bench's runs, not proofs. The
miter and the records ran on scratch copies that are not part of the
repository.

Bench time
~~~~~~~~~~

==========================  =========  =========
runs                        before     after
==========================  =========  =========
all, sum of walltimes       16.3 s     17.4 s
``dmrs``                    0.5 s      0.8 s
``lte_wide``                           0.6 s
==========================  =========  =========

The figures are the best of three runs in a row on a shared machine, whose
sums varied by up to 11%. The sign-off bench check passed at both levels
(``PASS bench 14 of 14 items passed`` for the lane, 15 of 15 for the top),
and its eleven runs took 24.8 s and 19.6 s, four at a time. Every run also
passed in the simulator and from random starts with seeds 2 and 5. The
gate-level and coverage checks were not run.
