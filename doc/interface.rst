Bobbinet-ULC interface
======================

Every transfer port is valid/ready: a word moves on a rising edge of ``clk``
where both are high. The strip holds ``du_valid`` and its word until
``du_ready`` takes it. The RU and allocation ports take a word only at an
edge where both are high, so a source may withdraw or change its word while
ready is low. The formats of RE, tag and allocation words, and the
order of REs, are those of the specification (`Data formats` in the
Bobbinet-ULC specification).

Top ports
---------

Every input is registered next to its pins and every output leaves a
register next to its pins.

==========================  ====  =====  ========  ======  =========  ====================================
port                        dir   width  clock     edge    budget     function
==========================  ====  =====  ========  ======  =========  ====================================
``clk``                     in    1                south              main clock, 1.0 GHz
``rst_n``                   in    1      async     west               main reset, active low
``ru_valid``                in    8      ``clk``   south   400 ps     RE valid, bit ``i`` for lane ``i``
``ru_ready``                out   8      ``clk``   south   400 ps     lane ``i`` accepts an RE
``ru_data``                 in    256    ``clk``   south   400 ps     RE word, bits ``32i+31:32i``
``ru_tag``                  in    64     ``clk``   south   400 ps     section tag, bits ``8i+7:8i``
``alloc_valid``             in    1      ``clk``   west    450 ps     allocation word valid
``alloc_ready``             out   1      ``clk``   west    450 ps     allocation accepted
``alloc_data``              in    64     ``clk``   west    450 ps     allocation word
``strobe_slot``             in    1      ``clk``   west    550 ps     start of a slot, with symbol 0
``strobe_symbol``           in    1      ``clk``   west    550 ps     start of a symbol
``du_valid``                out   1      ``clk``   east    500 ps     combined RE valid
``du_ready``                in    1      ``clk``   east    500 ps     DU accepts an RE
``du_data``                 out   32     ``clk``   east    500 ps     combined RE word
``du_tag``                  out   8      ``clk``   east    500 ps     ``{slot[3:0], symbol[3:0]}``
``pclk``                    in    1                west               APB clock, 100 MHz
``presetn``                 in    1      async     west               APB reset, active low
``apb_psel``                in    1      ``pclk``  west    4.0 ns     APB select
``apb_penable``             in    1      ``pclk``  west    4.0 ns     APB access phase
``apb_pwrite``              in    1      ``pclk``  west    4.0 ns     APB write
``apb_paddr``               in    12     ``pclk``  west    4.0 ns     byte address
``apb_pwdata``              in    32     ``pclk``  west    4.0 ns     write data
``apb_prdata``              out   32     ``pclk``  west    4.0 ns     read data
``apb_pready``              out   1      ``pclk``  west    4.0 ns     access complete
``apb_pslverr``             out   1      ``pclk``  west    4.0 ns     unmapped address
``scan_en``                 in    1      ``clk``   west    4.0 ns     scan shift enable
``test_mode``               in    1      ``clk``   west    4.0 ns     reset bypass, clock gates open
``scan_in``                 in    8      ``clk``   west    4.0 ns     chain inputs
``scan_out``                out   8      ``clk``   west    4.0 ns     chain outputs
==========================  ====  =====  ========  ======  =========  ====================================

Budgets are those of the functional mode. In scan shift every port has 4.0 ns
at 10 ns. No port is on the north edge.

Lane ports
----------

``ulc_lane`` has its RU port on the south edge, aligned with the top's pins
of that lane, and everything else on the north edge at the end nearer the
hub. Broadcast inputs are the same for every lane.

