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
