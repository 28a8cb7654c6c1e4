Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each finding below held for the plan as first written. The table gives
the failing case, its severity, the fix now in the specification and the
test or run that covers it. The runs are those of the top-level testbench
(``tb/ulc_tb.sv``), named by their ``+test`` argument.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - The buffer read for PRB ``p`` was issued two cycles after its statistics
       read, five cycles before its kept set existed, so requests named the
       previous PRB's lanes and data met the previous PRB's weights.
     - serious
     - The buffer request follows its statistics read by eight cycles. Kept set
       and weights wait in a two-entry queue tagged by PRB and switch at the
       PRB boundary in the data. Both latency bounds still hold.
     - ``workload`` (kept set and weights change on every PRB); latency
       assertions in ``ulc_select`` and ``ulc_combine``
   * - R2
     - With RUs on lanes 0 and 1 only and ``KEEP = 3``, a dead lane with a
       cleared noise word was kept and took a weight near one. After power-up
       the smoothing blended with an unwritten word.
     - serious
     - Only live lanes are ranked, at most ``min(KEEP, live)`` are kept, ties
       go to the lower index and noise is floored at one LSB. Each statistics
       word has a valid bit, is swept after reset and is never blended when
       invalid. With no live lane the symbol is sent as zeros and counted. The
       SRAM wrappers have the project's own simulation model.
     - ``few_lanes``; the four-state simulation
   * - R3
     - With one RU unplugged, a time-out sized for the largest skew let the
       live lanes overwrite the first words of symbol 0 in every slot.
     - serious
     - A symbol starts once every live lane has landed it or once any lane's
       free space falls to a threshold. A lane that has not reported the slot
       ready by then is lost for the slot. The largest skew follows from the
       threshold.
     - ``skew`` (an RU removed in mid-traffic, one at the largest skew)
   * - R4
     - After ``rst_n`` alone the ``clk`` side lost the cell identity while the
       register file kept it, so every lane used the wrong reference until
       software wrote the register again.
     - serious
     - The ``clk`` side copies the whole register file without pause, and the
       RU and allocation ports are ready only while the configuration in force
       equals the register file.
     - ``reset_each``, ``reset_min``
   * - R5
     - A one-PRB LTE grant uses a table-defined base sequence, not Zadoff-Chu,
       so its noise read about twice its received power.
     - serious
     - LTE sections of one or two PRBs are not estimated, and their PRBs keep
       their statistics. The specification states this as a limitation.
     - ``lte`` (sections of one, two and three PRBs)
   * - R6
     - An additional DMRS symbol at 11 rewrote the statistics while the top was
       reading them, so one slot mixed two selections.
     - serious
     - Only the slot's first DMRS symbol is estimated. Later DMRS symbols are
       combined as data, so one selection holds for the whole slot.
     - ``dmrs`` (DMRS at 2 and 11, channel changed between them)
   * - R7
     - With two DMRS ports in one CDM group the adjacent differences measured
       the second port, so noise read about ``2 * |h1|**2``.
     - serious
     - The allocation carries the port count of the CDM group. With two
       ports each cover pair is despread before differencing.
     - ``dmrs``, ``lte`` (two-port sections)
   * - R8
     - Strobes captured at the spine's centre left about 407 ps for the port
       buffer and 760 um of wire, which M4 misses.
     - minor
     - Every input is registered next to its pins and every output leaves a
       register next to its pins. Strobes and allocations are registered at the
       west end and reach the hub after a fixed delay.
     - placed timing of the port paths; floorplan check of pin sides
   * - R9
     - Two-high SRAM columns in a 188 um lane left channels of 6.8 um of row,
       too narrow for tapped rows, so no cell could sit at the SRAM pins.
     - minor
     - Three back-to-back pairs of three-high columns give four channels of
       about 22 um, with the statistics SRAMs at the north end.
     - the lane's placed floorplan, taps and the floorplan check

Findings of the second review
-----------------------------

These cases were found on the plan after the first round. Each held for the
plan, and each fix is in the specification and the reference model.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - S1
     - The allocation carried neither the LTE cyclic shift nor the NR CDM
       group. With shift 6 in the grant and a reference at shift 0, adjacent
       estimates alternate in sign and the noise reads about twice the signal.
     - serious
     - The allocation word carries the cyclic shift (LTE) and the CDM group
       (NR). Both drive the reference and the DMRS subcarriers.
     - ``lte`` (shifts 6 and 3), ``dmrs`` (CDM group 1)
   * - S2
     - A live lane that lost symbol 7 was still kept for it and returned old
       ring words with its large weight.
     - serious
     - Each symbol combines the live lanes that have landed it when it starts.
       The mask holds for the whole symbol.
     - ``late_lane``
   * - S3
     - With every enabled RU silent, neither start condition could occur and
       output stopped for good.
     - serious
     - A third start condition: a deadline counted while the top holds the
       symbol's strobe credit. At the deadline the symbol is combined from the
       lanes that have landed it, or sent as zeros.
     - ``skew`` (every RU silent)
   * - S4
     - A newly enabled lane with an invalid word for a PRB was live and kept,
       and its floored noise gave it almost all the weight.
     - serious
     - Only lanes with a valid word are candidates. If no lane of the mask has
       one, the lowest-numbered lanes of the mask are kept with equal weights.
     - ``late_lane``
   * - S5
     - After a deferred estimation, the top could read statistics that the
       estimators had not yet written, mixing two selections in one slot.
     - serious
     - A lane reports a slot ready only after its last statistics write for
       that DMRS symbol, and the slot starts on those reports.
     - ``late_lane``