======================  ====  =====  ======  =====================================================
port                    dir   width  edge    function
======================  ====  =====  ======  =====================================================
``clk``                 in    1      north   main clock
``rst_n``               in    1      north   synchronous reset, released in one cycle for all lanes
``ru_valid``            in    1      south   RE valid
``ru_ready``            out   1      south   lane accepts an RE
``ru_data``             in    32     south   RE word
``ru_tag``              in    8      south   section tag
``alloc_valid``         in    1      north   allocation word valid (broadcast, always accepted)
``alloc_data``          in    64     north   allocation word (broadcast)
``cfg_valid``           in    1      north   configuration in force and ``CONTROL.run`` set (broadcast)
``cfg_enable``          in    1      north   this lane is enabled and ``CONTROL.run`` is set in the configuration in force
``cfg_lte``             in    1      north   LTE carrier (broadcast)
``cfg_cell_id``         in    10     north   cell identity (broadcast)
``cfg_n_prb``           in    9      north   PRBs of the carrier (broadcast)
``cfg_iir_shift``       in    3      north   smoothing shift (broadcast)
``stats_rd``            in    1      north   statistics read (broadcast)
``stats_prb``           in    9      north   PRB to read; with ``stats_release``, bits 4:0 give the slot released (broadcast)
``stats_release``       in    1      north   the top is done with the statistics of slot ``stats_prb[4:0]``, once for each slot started or skipped, in slot order (broadcast)
``stats_data``          out   25     north   ``{sn[11:0], sp[11:0], valid}``, three cycles after ``stats_rd``
``stats_ready``         out   1      north   the update for ``stats_slot`` is complete and the top has not released that slot
``stats_slot``          out   5      north   slot of the last complete update
``buf_rd``              in    1      north   buffer read of one RE for this lane
``buf_key``             in    5      north   ``{slot[0], symbol[3:0]}`` (broadcast)
``buf_stream``          in    1      north   stream (broadcast)
``buf_prb``             in    9      north   PRB (broadcast)
``buf_re``              in    4      north   RE in the PRB, 0 to 11 (broadcast)
``buf_data``            out   22     north   ``{exp[3:0], q[8:0], i[8:0]}``, three cycles after ``buf_rd``
``buf_release``         in    1      north   the top is done with symbol ``buf_release_key`` (broadcast)
``buf_release_key``     in    5      north   symbol released (broadcast)
``buf_landed``          out   1      north   one-cycle pulse: symbol ``buf_landed_key`` has landed
``buf_landed_key``      out   5      north   ``{slot[0], symbol[3:0]}`` of the landed symbol
``buf_free``            out   13     north   free ring words, 0 to 4096
``mon_overwrite``       out   1      north   one-cycle pulse: a read found an overwritten word
``mon_dropped``         out   1      north   one-cycle pulse: an RE with an unknown tag was dropped
``scan_en``             in    1      north   scan shift enable
``test_mode``           in    1      north   test mode
``scan_in``             in    8      north   chain inputs
``scan_out``            out   8      north   chain outputs
======================  ====  =====  ======  =====================================================

Registers
---------

The registers sit behind APB at the byte addresses below. A read or write
of any other address completes with ``apb_pslverr`` high and changes
nothing. Reserved bits read as 0. Reads of status registers insert wait
states until a fresh copy of the ``clk`` side's counters has crossed.

The map is at revision 2 (release 1.2), which ``ID`` tells apart from
revision 1 (release 1.1). Revision 2 adds ``CONTROL.single`` and changes
nothing else. In revision 1, ``ID`` reads 0x554C4301, bit 1 of ``CONTROL``
is reserved (written data is dropped and it reads as 0), and the selection
always keeps up to ``KEEP`` lanes.

=========  ===================  ====  ===========  ==========================================================
address    register             type  reset        fields
=========  ===================  ====  ===========  ==========================================================
``0x000``  ``ID``               RO    0x554C4302   design identity and revision
``0x004``  ``CONTROL``          RW    0            ``[0] run``, ``[1] single``
``0x008``  ``LANE_ENABLE``      RW    0            ``[7:0]`` lane enable
``0x00C``  ``CELL``             RW    0            ``[9:0] cell_id``, ``[16] lte``
``0x010``  ``CARRIER``          RW    0x140E0111   ``[8:0] n_prb``, ``[19:16] symbols_per_slot``, ``[28:24] slots_per_frame``
``0x014``  ``SMOOTHING``        RW    2            ``[2:0] iir_shift``
``0x018``  ``FREE_THRESHOLD``   RW    64           ``[12:0]`` free ring words
``0x01C``  ``SYMBOL_DEADLINE``  RW    0x10000      ``[19:0]`` cycles
``0x020``  ``SLOT_DEADLINE``    RW    0x40000      ``[19:0]`` cycles
``0x024``  ``STATUS``           RO    0            ``[0] in_force``
``0x028``  ``ZERO_SYMBOLS``     RO    0            ``[15:0]`` symbols sent as zeros, saturating
``0x040``  ``LANE_STATUS0``     RO    0            ``[15:0]`` overwrites, ``[31:16]`` dropped REs, saturating
...        ...                  ...   ...          one a lane, ``0x040 + 4 * i``
``0x05C``  ``LANE_STATUS7``     RO    0
=========  ===================  ====  ===========  ==========================================================

