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
        sign bit inverted                          inputs, which moves LP only, and LP         two lanes identical DMRS, so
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

Argued survivors on the frozen RTL
----------------------------------

Nine survivors of the two draws were still argued rather than tested or
proved: 27, 29, 93 and 103 of the strip's draw and 19, 23, 28, 92 and 103 of
the lane's. Five of them are now caught by a bench of the lane alone or
decided by a proof, and the other four stay argued, with their reasons
below. The RTL was not changed.

Checks bound into the design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Checks were first written as a file bound into the design. One saw every
clock gate cell and failed when a gate stayed open for two cycles while the
strip had no work, which holds after a reset until the first RE or
allocation is accepted. Another saw every lane's read port and failed when
``buf_data`` changed in a cycle that was not three cycles after ``buf_rd``.
They named only ports and cell pins, so they also held in the flattened
netlists of the mutation check. Applied by hand to scratch copies, mutant 27
(lane 4 alone), mutant 92 and mutant 23 failed all eleven runs, and the
unchanged RTL passed them. The sign-off command's design check refuses such
a bench, so the file was not committed.

::

  FAIL  design       13 of 14 items passed, 7 s
          fail bench/inside: 3 places where the bench reaches inside the design: tb/ulc_checks.sv:132 bind ulc, tb/ulc_checks.sv:133 bind ICGx1_ASAP7_75t_R, tb/ulc_checks.sv:134 bind ulc_lane

A bench of the strip sees only the strip's ports, where the clock gate
mutants change nothing, so 27 and 92 went to the proofs below.

The lane's own bench
~~~~~~~~~~~~~~~~~~~~

``tb/ulc_lane_tb.sv`` drives one lane on its own ports, at 273 PRBs in NR,
and checks every result itself. It is an extra bench of the lane's
sign-off, so the lane's mutation check runs it in every mutant beside the
strip's eleven runs. Its three parts run in this order.

==========  ============================================================  =======
part        what it does                                                  answers
==========  ============================================================  =======
read port   twelve REs of PRB 0 are written, then read back in a          19, 23
            scrambled order that begins with RE 3, with noise on the
            read port between reads; each read must match its RE and
            ``buf_data`` must hold until the next read
ring        one RE of symbol 5 of slot 0, then 40 symbols of one RE,      103
            each released at once; the release of symbol 5, whose
            entry the tail has passed by 43,680 words, must leave
            ``buf_free`` at 4096
statistics  a DMRS symbol of 273 PRBs, with reads of PRB 0 holding the    28
            statistics port for 1,000 cycles during the estimation;
            every PRB must be valid afterwards
==========  ============================================================  =======

The strip never makes these accesses. Its first read after a reset is RE
0, its statistics reads come once an item, and it releases only symbols that
it has combined, so this bench pins behaviour of the lane that the strip
does not use. ``tests/cases/test_lane_bench.py`` (``make test-lane-bench``)
runs the bench on the RTL and on the four mutants, each applied by hand to a
scratch copy.

======  ========================================  ====================================================================
mutant  change                                    on the mutant
======  ========================================  ====================================================================
19      ``held_valid`` set in every cycle         ``BENCH FAIL read of RE 3 gave 000000, expected 262e8a``
23      ``read_pending`` stuck at 1               ``BENCH FAIL read of RE 3 gave 258400, expected 262e8a``
28      ``update_taken`` on ``!update_ready``     ``BENCH FAIL PRB 9 has no valid statistics after the estimation``
103     ``sweep_index`` stuck at 0                ``BENCH FAIL buf_free 0 after the release of a dead symbol``
======  ========================================  ====================================================================

The unchanged RTL passes (``BENCH PASS``), in the simulator and in
Verilator. The bench takes about 19,700 cycles, 0.05 s in Verilator. It runs
only in the mutation check, so the strip's eleven runs and their time are
unchanged.

Proofs
~~~~~~

