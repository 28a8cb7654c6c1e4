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