The register file is copied to ``clk`` without pause by a four-phase
handshake. When its request and the synchronized acknowledge are both low,
the ``pclk`` side loads a held copy of the whole file and raises the request.
The ``clk`` side takes the copy on the synchronized request, samples its
counters into a snapshot eight cycles later and raises the acknowledge, which
falls again with the request. While ``rst_n`` is asserted it raises the
acknowledge without taking the copy, over a snapshot of the cleared counters.
A status read is answered from that snapshot.
A new copy comes into force only between slots. While it waits,
``STATUS.in_force`` is 0 and the RU and allocation ports are not ready.

``n_prb``, ``lte`` and ``cell_id`` are changed only while ``CONTROL.run``
is 0. ``LANE_ENABLE``, ``CONTROL.single``, ``SMOOTHING``, ``FREE_THRESHOLD``
and the deadlines can change at any time and take effect at the next slot
start.

While a configuration with ``CONTROL.single`` set is in force, the selection
keeps one lane for each PRB and stream instead of up to ``KEEP``: the first
of the ranking, or the lowest-numbered lane of the mask when no lane of the
mask has a valid statistics word. That lane gets weight one (32768), and only
its buffer is read. The mask, the ranking, the rule for an empty mask, the DU
order and both latency bounds are those of the selection with ``single``
clear (`Selection` in the Bobbinet-ULC specification).

Changes in traffic
~~~~~~~~~~~~~~~~~~

A write to ``LANE_ENABLE``, ``CONTROL`` or any other register while a slot
is being combined starts a copy that differs from the configuration in force.
The strip finishes the slot in progress under the configuration that it
started with, and the new one comes into force between that slot and the
next. Beyond the start of the next slot and the readiness of the ports the
specification leaves this open, and the outcomes below are those of the RTL.

====================  ==================================================================
item                  outcome
====================  ==================================================================
ports                 From the cycle the differing copy reaches ``clk``, the allocation port
                      is not ready and ``STATUS.in_force`` is 0. The RU ports close two
                      cycles later, because their ready passes the spine and the lane
                      input registers. They stay so until the first RE of the slot's last
                      symbol has left the DU port. REs and allocations offered meanwhile
                      are not accepted.
slot in progress      Keeps its live lanes and the rest of the configuration that it
                      started with. Each remaining symbol starts under the rules of live
                      lanes, so a symbol that the live lanes landed before the ports
                      closed is combined as usual, even from a lane that the change
                      disables. In a slot with live lanes, a symbol that none of them
                      landed starts ``symbol_deadline`` cycles after its own strobe. In a
                      slot without live lanes each symbol starts once its strobe has come.
sent                  Every symbol of the slot in progress, in full. A symbol that no live
                      lane landed is sent as zeros.
counted               ``ZERO_SYMBOLS`` counts each zero symbol. REs that were not accepted
                      count neither as dropped nor as overwrites.
coming into force     When the top has issued the last buffer read of the slot. The RU
                      ports that the new configuration enables, and the allocation port if
                      ``CONTROL.run`` is 1, are ready a few cycles later and before the
                      last RE of the slot has left the DU port. The next slot's live lanes
                      are decided under the new configuration.
``CONTROL.run`` to 0  The slot in progress is finished as above, and nothing is sent after
                      it. The ports stay not ready. While the stop is in force every lane
                      is held disabled. It drops its report and the DMRS lists that it has
                      not started, and an estimation under way finishes and writes its
                      statistics without reporting its slot, so a restart takes no report
                      from before the stop. The stop clears every lost mark, so each
                      enabled lane is waited for in the first slot after the restart. Once
                      ``CONTROL.run`` is 1 again, combining restarts at symbol 0 of the
                      slot named by the first allocation accepted after that, with credits
                      counted as at the first start (`Arrival and combining` in the
                      Bobbinet-ULC specification). The strobes of the stopped slot that
                      came meanwhile count as at a first start.
``CONTROL.single``    Every PRB of the slot in progress is selected and weighted under the
                      value that the slot started with. The next slot's PRBs are selected
                      under the new value, from its first symbol.
lane disabled         The lane keeps its statistics, and is ranked on them again once it
                      is enabled and live. It gives up the DMRS symbols that it has not
                      started and its ready report, and finishes an estimation under way
                      without reporting it. Its first DMRS symbol after it is enabled again
                      waits for no release.
====================  ==================================================================

A reset of ``presetn`` alone changes the register file in the same way, so
its reset values wait for the end of the slot in progress as a write would.
``CONTROL.single`` then reads 0 from the first access after the release, and
comes into force as 0 with ``CONTROL.run`` at 0.