``tests/cases/proofs/mutant_miter.py`` generates a miter of one module and a
copy with the mutation, on the same inputs from a start of zeros, and
asserts that every output is equal in every cycle. SymbiYosys runs it with
``abc pdr``, and only a PASS counts. An undecided run, an error or the time
limit fails the check. The estimator's clock gates are modelled by
``tests/cases/proofs/icg_model.sv``, which takes the enable on the falling
edge instead of by a latch. Its miter runs under multiclock with every input
taken through a register on ``clk``, so that no input can reach a gate's
enable between edges. ``make proof-mutants`` runs the two decided cases and
``make proof-mutants-estimator`` the three undecided ones, which are listed
misses.

=======================  ========  ==============================================  ====================================
case                     survivor  miter                                           verdict
=======================  ========  ==============================================  ====================================
ingress_reset_bit        strip 29  ``lane_ingress``, every output                  PASS, 10 s
ingress_symbol_unreset   lane 94   ``lane_ingress``, RE fields under ``re_valid``  PASS, 11 s
estimator_held_exponent  strip 93  ``lane_estimator``, every output, reset in      undecided, 40 min, frame 78
                                   the first cycle
estimator_busy           strip 27  the same, with the estimator's four checks      undecided, 40 min, frame 27
                                   as assumptions
estimator_ref_ready      lane 92   the same as for 27                              undecided, 40 min, frame 80
=======================  ========  ==============================================  ====================================

The three undecided cases were run once more for three hours each, side by
side (``python3 tests/cases/proofs/mutant_miter.py --timeout 10800 CASE``,
one case a run, at the flow of ``a294795``, 16:19 to 19:19 UTC on 26
December). Each ended ``TIMEOUT``, no verdict within 10,800 s, its last
log line at frame 79 (``estimator_held_exponent``), 21
(``estimator_busy``) and 82 (``estimator_ref_ready``). A longer run of the
same engine therefore did not decide them, and they stay listed misses.

Each kind of miter also runs on a bad input, which must end in a
counterexample (``make test-proof-mutants``).

==================================  ========================================  ================
bad input                           how it differs from the proof             verdict
==================================  ========================================  ================
ingress_reset_bit_unguarded         the section list written in every cycle   FAIL at step 2
ingress_symbol_unreset_unqualified  RE fields compared in every cycle         FAIL at step 4
estimator_ref_ready_unconstrained   92 without the estimator's checks         FAIL at step 28
==================================  ========================================  ================

For 29 the mutant's reset value of ``list_write_first_prb`` reaches the
section list only under ``list_write``, which the reset clears. With the
write made unconditional, ``section_first_prb`` differs by 256 two steps
after the reset.

Lane survivor 94 keeps ``entry_symbol`` through ``rst_n``. The buffer takes
every RE field of the ingress under ``re_valid`` alone, so those fields are
compared only while it is set. That step rests on a reading of
``lane_buffer``, not on a proof. Compared in every cycle, the fields differ
at step 4, where a lookup after a reset returns the old symbol on
``re_key``. The lane's earlier draw answered 94 with a proof on a scratch
copy, and it appeared again in the redraw below.

Without assumptions the estimator miters of 27 and 92 end in
counterexamples in which a word returns without a request. The open gate
then lets ``outstanding`` wrap, and ``abort`` differs. The estimator's own
checks forbid this, so they were taken as assumptions on the unchanged
copy: it is started only while idle, no word returns without a request, and
the despreading never overlaps a pending value. The last two are properties
of the estimator itself, which the benches check in every run and which no
proof covers. Even so, neither miter was decided within 40 minutes. The
miter of 93 needs no assumption beyond the reset. It was also left
undecided, by ``abc pdr`` after 40 minutes and by ``abc dprove``, run by
hand on the same model, after 458 s.

Draws after the changes
~~~~~~~~~~~~~~~~~~~~~~~

