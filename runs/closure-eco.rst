.. ============================================================================
.. closure-eco.rst : routed ECO stage and the top's crosstalk buffers
.. ============================================================================

==============================================
2026-12-23: Routed ECO and Crosstalk Buffers
==============================================

Both runs below were made with ``make layout-dpd_lane layout-dpd_ident`` and
judged on the flow's own extraction (platform rules with the platform's via
resistances), one corner a session. Sign-off figures of the same layouts
follow in ``runs/runs.rst``.

ECO Stage, First Run
====================

The new stage (``flow/BLOCK/eco.tcl``) times the detailed route on its SPEF
at SS, TT and FF, repairs what is under 10 ps of setup at SS, under 15 ps of
hold at SS or FF, and any slew or capacitance violator, then legalizes only
new and resized cells and routes the touched nets again. Its first run at
commit 0446b1f found hold under the margin at FF in the partition and at
the top, and nothing else::

    dpd_lane   eco before: setup_ss 31.7 hold_ss 25.4 setup_ff 194.6 hold_ff 7.1 limit_violators 0
    dpd_lane   eco: repairs hold
    dpd_lane   eco after:  setup_ss 31.7 hold_ss 42.2 setup_ff 185.5 hold_ff 16.3 limit_violators 0
    dpd_ident  eco before: setup_ss 13.9 hold_ss 39.8 setup_ff 252.6 hold_ff 13.6 limit_violators 0
    dpd_ident  eco: repairs hold
    dpd_ident  eco after:  setup_ss 13.9 hold_ss 49.7 setup_ff 252.6 hold_ff 18.3 limit_violators 0

The worst hold paths were the pin registers of the partition's reference
inputs (``ref_wdata`` into ``ref_wdata_q``), whose input delay counts from
the mean clock arrival with a minimum of zero. The repair used only cells of
the cell list (``BUFx2`` and stronger, no hold cell below x1), and the
detailed route of the touched nets left no marker. The stage's timing in the
sign-off modes, on the stage's own SPEF, is given in the following table
(``reports/4_eco_timing.txt``, top with the setting of the next section).

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup SS before / after (ps)
     - Hold FF before / after (ps)
     - Cells before / after
   * - dpd_lane
     - func
     - +31.7 / +31.7
     - +8.5 / +16.3
     - 11,371 / 11,638
   * - dpd_lane
     - shift
     - +5,740.7 / +5,740.9
     - +8.5 / +16.3
     - 11,371 / 11,638
   * - dpd_ident
     - func
     - +13.9 / +13.9
     - +12.8 / +18.3
     - 25,655 / 26,522
   * - dpd_ident
     - shift
     - +742.1 / +738.9
     - +12.8 / +18.3
     - 25,655 / 26,522

The partition took 267 hold buffers and 32 resized cells (20.5 um2), the top
867 hold buffers and 314 resized cells (71.1 um2).

Crosstalk Buffers at the Top
============================

At global route, the router's repair of the top reported::

    [INFO RSZ-9970] Found 2 net(s) ahead of set or reset pins or into blocks that switching neighbours could flip.
    [INFO RSZ-9972] Found 1429 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 1282 buffers in 1232 nets.

These buffers and the 893 sizings with them serve sharper edges on the nets
into and over the four partitions. No limit of the specification asks for
that. In an earlier layout of the same netlist they were 3,846. The repair
was turned off for the top through a settings file in ``tools/`` (commit
96b50f5), and the whole top flow was run again with the same partition
views. The figures before and after are given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - With the cures (444b1fb)
     - Without (96b50f5)
   * - Cells after global route
     - 28,908
     - 25,655
   * - Cell area after global route
     - 4,253.5 um2
     - 3,906.3 um2
   * - Setup WNS / TNS at SS, global route
     - +11.8 ps / 0
     - +10.3 ps / 0
   * - Hold WNS at FF, global route
     - +20.0 ps
     - +20.0 ps
   * - Global route wire length (first route)
     - 350,563 um
     - 344,631 um
   * - Overflow
     - 0
     - 0
   * - Routed cells
     - 29,743
     - 26,522
   * - Routed cell area
     - 4,324.0 um2
     - 3,977.4 um2
   * - Routed setup WNS at SS
     - +19.0 ps
     - +13.9 ps
   * - Routed hold WNS at FF
     - +18.2 ps
     - +18.3 ps
   * - Slew and capacitance violators at SS
     - 0
     - 0

Setup, hold, slew and capacitance at SS hold without the cures, so none is
kept. The routed setup slack came out 5.1 ps lower, on the same path in
both layouts, the normalizer's window-power sum (``u_normalizer.pair_q`` to
``total_q[16]``), whose next worst endpoint has 49.6 ps. The sign-off run of this layout judges setup,
electrical limits and the partitions' pins again.