Ports in use
------------

``ru_ready`` is high while the lane is out of reset, its statistics sweep is
done, ``cfg_valid`` is high and the lane is enabled. A lane accepts one RE a
cycle and never holds the RU off for any other reason: a full ring is
overwritten, and a read of an overwritten word is counted in
``LANE_STATUS.overwrites``. The top's reads of a symbol that it has given up
(`Special cases` in the Bobbinet-ULC specification) can count there too.

``alloc_ready`` is high while the configuration is in force and
``CONTROL.run`` is 1. After ``rst_n`` it is first sampled high at the 1,027th
``clk`` edge after the first edge at which ``rst_n`` is high, which covers the
lanes' statistics sweep. An accepted allocation reaches every lane's section
table after a fixed delay.

``du_valid`` and ``du_data`` leave registers at the east edge. ``du_ready``
is taken from its pin straight into the enables of the output register and
of a one-word skid register, and nowhere else. A registered ready would let
the port move a word only every other cycle.

Requests that meet
------------------

=====================================  ===============================================================
requests                               outcome
=====================================  ===============================================================
buffer read and write on one bank      The top's read goes first, then a staged write, which waits at
                                       most one cycle, then the estimator's read. A read of a word that
                                       is written in the same cycle returns the old word, and its
                                       sequence number shows it as overwritten if it belongs to a newer
                                       symbol.
statistics update and the top's read   The top's read goes first and the update's read-modify-write
                                       waits. The top reads a lane's words for a slot only after that
                                       lane has reported the slot ready, so no read of a live lane meets
                                       an update of that slot. Reads of lanes outside the mask are not
                                       used.
section table write and lookup         Both in one cycle on one entry: the lookup sees the old entry.
                                       The allocation lead of 8 cycles keeps this from happening to a
                                       section's own REs.
allocation and its section's first RE  The allocation must be accepted at least 8 cycles before the RE
                                       reaches the RU port. An RE whose tag finds no matching entry is
                                       dropped and counted in ``LANE_STATUS.dropped``.
APB write and the configuration copy   A write lands in the register file at once. The copy under way
                                       carries the file as it was when the copy began, and the next one
                                       carries the write. ``STATUS.in_force`` is 0 until the copy that
                                       carries the write has come into force.
APB status read and the counter copy   The read waits for a copy of the counters that was started
                                       after the read began, 3 to 21 ``pclk`` cycles.
=====================================  ===============================================================

Resets
------

========  ==================  ==========================================================================
reset     minimum length      a reset of this domain alone
========  ==================  ==========================================================================
rst_n     16 ``clk`` cycles   Clears the lanes (rings, section tables, statistics, which are swept to
                              invalid after release) and the top's ``clk`` logic (combining sequence,
                              live lanes, credits, counters). The register file keeps its values and is
                              copied again, and the ports become ready once it is in force. Status
                              reads go on completing during the reset, within a status read's wait,
                              and return the cleared counters (``STATUS.in_force`` 0) without
                              ``apb_pslverr``. The copy handshake runs through the reset, so the first
                              copy after release is taken as soon as it is requested.
presetn   4 ``pclk`` cycles   Returns the register file to its reset values. The next copy brings them
                              into force (``CONTROL.run`` is then 0, so the RU and allocation ports
                              become not ready, and the stop clears every lost mark). The reset file
                              has ``LANE_ENABLE`` 0, so every lane gives up its DMRS symbols and
                              report as a disabled lane does, and an estimation under way finishes
                              on the carrier it started with. ``apb_pready`` is low from the first
                              ``pclk`` edge of the reset until it is released.
========  ==================  ==========================================================================

Either reset may be asserted in any cycle, also in the middle of a copy
between the clocks. No port accepts a transfer while the logic behind it is
in reset. ``rst_n`` reaches the hub and the lanes through one spine
register, so ``ru_ready`` and ``alloc_ready`` fall at the second ``clk``
edge after it is asserted, and a word taken at the first edge is cleared with
the rest of the logic. The egress is reset through the same register, so
``du_valid`` also falls at the second edge. A word that the DU takes at the
first or the second edge is the next word of the combined stream, and the
first word after the release is the first RE of the first slot combined
after the reset. ``apb_pready`` falls at the first ``pclk`` edge of
``presetn``. After a reset of ``presetn`` alone the RU and allocation ports
stay ready for the few ``clk`` cycles until the reset register file has
crossed, since the logic behind them is not in reset.