The lane's draw was run again with the same seed, with ``-j 4`` on the
first version of the bench and with ``-j 1`` on commit ``360fe8a``.

========================  ================  ==============  =======================
tree                      all modules       control logic   survivors
========================  ================  ==============  =======================
before                    27 of 30 (90%)    17 of 20 (85%)  19, 23, 28; 92, 94, 103
bench without statistics  29 of 30 (96.7%)  18 of 20 (90%)  28; 92, 94
``360fe8a``               30 of 30 (100%)   18 of 20 (90%)  92, 94
========================  ================  ==============  =======================

::

  PASS  mutants      2 of 2 items passed, 924 s
          note: all: 90.0% by the design's own bench alone, which is what binds at a release
          note: control: 85.0% by the design's own bench alone, which is what binds at a release

The first redraw took 289 s. An extra bench does not count at a release,
where the strip's bench alone gives 90% and 85% against bars of 85% and
70%. Of the two survivors, 94 is proved above and 92 stays open.

The strip's draw was not run again, since none of its benches changed. Its
survivors stay 27, 29, 93 and 103, of which 29 is now proved.

Still open
~~~~~~~~~~

Four survivors stay argued, each a row of ``signoff/pending``.

* Strip 27 and lane 92 open the estimator's datapath clock gate while it has
  no work. No port of the lane or the strip changes, sign-off refuses a
  bench that looks at the gate, and the miter was undecided within its
  limit even with the estimator's checks as assumptions.
* Strip 93 writes ``held_exponent`` in cycles that are not captures. The
  argument of the second draw stands, and its miter was undecided.
* Strip 103 lets ``est_address_row`` follow the request stage while a read
  waits. It rests on the measured margin of the second draw. Only reads of
  the top can hold a lane's estimator read back for more than a cycle. The
  lane's own bench could make such reads, but the strip's draw does not run
  it, and no proof was attempted.

The estimator miters take 40 minutes each on one core, so CI does not run
them. CI runs the lane bench's test, the two decided proofs and the bad
inputs, in about three minutes.

Release 1.3
~~~~~~~~~~~

The repairs changed the lanes' ingress, buffer, statistics and estimator
and the top's timing unit, scheduler and register file, so both draws were
run again by the release run (``release_1_3``), with the same seeds.

=====  ================  ==============  ==================
draw   all modules       control logic   survivors
=====  ================  ==============  ==================
strip  29 of 30 (96.7%)  17 of 20 (85%)  27; 92, 100, 103
lane   30 of 30 (100%)   18 of 20 (90%)  92
=====  ================  ==============  ==================

The lane's figures count the lane's own bench as an extra bench. By the
strip's bench alone, which binds at a release, the lane's draw catches 90%
in both groups, against bars of 85% and 70%.

The strip's 92 is the mutant numbered 93 before (``valid5 && odd_now`` in
``held_exponent``'s logic), renumbered by the redraw. Its 100 is the ECO
draw's survivor 100 of release 1.2 (``valid_s6`` stuck at 1 as the load
condition of ``kept_mask``), which now stands in the strip's own draw, and
stays argued without a proof, because one would span ``ulc_select``,
``ulc_sched`` and ``ulc_timing``. The strip's 29 (the reset value of
``list_write_first_prb``), a survivor of the CI draw of ``27e30cc``, is
proved by ``make proof-mutants`` (case ``ingress_reset_bit``), which CI
runs. The argument of 103 rests on a margin measured on release 1.2's RTL,
which was not measured again.

Release 1.4
~~~~~~~~~~~

The repair of the lane's ring changed ``lane_buffer`` alone, and the
release run (``release_1_4``) ran both draws again with the same seeds.

=====  ================  ==============  ==================
draw   all modules       control logic   survivors
=====  ================  ==============  ==================
strip  29 of 30 (96.7%)  17 of 20 (85%)  27; 92, 100, 103
lane   30 of 30 (100%)   18 of 20 (90%)  92, 95
=====  ================  ==============  ==================

