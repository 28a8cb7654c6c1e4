Bobbinet-ULC specification
==========================

Bobbinet-ULC combines the uplink of up to eight 2T2R radio units (RUs) that
serve one shared cell. Each RU feeds a lane, which buffers the RU's block
floating point (BFP) stream and estimates per-PRB signal and noise power from
the DMRS. Once the RUs' DMRS symbols have landed and been estimated, the top
reads every lane's statistics in lockstep, keeps the best ``KEEP`` lanes per
PRB, weights them by their noise and sends one combined RE per cycle to the
DU-side packetizer.

The design is one strip in ASAP7 at 1.0 GHz: eight copies of the hardened
lane ``ulc_lane`` (``u_lane0`` to ``u_lane7``) and the top's own logic in
``ulc``. ``KEEP`` (2 or 3) is set in ``ulc_pkg``, and the delivered design
has 2.

Carriers
--------

The design serves one carrier at a time, set by the configuration registers.

========================  ==========  ==========
item                      NR          LTE
========================  ==========  ==========
bandwidth                 100 MHz     20 MHz
PRBs (``n_prb``)          273         100
subcarrier spacing        30 kHz      15 kHz
symbols a slot            14          7
slots a frame             20          20
symbol period at 1 GHz    35,714 cy   71,428 cy
DMRS                      type 1      all REs
reference                 Gold, QPSK  Zadoff-Chu
========================  ==========  ==========

Other PRB counts from 1 to 273 are accepted. In LTE a slot is the 0.5 ms
half subframe, with its DMRS in symbol 3.

Data formats
------------

RE word
~~~~~~~

The RU ports and the DU port carry the same 32-bit RE word. An RE is
``mantissa * 2**exponent``. The exponent is the same for the 12 REs of one
PRB of one stream.

=========  ==========  ================================================
bits       field       meaning
=========  ==========  ================================================
8:0        ``i``       in-phase mantissa, two's complement
17:9       ``q``       quadrature mantissa, two's complement
21:18      ``exp``     block exponent, 0 to 15
22         ``stream``  receive stream of the RU, 0 or 1
31:23      reserved    sent as 0, ignored on input
=========  ==========  ================================================

Order on an RU port
~~~~~~~~~~~~~~~~~~~

For every symbol of every slot the RU sends every PRB of the carrier, stream
0 first, then stream 1. The sections of a symbol partition the PRBs. Within
one stream, each section's REs arrive together, PRBs ascending and the 12
REs of a PRB ascending by subcarrier, and sections arrive in ascending PRB
order. ``ru_tag`` carries the section's tag on every RE. Symbols arrive in
order. An RE whose tag names no current section is dropped and counted.
Gaps between REs are allowed anywhere.

A symbol is *landed* in a lane once all ``24 * n_prb`` of its REs have been
written to the ring. A symbol whose first RE arrives before the previous
symbol has landed leaves the previous one unlanded for good.

Allocation word
~~~~~~~~~~~~~~~

The C-plane handler sends one allocation word for each section of each
symbol on the allocation port. The top broadcasts it to every lane.

=========  ===============  ==============================================
bits       field            meaning
=========  ===============  ==============================================
7:0        ``tag``          section tag, as on ``ru_tag``
12:8       ``slot``         slot number in the frame, 0 to 19
16:13      ``symbol``       symbol in the slot
25:17      ``first_prb``    first PRB of the section
34:26      ``prb_count``    PRBs in the section, 1 to 273
38:35      ``dmrs_symbol``  first DMRS symbol of the slot
39         ``dmrs``         the section carries DMRS in ``dmrs_symbol``
40         ``two_ports``    two DMRS ports share the section's CDM group
44:41      ``shift``        LTE: cyclic shift ``n_cs``, 0 to 11. NR: bit 41
                            is the CDM group, bits 44:42 are 0
63:45      reserved         0
=========  ===============  ==============================================

Every allocation of one slot gives the same ``dmrs_symbol``. A lane holds 16
sections, entry ``tag[3:0]``; a new allocation overwrites the entry. A tag
must not be reused for another section until the RU has sent every RE of the
section that it named. The allocation lead is given under
`Pipeline budgets`_.

Estimation
----------

Only the slot's first DMRS symbol is estimated. A section is estimated when
its ``symbol`` equals ``dmrs_symbol``, ``dmrs`` is set and, in LTE,
``prb_count`` is 3 or more. LTE sections of one or two PRBs use the base
sequences of 3GPP TS 36.211 section 5.5.1.2, which are not Zadoff-Chu. They
are buffered and combined but not estimated, and their PRBs keep their
statistics. PRBs outside estimated sections also keep their statistics.
Multi-user arrangements other than two ports in one CDM group (NR frequency
cover, LTE cyclic shifts six apart) are outside this specification.

