ECO of release 1.2
==================

Release 1.2 adds ``CONTROL.single`` and reads ``ID`` as 0x554C4302
(revision 2 of the register map in the Bobbinet-ULC interface, `Registers`).
The change is made as an ECO on the routed strip of release 1.1. The RTL,
bench, model and flow of 1.1 stay as they are, and ``make`` still builds
1.1's strip from them: in this build its DEF and netlist and the lane's DEF,
slow view and abstract equal those of 1.1's release run byte for byte. The
RTL, model and bench changes are ``eco/single.patch``, which ``make
eco-source`` applies to a copy in ``build/eco`` and which fails the build if
a hunk does not apply (``make test-eco-patch`` spoils one context line and
sees the copy stop at ``Hunk #1 FAILED``). The stage is ``flow/eco/single.tcl``, run by ``make
eco-route`` on ``build/ulc/final.odb``, and the strip's own finish then adds
fill, the GDS and the extraction in ``build/ulc_eco``.

Estimate
--------

The patched RTL changes the next state of four kinds of register, and adds
four. Written out at those registers, the change needs about 45 cells:

=======================================  =====================================================  =====
registers                                change                                                 cells
=======================================  =====================================================  =====
``u_apb.reg_single``, ``held[94]``,      new scan flops, each with a copy of the input cone of   4 + 10
``copy[94]``, ``u_timing.force_single``  the bit beside it (``reg_run``, ``held[93]``,
                                         ``copy[93]``, ``force_run``)
``u_timing.differs``                     the copy differs also when ``single`` does              2
``u_apb.apb_prdata[1:0]``                ID 0x554C4302 at 0x000 and ``single`` at 0x004          11
``u_select.used_s7[1]``, ``spread_s7``   slot 1 not kept while ``single`` is set                 2
``u_select.kept_mask``                   the kept lanes cut to slot 0's lane                     19
=======================================  =====================================================  =====

The copies of the input cones came out larger than estimated, because the
cone ahead of ``copy[93]`` crosses the strip from the register file at the
west end to the hub with six repair buffers, and the copy takes them too.

Cells
-----

The ECO adds 61 cells and removes none. No gate of the start is left
without a load (the stage lists such dead gates and found none), so nothing
is removed. Every cell of the start is locked while the new cells are
legalized, and the stage stops if one has moved.

========================  =====  ==============================================================
group                     cells  place
========================  =====  ==============================================================
register file             20     west end, x = 11 to 27 um: ``reg_single`` and ``held[94]``
                                 beside their neighbours, the cones' copies, and the 11 gates of
                                 the read data
copy across the strip     8      six buffers and an AND beside the originals, x = 61 to 568 um,
                                 and ``copy[94]`` at 716 um
configuration in force    8      hub, x = 733 to 742 um: ``force_single``, its cone's copy and
                                 the two gates of ``differs``
selection                 25     hub, x = 786 to 825 um: ``single``'s inverter, the slot 1
                                 gate, the lane decoder and the eight lane gates, and copies of
                                 four inverters of ``kept_s6``'s hold paths
========================  =====  ==============================================================

Each new flop takes the clock net and scan enable of the bit beside it and
follows it in its scan chain, so the chains of the top grow by four flops
and keep their order otherwise. The full list with masters and places is
``build/ulc_eco/eco_cells.txt``, and ``runs/ulc_eco.png`` circles the cells
on the routed strip (``runs/ulc_eco_hub.png`` and ``runs/ulc_eco_west.png``
show the two ends).

The stage then clears the wires of the 57 routed nets that it touched,
routes them and the new nets incrementally (118 nets, 0 violations), and
extracts the result. No timing repair was needed.

Timing
------

Timing is that of the strip's own extraction at SS and FF, as the finish
reports it.

==========================  =========  =========  ======
layout                      WNS (ps)   hold (ps)  cells
==========================  =========  =========  ======
1.1, routed (start)         +24.79     +12.04     67,338
ECO, routed and extracted   +24.75     +12.04     67,399
after the finish            +24.75     +12.04     67,399
==========================  =========  =========  ======

Sign-off
--------

The sign-off configuration is ``signoff/ulc_eco.toml`` with the strip's
limits (``signoff/ulc_eco.limits.toml``). Its ``[frozen]`` table compares the
final DEF with 1.1's: ports, pins, pin order, outline, placement and clock
tree are kept, and V7, M8, V8 and M9 are frozen layers. ``except`` lists the
four new flops, which join the clock tree. On this layout ``frozen`` passed
11 of 11 items:

======================  =====
figure                  value
======================  =====
``cells_added``         61
``cells_removed``       0
``cells_resized``       0
``cells_moved``         0
``nets_rerouted``       120
======================  =====

``equiv`` proves the final netlist equal to the patched RTL's synthesized
netlist in functional mode (6 of 6 items).

What failed on the way
----------------------

* Copying the changed registers' cones from the patched netlist, with its
  gates matched to the frozen netlist from the common leaves, would have
  added 12,330 cells: synthesis of the patched RTL had restructured the
  cones of 4,774 register inputs. The cells were written out by hand
  instead.
* The first copy of the cone ahead of ``copy[93]`` left out its buffers. The
  700 um wire then had a slew of 583 ps at SS against the limit of 320 ps.
  The copy now takes every buffer, each placed beside its original.
* The gates on ``used_s6[1]`` and ``kept_s6`` first took every load of the
  flops, their own hold paths too, and the equivalence check found 42
  registers that differed (``kept_mask``, ``kept_s6``, ``spread_s7``,
  ``used_s6[1]``, ``used_s7[1]``). The hold paths now stay on the flops, and
  the four inverters that both a hold path and the kept mask read are copied.
* The new gates' own inputs were then moved onto their outputs, and the
  equivalence check found a loop through each of them. The gate itself is
  now left out of the loads it takes.
* ``frozen`` failed while ``except`` held ``eco_*`` and names with escaped
  brackets: added gates are no change of a kept item, and the check prints
  names without escapes.

Whole run
---------

In the working build of 27 December, whose layouts make rebuilt from
``46e7ff6`` in an empty build folder (run ``eco_working_1_2``), the ECO
stage gave the same 61 cells, 118 routed nets and +24.75/+12.04 ps, and the
strip after the ECO had its whole sign-off run with ``--record``
(``runs/signoff/eco_whole_1_2.txt``): 30 checks passed and 3 were not applicable (antenna, rebuilt, faults). The record check failed only on the pending row for the missing wire length and power, which that run made stale and which was removed in the commit that holds its figures (``61e76a9``). Setup +24.7 ps at SS, hold +12.0 ps at FF, port skew 17.4, 12.9 and 10.3 ps at SS, TT and FF, static drop 0.75% on VDD and 0.98% on VSS, 655.1 mW with each lane at its own run's figure, 871,458 um of wire, mutants 96.7% and 85%, coverage 98.3% of lines and 97.5% of branches, ``frozen`` 11 of 11 items and the goals 6 of 6. The lane's whole run in the
same build gave ``SIGNOFF PASS ulc_lane`` (28 passed), and the own checks on
the strip after the ECO all passed (``runs/signoff/own_checks_1_2.txt``).

Not checked here: the release run of 1.2, one ``make signoff`` of the
release commit in a clean checkout (README, Release 1.2). The one begun on
26 December at ``d0b280a`` was lost with its machine during the strip's
run.