The strip's survivors are those of release 1.3, with 103 now at line 436
of ``lane_buffer.sv``. The lane's draw counts the lane's own bench as an
extra bench and catches 90% in both groups by the strip's bench alone. Its
92 is the survivor of release 1.3. Its 95 (``rst_n`` held high for
``entry_symbol`` in ``lane_ingress``) is the mutant that ``make
proof-mutants`` proves to change no output (case
``ingress_symbol_unreset``), which CI runs.

The margins of 103's argument were measured again on release 1.4's RTL by
``make probe-margins``, which binds a monitor into every lane of each bench
run (run ``probe_margins_1_4``, ``runs/probe_margins_1_4.txt``). No read of
the top fell between two reads of an estimation. Staged writes held
estimator reads back in the ``dmrs``, ``late_lane`` and ``lte_wide`` runs
(624 cycles in all), each for one cycle, and in none of those cycles did
the next word lie in another row. The top's reads held none. The
estimator's first read after a release followed the top's last read of the
slot by at least 72 cycles in NR estimations, as before, but by only 18
cycles in an LTE estimation of the ``lte_wide`` run (lane 3, cycle 9,533),
whose first request comes 30 cycles after its launch. The second draw's
"at least 72 cycles in every run of the bench" therefore held only for the
runs of that time. The argument still rests on measured figures, not on a
bound, and 103 stays open.

Release 1.5
~~~~~~~~~~~

The repairs of release 1.5 changed ``lane_ingress``, ``ulc_timing``,
``ulc_sched``, ``ulc_alloc`` and ``ulc``, and the release run
(``release_1_5``) ran both draws again with the same seeds. CI drew the
same strip mutants with the same survivors on the release commit.

=====  ================  ==============  ====================
draw   all modules       control logic   survivors
=====  ================  ==============  ====================
strip  28 of 30 (93.3%)  17 of 20 (85%)  10, 27; 93, 101, 104
lane   30 of 30 (100%)   18 of 20 (90%)  92, 94
=====  ================  ==============  ====================

The strip's 27, 93, 101 and 104 are release 1.4's 27, 92, 100 and 103,
numbered anew in this draw. Its 10 is new: of the
sixteen compares that set the first slot's window bits when the top takes
its credits (``ulc_timing.sv:419``), it inverts the one of symbol 14. That
bit exists only with ``symbols_per_slot`` of 15, outside the
specification's carriers (14 and 7), and with 14 symbols a slot or fewer no
strobe, landing or pointer reads it. A bench case with one lane, 15
symbols a slot and a first slot whose only section lies in symbol 14
failed with the mutant and passed without it (symbol 14 sent as zeros,
output 158,941), and was not added, because it tests a carrier that the
specification does not give. The mutant stays open as ``mutant_10``,
argued without a proof.

The lane's 92 is release 1.4's 92. Its 94 is release 1.4's 95, which
``make proof-mutants`` proves to change no output (case
``ingress_symbol_unreset``); the proof now takes about three minutes, since
the lane's ingress holds twice the section entries. The lane's draw catches
90% in both groups by the strip's bench alone.

The margins of 104's argument were measured again on release 1.5's RTL
(run ``probe_margins_1_5``, ``runs/probe_margins_1_5.txt``) and are those of
release 1.4: no read of the top fell between two reads of an estimation,
every held estimator read was held by a staged write for one cycle with
its next word in the same row, and the estimator's first read after a
release followed the top's last read by at least 18 cycles.

Release 1.6
~~~~~~~~~~~

The repairs of release 1.6 changed ``lane_ingress``, ``lane_buffer``,
``ulc_lane``, ``ulc_timing`` and ``ulc``, and the release run
(``release_1_6``) ran both draws again with the same seeds. The strip's
draw below is that of CI on ``47d9dd2``, the release commit, with the same
seed; the release run's own draw is in ``runs/signoff/release_1_6.txt``.