All arithmetic below is on integers. ``>>>`` is an arithmetic shift right
(floor), ``bitlen(x)`` is the position of the highest set bit plus one
(``bitlen(0) = 0``).

NR reference
~~~~~~~~~~~~

The Gold sequence ``c(n)`` is that of 3GPP TS 38.211 section 5.2.1
(``Nc = 1600``), initialised with

``c_init = (2**17 * (14 * slot + dmrs_symbol + 1) * (2 * cell_id + 1) + 2 * cell_id) mod 2**31``

(``n_SCID = 0``). DMRS RE ``i`` (0 to 5) of PRB ``p`` sits on subcarrier
``2 * i + g`` of the PRB, where ``g`` is the CDM group, and uses sequence
index ``m = 6 * p + i``. PRB numbers count from the carrier's PRB 0. The
reference is ``r = (1 - 2 * c(2m)) + j * (1 - 2 * c(2m + 1))``, a point of
magnitude ``sqrt(2)``. The least-squares estimate is

``h = y * conj(r)``, that is ``h.i = y.i * r.i + y.q * r.q`` and
``h.q = y.q * r.i - y.i * r.q``,

on the mantissas ``y`` of the RE.

LTE reference
~~~~~~~~~~~~~

For a section of ``M = 12 * prb_count`` REs, ``N_ZC`` is the largest prime
below ``M``. Group and sequence hopping are off, so ``u = cell_id mod 30``,
``v = 0`` and ``q = floor(N_ZC * (u + 1) / 31 + 1/2)``, computed exactly as
``floor((2 * N_ZC * (u + 1) + 31) / 62)``. RE ``n`` (0 to ``M - 1``, counted
from the section's first RE) has ``m = n mod N_ZC`` and

``phi(n) = (q * m * (m + 1) / 2) mod N_ZC``.

The reference phase, in units of ``2**-24`` turn, is

``Phi(n) = (-phi(n) * R + ((shift * n) mod 12) * T) mod 2**24``

with ``R = floor((2**24 + N_ZC / 2) / N_ZC)`` (``floor((2**25 + N_ZC) / (2 * N_ZC))``)
and ``T = 1398101``. The table index is
``a = ((Phi(n) + 2**15) >> 16) mod 256``, and with the quarter-wave table
``QW[k] = round(255 * cos(pi * k / 128))`` for ``k`` from 0 to 64
(half away from zero):

========================  ================  ================
``a``                     ``cos(a)``        ``sin(a)``
========================  ================  ================
0 to 64                   ``QW[a]``         ``QW[64 - a]``
65 to 128                 ``-QW[128 - a]``  ``QW[a - 64]``
129 to 192                ``-QW[a - 128]``  ``-QW[192 - a]``
193 to 255                ``QW[256 - a]``   ``-QW[a - 192]``
========================  ================  ================

``r = cos(a) + j * sin(a)``, and the estimate is scaled back by the table's
gain: ``h.i = (y.i * r.i + y.q * r.q) >>> 8``,
``h.q = (y.q * r.i - y.i * r.q) >>> 8``.

Power and noise of a PRB
~~~~~~~~~~~~~~~~~~~~~~~~

For each stream ``t`` of the PRB, ``h[0]`` to ``h[M-1]`` are the estimates of
its DMRS REs in subcarrier order (``M = 6`` in NR, 12 in LTE) and
``|x|**2 = x.i**2 + x.q**2``.

With one port:

* ``P_t = sum |h[k]|**2`` over ``k = 0 .. M-1``
* ``N_t = sum |h[k+1] - h[k]|**2`` over ``k = 0 .. M-2``

With two ports, each cover pair is despread first, ``a[k] = h[2k] + h[2k+1]``
and ``b[k] = h[2k] - h[2k+1]`` for ``k = 0 .. M/2 - 1``:

* ``P_t = sum (|a[k]|**2 + |b[k]|**2)``
* ``N_t = sum (|a[k+1] - a[k]|**2 + |b[k+1] - b[k]|**2)`` over ``k = 0 .. M/2 - 2``

The streams are summed at the scale of their exponents ``e_t``:
``P = (P_0 << 2*e_0) + (P_1 << 2*e_1)`` and likewise ``N``. Both are then
taken to a base-2 logarithm with six fraction bits:

``L(x) = 64 * (bitlen(x) - 1) + (((x << 6) >> (bitlen(x) - 1)) & 63)`` for
``x >= 1``, and ``L(0) = 0``.

``LP = L(P)`` and ``LN = L(N)``, 12 bits each. ``L(0) = L(1) = 0`` is the
noise floor of one LSB.

Smoothing
~~~~~~~~~

Each lane keeps, for every PRB, a word with ``valid``, ``sp`` (smoothed
``LP``) and ``sn`` (smoothed ``LN``). An estimated PRB updates it:

* when ``valid`` is 0: ``sp = LP``, ``sn = LN``, ``valid = 1``
* otherwise ``sp = sp + ((LP - sp) >>> s)`` and ``sn = sn + ((LN - sn) >>> s)``,
  where ``s`` is ``iir_shift`` (0 to 7)

After a reset every word is invalid. Each lane sweeps its statistics memories
to invalid before its RU port becomes ready.

Estimation runs from the ring once the DMRS symbol has landed and the top has
released the statistics of the slot before it, of the slot of the DMRS symbol
that the lane began before it, or of the slot itself. The first DMRS symbol
after a reset or after the lane is enabled waits for no release. The top
releases each slot that it starts or skips once, in slot order, and the lane counts
the releases still due before each DMRS symbol that it keeps. A release
counts by its slot number only once none is due. The lane takes two DMRS
symbols that it began in turn to be one slot apart, or two slots if their
slot numbers are equal, and starts the count at its first DMRS symbol after a
configuration comes into force or the lane is enabled. If none is due when a
DMRS symbol begins and the last release since the one before began has
another slot number, only the symbol's own release is counted, because the
top has then passed the slot before it. The count can therefore fall short
after a restart, after the lane is enabled or after a lost DMRS symbol. A
release with the number of the symbol's own slot counts only if it came
after the allocations last moved on to a new slot, and one
with the number of the slot of the DMRS symbol begun before only if it came
after that symbol began. With a short count the release of an earlier slot
with the same number is then taken only when the top releases slot
``n - slots_per_frame`` after the allocations of the symbol's slot ``n`` have
begun, or slot ``p - slots_per_frame`` after the lane has begun the DMRS
symbol of the slot ``p`` before. The top is then more than
``slots_per_frame - 1`` slots behind the lane. The estimation uses the carrier (``n_prb``,
``cell_id`` and ``lte``) in force when its DMRS symbol began. Until it starts
the DMRS symbol waits in the ring. When
the last statistics word of the symbol has been written, the lane reports the
slot as ready, and the report stands until the top releases that slot or, if
the top has released it already, until the next estimation starts. If no
section of the symbol is estimated, the lane reports the slot once the symbol has landed and the previous slot is
released, and every PRB keeps its statistics. If a word of the DMRS symbol
was overwritten before the estimator read it, the estimation stops, the
statistics written so far stay, the slot is not reported ready, and the event
is counted.

Arrival and combining
---------------------

The top combines the symbols in order, one slot after another, starting with
symbol 0 of the slot named by the first allocation accepted after the
configuration comes into force; slots that no lane has reported by the
first report are given up, as below. Slot numbers wrap at
``slots_per_frame``.
Symbol strobes give the top credit: it starts no symbol before it has seen as
many ``strobe_symbol`` pulses as symbols it has started, counted from the
``strobe_slot`` of that slot. The timing unit pulses ``strobe_symbol`` (and
``strobe_slot`` with symbol 0) before the first RE of the symbol reaches any
RU port.

The strobes carry no slot number, so the top finds the ``strobe_slot`` of
the first slot through the first slot that an enabled lane reports ready
after the first allocation. The report names the slot in full, and a lane
reports a slot only once it has landed the slot's DMRS symbol. The top
dates the reported slot by that lane's last landing of a symbol of the
slot's parity: a symbol that lands before its own strobe has come in the
current slot belongs to the slot before the last ``strobe_slot``. The top
then holds the credits of every strobe from the reported slot's
``strobe_slot`` on, and the slot deadline of that slot counts from the same
``strobe_slot``; the top keeps the age of the last three ``strobe_slot``
pulses for this, and for a report more than two slots after its slot's
``strobe_slot`` the deadline counts from the third of them. This holds for
any lead of the first allocation, before or after the ``strobe_slot`` of its
slot, and for strobes that pause.

Before that report the top cannot tell which slot a ``strobe_slot`` belongs
to, and the DU gets nothing. The slots from the first allocated one to the
one before the reported slot are given up: the top releases them in slot
order like the skipped slots of a credit drop, sends none of them and counts
none of their symbols in ``ZERO_SYMBOLS``. RUs that send nothing of the
first slot or slots, or nothing that a lane reports, thus cost those slots
and no later one, for any ``n_prb``, and a slot that a lane has landed
without reporting it is given up with them, as it would have had no live
lane. Enabled lanes whose RUs never send leave the DU without output. With
no lane enabled no report can come, and the top begins at the first
``strobe_slot`` after the first allocation, taken as that of the first
allocated slot; each symbol then starts as soon as its credit is held
(`Live lanes`_).

Until the report the top keeps, for each lane, the symbols landed since the
``strobe_slot`` before the last one, and apart those landed since the last
``strobe_slot`` after their own symbol's strobe. When it takes the report,
a strobed symbol of the current slot counts as landed only if it landed
after its strobe, and a symbol of the slot before counts if it landed since
that slot's ``strobe_slot``. No RE reaches an RU port before its symbol's
strobe, so an RE of a section allocated before a stop that lands after the
restart counts for no symbol that it landed before, and it dates no report,
since the lane's own symbols of the reported slot land after it.

Strobes that a DU stall leaves pending are kept as credits, up to 255. A
strobe that finds 255 credits drops ``2 * symbols_per_slot`` of them, and the
top skips two more slots once the slot in progress is done. The dropped
symbols are more than two slots behind the strobes and would be given up
anyway, and the skip keeps the top in step with the strobes after a stall of
any length. A skipped slot is not sent and its symbols are not counted in
``ZERO_SYMBOLS``, but the top releases it like a slot that it sends, in slot
order, because the lanes count the releases. More than 126 pending skips lose
a whole frame of slots (``slots_per_frame``), which changes no slot number.

Live lanes
~~~~~~~~~~

At the start of a slot, the top waits until one of these holds:

1. every enabled lane that is not marked lost has reported the slot ready
2. the free ring space of some enabled lane is at most ``free_threshold``
3. ``slot_deadline`` cycles have passed since the strobe credit for the
   slot's symbol 0 came, or since the previous symbol started if that was
   later

Counting from the previous start keeps a top that runs behind from starting
a slot before the lanes, which estimate only after the previous release, can
report it.

The lanes that have reported the slot ready are *live* for the slot. A
report that a lane makes after the top has released its slot stands until
the lane's next estimation starts, and with two slots a frame its number is
that of the slot two later. The top therefore takes no report as ready at a
slot start if it was made while its number was that of the last slot
released. With two slots a frame this also holds back a lane that has lost
the previous slot's DMRS symbol and reports a slot before the top has
released the previous one, which is then not live for that slot.

Every other enabled lane is marked lost and is not waited for again until it
reports a later slot ready, for any ``slots_per_frame``. The top counts the
slots that it starts or skips after the one in which the lane was marked
lost, because with few slots a frame the numbers repeat within its lag. A
report counts once it names the slot that the top is combining or is to
start next and the top has moved on from the lost slot, or the slot before
that one and the top has moved on twice. The second case serves a top
without live lanes, which starts each slot before any lane can report it,
and it counts a report made after the slot's release as well. With two slots
a frame a lane that reports the lost slot only after the top has moved on
twice cannot be told from one that reports a later slot, so it is waited for
again, for at most the slot deadline.

Within the slot, symbol ``x`` starts when every live lane has landed it, or
under condition 2, or once ``symbol_deadline`` cycles have passed since the
strobe that gave its credit. Unlike the slot deadline, this count does not
wait for the previous start. The top times the deadlines of the four newest
credits whose deadline still runs, so a fifth strobe within one symbol
deadline ends the oldest one's at once, and ``symbol_deadline`` should stay
below four symbol periods. In a slot without live lanes each symbol starts
as soon as its credit is held, once the top has begun as given in
`Arrival and combining`_. The lanes combined in symbol ``x`` are the
live lanes that have landed ``x`` when it starts. This mask holds for the
whole symbol.

The largest arrival skew between RUs follows from ``free_threshold``. Once
its DMRS symbol ``d`` has landed, the earliest lane has
``4096 - 4 * n_prb * (d + 1)`` free words, and the slot starts at the latest
when that has fallen to ``free_threshold``. A later lane is live only if it
has landed its DMRS symbol and finished its estimation by then, so it may
trail the earliest lane by the time that lane takes to receive
``4096 - 4 * n_prb * (d + 1) - free_threshold`` words, less its own
estimation time. `Sizes and margins`_ gives the figure at the air rate.

Selection
~~~~~~~~~

For every PRB ``p`` of symbol ``x`` and each stream, the top reads every
lane's word for ``p`` in the same cycle. The candidates are the lanes of the
symbol's mask whose word is valid.

* Each candidate's figure is ``sinr = sp - sn`` (signed).
* Candidates are ranked by ``sinr``, highest first, ties to the lower lane
  index. The first ``min(KEEP, candidates)`` are kept.
* If no lane of the mask has a valid word, the lowest-numbered
  ``min(KEEP, lanes in the mask)`` lanes of the mask are kept with equal
  weights (their ``sn`` is taken as equal).
* If the mask is empty, every RE of the symbol is sent as zero and the
  symbol is counted in ``ZERO_SYMBOLS``.
* Revision 2: while a configuration with ``CONTROL.single`` set is in force,
  ``KEEP`` is taken as 1 in the two rules above, so one lane is kept and its
  weight below is one. Revision 1 has no ``single`` and always keeps up to
  ``KEEP`` lanes.

Weights of the kept lanes:

* ``lmin = min sn`` over the kept lanes, ``d_i = sn_i - lmin``
* ``r_i = ((128 - (d_i & 63)) << 9) >> ((d_i >> 6) + 1)`` (``r = 32768`` is one)
* ``S = sum r_i``, from 32768 to 98304
* ``inv = floor(2**31 / ((S >> 10) << 10))``
* ``w_i = (r_i * inv) >> 16``, at most 32768

Combining
~~~~~~~~~

For RE ``k`` of PRB ``p`` of stream ``t``, each kept lane ``i`` returns
mantissas ``m_i`` and exponent ``e_i``. With ``emax = max e_i``:

``acc = sum ((w_i * m_i) >>> (emax - e_i))``, for I and Q apart,

a value of ``acc * 2**(emax - 15)``.

Compression
~~~~~~~~~~~

The 12 combined REs of one PRB of one stream get one exponent. With ``A``
the OR of ``acc ^ (acc >>> 25)`` over the 24 values (I and Q of the 12 REs)
and ``s0 = max(0, bitlen(A) - 8)``:

* ``E = emax - 15 + s0`` and ``s = s0`` when that is 0 to 15
* ``E = 0`` and ``s = 15 - emax`` when it is below 0
* ``E = 15`` and ``s = 30 - emax`` when it is above 15

Each mantissa is ``sat9((acc + (s > 0 ? 2**(s-1) : 0)) >>> s)``, where
``sat9`` clamps to -256 .. 255. A zero symbol has mantissas 0 and ``E = 0``.

Output
~~~~~~

The DU port sends, for each symbol, stream 0 PRB 0 to ``n_prb - 1``, then
stream 1, 12 REs each, as RE words with ``stream`` set.
``du_tag = {slot[3:0], symbol[3:0]}``. While ``du_ready`` is high the port
sends one RE a cycle (1000 REs per kcycle) within a slot, wherever the next
symbol has landed in every live lane. Between slots it waits for the next
slot's reports.

Special cases
~~~~~~~~~~~~~

* A cycle with either strobe high gives one credit. This includes a
  ``strobe_slot`` alone and both strobes in the same cycle.
* A slot's live lanes are decided without a credit. Its symbol 0 then
  starts like any other symbol, once the live lanes have landed it and the
  credit is held.
* ``slots_per_frame`` must be even, because the lanes key a symbol by
  ``{slot[0], symbol}``.
* A section that reaches beyond ``n_prb`` is estimated up to ``n_prb - 1``.
* Each lane keeps the section lists of two DMRS symbols, with up to 16
  estimated sections in each. A third DMRS symbol takes the place of the
  older list unless that is being estimated, and otherwise of the newer one.
  A kept DMRS symbol not yet started when the next may start is given up,
  and one with more than 16 estimated sections is not kept. Each such slot
  reports no statistics in this lane, which is then not live for it. This
  happens only when the top is two slots late, when a lane begins a DMRS
  symbol after the top has released its slot, or when one DMRS symbol has
  more than 16 estimated sections, which it can have only by using a table
  entry twice.
* The top never takes another slot's landing or words for its own slot. A
  lane gives a symbol's key to the same symbol two slots later at that
  symbol's first RE, so the top gives up symbol ``x`` once the strobe of the
  symbol ``2 * symbols_per_slot - 1`` after it has come. A symbol given up
  before it starts is landed in no lane, the PRBs read after that are sent
  as zeros, and its release is not passed to the lanes, whose rings free it
  with the next release. A lane must therefore land each symbol before the
  strobe of the same symbol two slots later, and the strobes must come at
  least two cycles apart.
* The 4-bit sequence number in a buffer word misses an overwrite by the
  symbol sixteen symbols later. While the ring holds sixteen symbols or more
  (``n_prb`` of 64 or less) an overwrite can therefore go unreported.
* A read of a symbol that the lane never started returns the held word and
  counts as an overwrite.

Pipeline budgets
----------------

Cycles count from the statistics read of PRB ``p`` registered at the hub
(``S``) and from the buffer read request of its first RE (``R = S + 8``).
Both bounds hold without contention, with one cycle of flight each way
between a lane's north pins and the hub.

==========  ======================================  ==========  ========================================
cycle       statistics path (bound 14)              cycle       buffer path (bound 12)
==========  ======================================  ==========  ========================================
S           read command registered at the hub      R           request registered at the hub
S+1         lane input register                     R+1         lane input register
S+2         SRAM read                               R+2         bank select, SRAM read
S+3         lane output register                    R+3         RE select, lane output register
S+4         hub input register                      R+4         hub input register
S+5..S+7    SINR, ranking, kept set registered      R+5         crossbar
S+8..S+11   reciprocals, sum, weights               R+6, R+7    mantissa times weight
S+12        kept set and weights at the combiner    R+8..R+10   alignment, adder, compressor input
==========  ======================================  ==========  ========================================

The request of a PRB names its kept lanes, which exist from S+8. Weights and
data meet at the combiner at S+12 = R+4, in a two-entry queue tagged by PRB
that switches at the PRB boundary in the data. Each path keeps two cycles of
margin. The compressor and the path to the DU port lie outside both bounds.

An allocation must be accepted on the allocation port at least 8 cycles
before the first RE of its section reaches the RU port: two cycles of port
registers and three of spine at the top, one lane input register, the table
write, and one cycle of margin.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is asserted asynchronously and released through a ``reset_sync``. Every
other flop has a synchronous reset.

========  ====================  =============================================
reset     minimum length        effect of this reset alone
========  ====================  =============================================
rst_n     16 ``clk`` cycles     rings, statistics, section tables and the
                                combining sequence are cleared; the register
                                file keeps its values and is requested again
presetn   4 ``pclk`` cycles     the register file returns to its reset values,
                                which then come into force in ``clk``
========  ====================  =============================================

``rst_n`` reaches the hub, the lanes and the egress through one spine
register, so ``ru_ready``, ``alloc_ready`` and ``du_valid`` fall at the
second ``clk`` edge after it is asserted and stay low while it is asserted.
A word that the DU takes at the first or the second edge is the next word of
the combined stream. After the release ``ru_ready`` and ``alloc_ready`` stay
low until the statistics sweep is done and the configuration in force equals
the register file. While ``presetn`` is asserted ``apb_pready`` is low.

Configuration
-------------

The register file lives in ``pclk``. The ``clk`` side copies the whole file
through a request and acknowledge handshake that runs without pause, so that
a reset of either domain alone is followed by a fresh copy. A copy that
differs from the configuration in force takes effect at the next slot start,
or at once while no slot is being combined. ``STATUS.in_force`` is 1 while
the configuration in force equals the register file. The RU and allocation
ports are ready only while it is 1 and ``CONTROL.run`` is 1. While a
configuration with ``CONTROL.run`` 0 is in force, every lane acts as disabled.

Revision 2 (release 1.2) adds ``CONTROL.single`` (bit 1), which comes into
force like ``LANE_ENABLE``, and ``ID`` reads 0x554C4302. Revision 1
(release 1.1) reads 0x554C4301 and keeps bit 1 of ``CONTROL`` reserved. The
registers and their changes in traffic are in the Bobbinet-ULC interface
(`Registers`).

Scan and clocks
---------------

``clk`` serves everything except ``ulc_apb``'s register file, which runs on
``pclk``. In scan shift both run at 10 ns from the tester, whose two clock
channels are taken to place their edges up to 500 ps apart. Scan is full,
with eight chains a lane. ``test_mode`` bypasses the reset synchronizers and
enables every clock gate.

Units
-----

Every unit is one module in one file. SRAMs, clock gates and synchronizers
sit behind the wrappers ``sram_256x128``, ``sram_256x64``, ``clock_gate``,
``sync_cell`` and ``reset_sync``.

=====  ==================  ==================================================================
level  unit                function
=====  ==================  ==================================================================
lane   ``lane_ingress``    RU port register, section table, RE and PRB counters, DMRS section lists
lane   ``lane_buffer``     sixteen ``sram_256x128``, word packer, write staging, bank arbitration,
                           symbol base table, landing, read engine of one RE a cycle
lane   ``lane_refgen``     NR Gold sequence and LTE Zadoff-Chu reference
lane   ``lane_estimator``  BFP expansion, least-squares estimates, despreading, power and noise
lane   ``lane_stats``      two ``sram_256x64``, clearing sweep, smoothing, lockstep read port
top    ``ulc_apb``         APB register file in ``pclk``, copy of the file to ``clk`` and of the
                           counters back
top    ``ulc_timing``      strobe credits, landed symbols, live lanes, start conditions, changeover
top    ``ulc_alloc``       allocation and strobe port registers, broadcast to the lanes
top    ``ulc_select``      ranking, kept set and weights
top    ``ulc_sched``       statistics reads, buffer requests to the kept lanes, output credits
top    ``ulc_combine``     crossbar, weighting multipliers, alignment, adder
top    ``ulc_compress``    block exponent and rounding per PRB and stream
top    ``ulc_egress``      output FIFO and DU port registers
top    ``ulc_spine``       hub-side registers of every lane bus, reset distribution
=====  ==================  ==================================================================

Buffer memory
~~~~~~~~~~~~~

A buffer word holds six REs of one PRB of one stream: RE ``j`` in bits
``18j+17:18j`` as ``{q, i}``, the exponent in bits 111:108 and the lane's
4-bit symbol sequence number in bits 115:112. Word ``w`` of PRB ``p`` of
stream ``t`` lies at ring address ``(base + t * 2 * n_prb + 2 * p + w) mod
4096``, in bank ``address[3:0]`` and row ``address[11:4]``. A symbol's region
of ``4 * n_prb`` words is taken when its first RE arrives and freed when the
top releases the symbol. The free space that ``free_threshold`` is compared
with counts the words of the open symbol that are not yet written as free, so
it falls word by word as the RU writes. A region whose symbol the top
released before its first RE arrived is freed once it is taken. For that the
lane follows its place against the top's releases, counting only symbols of
sections allocated since the configuration came into force (an RU may still
send an RE of a section allocated before a stop, and its symbol lies before
every symbol that the top combines). A release that finds the symbol's
region leaves the lane at or after it. One that finds none leaves the lane
behind if it was behind the release before or if its last symbol, counted on
from the release before, falls short of the released one. The first release
after a configuration comes into force has no release before it to count
from, and there the lane is behind if it has taken no symbol since or if its
last symbol lies before the released one in the same slot. The lane's first
symbol after the released one ends the state. The top combines nothing
before the slot of its first release, so until a release of another slot
comes, a symbol of the other slot counts as after the released one. While the
lane is behind, a region whose key is the released one or up to one slot
before it is freed. Every lane less than
two slots ahead of the releases keeps each region until its own release. A
lane that trails the releases by a slot or more keeps its late regions until
the ring is freed past them. A bank serves the top's read first, then a
staged write, then the estimator. Because each of them needs at most one word in
six cycles and consecutive words lie in consecutive banks, a staged write
waits at most one cycle.

Statistics memory
~~~~~~~~~~~~~~~~~

Even PRBs are held in one ``sram_256x64`` and odd PRBs in the other, at row
``p >> 1``. A word holds ``valid`` in bit 0, ``sp`` in bits 12:1 and ``sn`` in
bits 24:13. Reads for the top have priority over the estimator's
read-modify-write.

Floorplan
---------

The strip is a 5:1 rectangle with the eight lanes in one row along the south
edge, lane 0 at the west. Lanes 4 to 7 are mirrored about their vertical
axis, so that every lane's north pins sit at its end nearer the hub. Plain
channels between lanes are 10.8 um wide. A spine of 45 um along the north
edge carries the east-west wiring on M2, M4 and M6, because the top routes
only M7, which is vertical, over a lane. The hub (``ulc_select``,
``ulc_sched``, ``ulc_combine``, ``ulc_compress``, ``ulc_timing``) sits at the
spine's centre, ``ulc_apb`` and ``ulc_alloc`` at its west end and
``ulc_egress`` at its east end. A band of 5.4 um below the lanes holds the
top's RU port buffers.

Inside a lane the SRAMs stand in three back-to-back column pairs, so that
every pin edge faces one of four logic channels of about 22 um. Four columns
hold three ``sram_256x128`` each. Two hold two ``sram_256x128`` with an
``sram_256x64`` at their north end, next to the statistics pins. Three-high
columns (252 um) leave about 11 um at the south edge for the ingress logic.

Clocking
--------

``clk`` enters on the south edge in the channel between lanes 3 and 4 and
runs north to a trunk along the spine, which feeds the hub's registers and
each lane's clock pin. The top's tree is balanced against the lanes'
insertion delay as their timing views give it. SRAM clock pins hang on the
register tree. ``pclk`` serves only ``ulc_apb`` at the west end.

Sizes and margins
-----------------

Buffer capacity
~~~~~~~~~~~~~~~

A 273-PRB NR symbol takes ``4 * 273 = 1092`` words, so the 4096 words hold
3.75 symbols: the two symbols ahead of the DMRS, the DMRS symbol and 820
words more. A 100-PRB LTE symbol takes 400 words, so the ring holds ten LTE
symbols.

Arrival skew
~~~~~~~~~~~~

The earliest lane fills its ring at the air rate, 1092 words a symbol period
of 35,714 cycles in NR. After its DMRS symbol has landed it has 820 free
words, and the top starts the slot once that lane's free space falls to
``free_threshold``. The latest lane must have landed its DMRS symbol and
finished its estimation by then. With the default threshold of 64 words that
leaves ``756 / 1092 * 35,714 = 24,725`` cycles, less the estimation of one
symbol. The resulting figure is given with the estimator's rate in
`Estimator time`_.

The section table bounds the skew as well. Every allocation is written to
every lane, and its entry is free again only when the latest RU has sent the
last RE of its section, while the earliest RU's next section must be
allocated 8 cycles before its first RE. The 16 entries must therefore hold
the sections of every symbol from the one that the latest RU still sends to
the next one of the earliest RU. With many sections a symbol this, not the
ring, bounds the skew. With 16 sections a symbol no skew is possible.

Estimator time
~~~~~~~~~~~~~~

The estimator reads four words a PRB and handles one DMRS RE a cycle, 12 a
PRB in NR and 24 in LTE. A 273-PRB NR symbol takes about 3,400 cycles and a
100-PRB LTE symbol about 2,500, plus about 30 cycles for each LTE section.
The largest arrival skew between RUs at 273 PRBs, DMRS in symbol 2 and a
threshold of 64 words is therefore ``24,725 - 3,400 = 21,300`` cycles
(21.3 us, 0.60 symbol).

Allocation lead
~~~~~~~~~~~~~~~

An allocation word passes the west port register, the ``ulc_alloc``
pipeline, the spine register and the lane input register before its table
write. The RU's first RE passes the lane's south port register before its
table lookup. The specification's lead of 8 cycles covers this with one cycle
to spare.

Outline
~~~~~~~

The macros of a lane cover ``16 * 16.72 * 84.0 + 2 * 16.72 * 42.0 = 23,876``
um2. The routed lane of the frozen RTL adds 4,424 um2 of cells and taps, so
its design area is 28,300 um2. Six SRAM columns and four 10.8 um logic
channels fix the lane at 196.872 x 267.3 um (52,625 um2), which puts its
utilization at 53.8%, within the 54% target. A core sized to exactly 54%
would be 52,407 um2, or 196.1 um wide at the same height, which the SRAM
columns do not allow.

The strip then takes eight lanes, seven 10.8 um channels, two 5.4 um end
margins and the core margins across, 1,662.5 um, rounded up to 1,663.2 um
on the placement grid. The 5:1 outline makes it 332.64 um high, 14.4 um more
than the band, a lane and the spine need (318.2 um). The die is
1,663.2 x 332.64 um, or 0.553 mm2, and sign-off holds it to that area as a
goal.

Spine
~~~~~

A lane has about 100 signal wires of its own to the hub and shares about 130
broadcast wires. At the hub's edge the spine carries the wires of four lanes,
about 530, against more than 900 tracks on M4 and 700 on M6 in 45 um. One
cycle of flight covers the farthest lane's 610 um at about 490 ps at SS.

IR drop
~~~~~~~

The 3% static drop is shared as 1.0% inside a lane and 2.0% at the top. The
lane's grid is fed at its M6 pins, the top's at feed points on the M9
straps that model the multiplexer's bumps on a 50 um grid.

Egress FIFO
~~~~~~~~~~~

The scheduler reserves 12 FIFO words for each item it starts and gets one
back for each word that leaves the DU port. An item's first word reaches the
FIFO about 23 cycles after its start (eight cycles to the buffer request, ten
on the buffer path, five in the compressor), leaves the port two cycles later,
and its credit is counted two cycles after that. The last of its 12 words is
returned about 38 cycles after the start. With an item every 12 cycles,
``ceil(38 / 12) = 4`` items hold credits at once, so the output rate of one
word a cycle needs at least 48 words. The FIFO has 64 (``EGRESS_DEPTH``),
the next power of two.

Planned sizes
~~~~~~~~~~~~~

The specification estimates about 22,000 cells for a lane and about 18,000
for the top logic. The ``cells`` setting of each level's sign-off
configuration is a ceiling at twice that estimate (44,000 and 36,000), and
the size check allows 1.5 times the setting. Measured at the RTL freeze,
after synthesis, the lane takes about 21,500 cells, the top about 25,300 and
the strip about 197,700.

The top stays above its estimate at ``KEEP = 2``, because two parts of it
cannot shrink without losing function. The egress FIFO of 64 words, whose
depth follows from the credit loop in `Egress FIFO`_, takes about 7,500
cells of enable multiplexers. The hub datapath (ranking, reciprocals,
weights and the combiner) takes about 13,800.

Power estimate
~~~~~~~~~~~~~~

At full activity a lane's SRAMs take ``16 * 1.2 + 2 * 0.6 = 20.4`` mW. With
about 25 mW of logic and clock a lane, and about 30 mW at the top, the strip
takes about 400 mW, or 0.8 W/mm2. These figures rest on the abstract SRAM
model and are estimates.

RTL freeze
----------

The RTL is frozen at commit ``89ca3e8``. The last changes before it each
answered a sign-off report and are given with their reasons in the run
record ``rtl_freeze``. From the freeze on, an RTL change needs a reason from a
sign-off or own-check report, a review or a failing test, and that reason is
given in its commit and run record. Coverage of lines and branches over every
bench run is checked in CI from the freeze on.
