.. ============================================================================
.. eco2-layout.rst : metal-only ECO2 on the 140 GBd top, runs w1 and w2
.. ============================================================================

==================================================
2026-12-24: Metal-Only ECO2 on the 140 GBd Top
==================================================

ECO2 adds IRQ_STATUS and IRQ_ENABLE bit 4 (CANCELLED) to release 1.3's
routed 140 GBd top from its spare cells, on metal and via layers alone
(specification, section 16). The start is the final database of
``dpd_ident_140gbd`` in the working build, whose DEF and GDS carry run c9's
checksums (``4f42c264...`` for the top's DEF, ``bf419bbc...`` for the
partition's). The stage is ``make final-dpd_ident_140gbd_eco2`` and the
sign-off is ``signoff run -j 8 signoff/dpd_ident_140gbd_eco2.toml``.

First List, Run w1
==================

The first connection list built the ``irq`` term behind the flop's reset
gate: group 53's OR took the old D and the new term, which a NOR qualified
with ``rst_axi`` (``net736``), and the ``irq`` flop's D moved onto the OR.
The stage connected 16 spares, moved 2 pins and routed 39 nets again in 9 s
with no marker. Equivalence, structure and frozen passed (0 cells added,
removed, moved or resized, 39 nets rerouted).

The sign-off run failed LVS, with every other check that had run passing::

    FAIL  lvs          1 of 3 items passed, 320 s
            fail gds/cells: 1 cells differ between the GDS and the database: dpd_lane is not drawn as in its library

The ECO's GDS had been streamed by the plain streamer, which leaves the
partition a black box, because the grade top's GDS rule was evaluated before
the make include that defines it. The rule is now instantiated for the ECO2
top beside the grade tops in the Makefile, and the GDS carries the
partition's own layout.

The DRC coverage of the first list showed the cost of the ``rst_axi`` term.
The whole wiring of ``net736`` was destroyed and routed again, 70 um from
the reset synchronizer down to the old gate, so 23 windows held a changed
object, and three of them, along that net, lay outside every draw that had
been made on release 1.3.

Second List, Run w2
===================

The term now enters ahead of the reset gate. Group 48's OR and NAND with an
inverter give ``~(irq_status[1:0] & irq_enable[1:0] | cancelled &
cancel_enable)``, and input A2 of the reset gate ``_30001_`` (AOI21) moves
onto it, so the flop's own reset still gates the new term and ``net736``
keeps its wiring. The stage connected 16 spares in three groups and routed
37 nets again, the ceiling of section 16.4, in 6 s::

    eco2: spare_g48_sdf0 becomes u_reg_file.cancelled on clk
    eco2: spare_g48_sdf1 becomes u_reg_file.cancel_enable on clk
    eco2: 16 spare cells connected, 2 base-cell pins moved
    eco2: 37 nets touched, wires of 23 removed for the router

The 14 other touched nets had no wiring: 12 new nets and the two tie nets
that lost a pin only. Every existing net of the list was proved on release
1.3's final netlist first (``make eco2-nets-check``, 17 nets). The
changed objects lie in 17 windows of 10 um, all in columns 5 to 8 and rows
18 to 23 of the die.

``make eco2-pictures`` draws the 16 used spares highlighted on the whole top
(``eco2-spares.png``) and in a window 2 um around them and the two cells
whose pins moved, (56.1, 186.2) to (82.7, 217.7) um
(``eco2-spares-window.png``), where each used cell of groups 44, 47 and 48
shows beside the unused cells of its group.

.. image:: eco2-spares.png
   :alt: ECO2 top, whole die, used spare cells highlighted

.. image:: eco2-spares-window.png
   :alt: ECO2 top, window around the used spare cells and the moved pins' cells

The sign-off run passed every check, and failed only ``record``, since the
run was not recorded (run c10 records the level)::

    PASS  equiv        6 of 6 items passed, 172 s
    PASS  frozen       6 of 6 items passed, 265 s
    PASS  lvs          7 of 7 items passed, 546 s
    PASS  drc          3 of 3 items passed, 1552 s
    PASS  mutants      2 of 2 items passed, 1708 s
    PASS  goals        8 of 8 items passed, 0 s

Results Against Release 1.3
===========================

The figures of run w2 are set against release 1.3's (run c9) in the
following table. Both come from sign-off runs in the same build, except the
flat figures, which come from ``make flat-timing-LEVEL FLAT_FROM=signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - ECO2, run w2
   * - Setup at SS, worst (ps)
     - +40.9
     - +40.8
   * - Hold at FF, worst (ps)
     - +13.2
     - +11.6
   * - Flat setup at SS / hold at FF (ps)
     - +18.9 / +9.8
     - +18.9 / +9.0
   * - Power at TT, workload (mW)
     - 181.3
     - 181.3
   * - Cells added, removed, moved, resized
     - -
     - 0, 0, 0, 0
   * - Nets routed again (ceiling)
     - -
     - 37 (37)

Both hold losses have one cause, on one path, ``lpb_data[35]`` to
``u_capture_writer.data_q[35]``, which is release 1.3's worst too. The
constraints launch the ``clk`` inputs at the register whose clock arrival is
nearest the mean (``at_mean_arrival``). The rerouted nets moved the mean by
a fraction of a picosecond, and the reference changed from
``u_ref_distributor.data_q[143]`` (199.6 ps at FF) to
``u_sample_streamer.history_rest[10]`` (198.0 ps), so every ``clk`` input
launches 1.6 ps earlier. Every delay of the path itself is unchanged. Flat
timing picks its own reference, and lost 0.8 ps the same way.

The connections as routed and the 37 nets routed again are in
``runs/excerpts/eco2_stage.txt``, the stage's report of run w2. The layer
comparison (``make eco2-layers``, ``runs/excerpts/eco2_changed_layers.txt``)
finds ten changed layers, M2 to M6 and V1 to V5, each a metal or via layer
of the metal-only set. M1 gains 13 shapes of pin access inside existing M1,
so its XOR is empty, and every other layer is unchanged.

The project's own checks passed on run w2's layout: scan shift through all
20 chains with 12,645 flops, the four-state reset run on the patched RTL and
on the final netlist, the floorplan check with the connection list (16
spares used as listed, every other spare tied and unloaded, spare reach
14.11 um), the clock check, the Vt mix (SLVT 4.33% of 27,075 cells), the
IR split (2.612% combined, against 3%), and the abstract, which equals
release 1.3's byte for byte.

The stage repeats exactly. Run c10, a whole ``make signoff`` of commit
fdc2e30 from a clean checkout, rebuilt release 1.3's top and then ECO2 at
the flow's pinned thread count, and its final DEF and GDS equal run w2's
byte for byte (MD5 ``520f950925d701936801708258b7e4f2`` and
``9440eb2bedf3af9cbb5b4526dce109ae``), so the draws below apply to the
release's layout.

DRC Draws, Runs d14 to d17
==========================

The sign-off run's default draw checked 13 of the 17 windows that hold a
used spare, a moved pin's cell or a rerouted net. Runs d14 to d17 are the
DRC alone on seeds 2 to 5 of the ECO2 top (``make drc-draw-N
DRC_CONFIG=signoff/dpd_ident_140gbd_eco2.toml``), about 35 minutes each on
4 cores. With them all 17 windows were checked
(``runs/excerpts/eco2_drc_coverage.txt``)::

    run                                       windows   new
    dpd_ident_140gbd_eco2                         103   103
    drc_140gbd_eco2_seed2                         103    47
    drc_140gbd_eco2_seed3                         103    38
    drc_140gbd_eco2_seed4                         103    26
    drc_140gbd_eco2_seed5                         103    22
    together                                      236  of 512 (16 columns, 32 rows)
    Windows of the 18 focus cells and 37 focus nets: 17, checked 17

The default draw found no judged marker. Seeds 2 to 5 found 364, 364, 586
and 340 markers of rule M4.W.3, every one over the empty 256x64 reference
memory of a partition, and none elsewhere, as on release 1.3's top. The
window files of the default draw, which the sign-off run wrote, are those of
run w2; run c10's own default draw is the same draw on the same GDS.