=====  ================  ==============  ======================
draw   all modules       control logic   survivors
=====  ================  ==============  ======================
strip  29 of 30 (96.7%)  16 of 20 (80%)  27; 94, 102, 103, 106
lane   30 of 30 (100%)   18 of 20 (90%)  92, 94
=====  ================  ==============  ======================

The strip's 27, 94, 102 and 106 are release 1.5's 27, 93, 101 and 104,
numbered anew in this draw. Release 1.5's 10, in the first slot's window,
is not a survivor of this draw, and its pending row is gone. The strip's
103 is new: it inverts bit 18 of the age of the first slot's
``strobe_slot`` that loads the slot deadline count when the top takes its
anchor in the cycle of a ``strobe_slot`` (``ulc_timing.sv:555``), so the
first slot's deadline counts as passed at once. The bench segment
``landing_at_strobe_slot`` (dmrs run, after the release commit) makes the
first landing fall one cycle before, at and one cycle after a
``strobe_slot``, with a slot deadline of two slots, and the top must wait
for the lanes' report of the first slot. With the mutant applied by hand
slot 5's symbol 13 goes out as zeros (output 337,173), and a draw with that
bench (``signoff run signoff/ulc.toml --only mutants``) catches 103 and
leaves 27, 94, 102 and 106 (29 of 30 and 17 of 20, 85%, run on
the bench of ``9dc0fbf``). The sub-case at the ``strobe_slot`` rests on
the present RTL's latency from an RE to its landing: a change of that
latency by a cycle needs the RU delay tuned again.

The lane's 92 and 94 are release 1.5's, 94 proved by ``make
proof-mutants`` (case ``ingress_symbol_unreset``), which CI ran on
``47d9dd2``. The lane's draw catches 90% in both groups by the strip's
bench alone.

The margins of 106's argument were measured again on release 1.6's RTL
(run ``probe_margins_1_6``, ``runs/probe_margins_1_6.txt``) and are those of
release 1.5, with the smallest gap of 18 cycles now also in run ``lte``.

Release 1.7
~~~~~~~~~~~

The repair of release 1.7 changed ``ulc_timing`` and ``ulc`` only, so the
lane's draw was not run again. A draw of the strip on ``223396c`` (the
repair, with its bench before the segment ``report_at_strobe_slot``),
``signoff run signoff/ulc.toml --only mutants`` in the main build, left 27,
94, 102, 104 and 107. Survivor 104 is release 1.6's 103 in the new anchor:
bit 18 of the age of the first slot's ``strobe_slot`` inverted where the top
takes its anchor in the cycle of a ``strobe_slot`` (``ulc_timing.sv:531``).
The anchor is now the first report, so ``landing_at_strobe_slot`` no longer
meets it. The segment ``report_at_strobe_slot`` (few_lanes run) spaces the
strobes 401 cycles apart, so that lane 0's report of slot 5 comes in the
cycle before slot 6's ``strobe_slot``, and lanes 1 to 3 report 40 cycles
later; with the mutant applied by hand the top starts slot 5 at once with
lane 0 alone (few_lanes, ``mismatch at output 75752``). A draw with the
bench of ``d8cb985`` catches 104:

=====  ================  ==============  ======================
draw   all modules       control logic   survivors
=====  ================  ==============  ======================
strip  29 of 30 (96.7%)  17 of 20 (85%)  27; 94, 102, 107
=====  ================  ==============  ======================

27, 94, 102 and 107 are release 1.6's 27, 94, 102 and 106, numbered anew.
The release run's own draw, on the bench of ``5e2e3d6``, is in
``runs/signoff/release_1_7.txt``. The segment rests on the present RTL's
latency from a landing to its report: a change of that latency by a cycle
needs the strobe spacing tuned again. The margins of 107's argument were
measured again on release 1.7's RTL (run ``probe_margins_1_7``,
``runs/probe_margins_1_7.txt``) and are those of release 1.6.
