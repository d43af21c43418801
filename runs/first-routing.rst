.. ============================================================================
.. first-routing.rst : first routed runs and whole sign-off of both levels
.. ============================================================================

=================================================
2026-12-22/23: First Routing and Whole Sign-off
=================================================

Both levels were taken from placement to GDS (``make layout-dpd_lane``,
``make layout-dpd_ident``) and the whole sign-off was run at each level.

Partition, run r1
=================

The first whole run failed three checks::

    FAIL  structure    5 of 6 items passed
    FAIL  ir           0 of 2 items passed
    ERROR record       runs/signoff.csv has no row for dpd_lane

The unread input was ``test_mode``, which the partition does not load
because it holds no reset synchronizer; it is listed with that reason. The
static drop was 2.31% on VDD and 2.46% on VSS against the partition's 0.5%
share. The sign-off's current and voltage files showed nearly all of it in
the one 2-cut via and M4 bar stretch that fed each tap memory bar from the
single 0.12 um M5 strap crossing the 6.08 um macro. The grid was changed as
the table shows (``flow/dpd_lane/pdn.tcl``).

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - VDD
     - VSS
   * - 0
     - first grid
     - 2.311%
     - 2.456%
   * - 1
     - M5 straps every 0.288 um over each tap memory, tied to its M4 bars
     - 0.576%
     - 0.572%
   * - 2
     - core M5 pairs at 3.6 um aligned to the halos, reference memory grid
     - 0.323%
     - 0.270%
   * - 3
     - extra pair at the west core edge, beside the input registers
     - 0.250%
     - 0.270%

Run r2 gave SIGNOFF PASS at commit c7f7f6c, with setup +37.9 ps at SS, hold
+8.1 ps at FF, DRC and LVS clean (``runs/excerpts/dpd_lane_signoff.txt``).
The power check counts each 32x46 register file at 8.6 mW, its Liberty power
plus the 3 mW of the power table, so the drop is on the safe side.

Top, runs r1 to r3
==================

Run r1 failed ``structure`` (23 AXI4-Lite inputs that reach no register),
``rtl`` (the comparison could not read the streamer's sample history, an
array written from two processes, which it took as a 33-port memory),
``mutants`` (25 of 30), ``drc`` (216 markers of rule M4.W.3) and ``power``
and ``ir``. The history was split into a head register and a ring register
(commit ca79bf0), after which ``rtl`` passed and the mutant prover could model
the design, so ``mutants`` passed too (26 of 30, 15 of 20). The unread inputs
are listed with their reasons. The top's grid was strengthened (commit
29fd462), which brought the estimated drop from 3.55% to 2.14% on VSS. The
next run no longer showed the M4 width markers, but only because its DRC
checked other windows; their cause and fix are in ``closure-drc.rst``.

Run r3 passes 27 checks, ``levels`` included, and fails only ``power`` and
``ir``, which stop with::

    ERROR power   power.macro_mw: fakeregfile_32x46 must be a macro of the layout, with a power above zero

The locked power table names the 32x46 register file, which at the top lies
only inside the partitions. These two items are listed in
``signoff/pending``. The same command on a copy of the configuration without
that entry gave 167.3 mW and a drop of 2.14% (15.0 mV), which with the
partition's 0.27% makes 2.41% of the 3% budget.

Flat timing of the top with the four routed partitions (``make
flat-timing``, flow extraction) gave setup +31.7 ps at SS and hold +4.8 ps at
FF in func mode. The FF hold is 4.7 ps lower than the top's own sign-off
figure, because a flat session takes the port budgets from the mean clock
arrival over all registers, the partitions' included.
