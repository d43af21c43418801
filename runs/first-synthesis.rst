.. ============================================================================
.. first-synthesis.rst : first synthesis of both levels
.. ============================================================================

=======================================
2026-12-22-s1: First Synthesis
=======================================

Both levels were synthesized at full size with the cell list as dont-use,
SS Liberty with LVT, SLVT and RVT offered, registers kept and flops limited
to those with a scan twin (``make synth-dpd_lane synth-dpd_ident``). The
top was synthesized with the partition as a black box.

The counts below were read from ``build/BLOCK/reports/synth_results.txt``
and ``synth_vt.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2)
     - Standard cells (um2)
     - SLVT share
     - Excluded cells
   * - dpd_lane
     - 9,802
     - 1,608
     - 2,196.1
     - 1,343.3
     - 2.3%
     - 0
   * - dpd_ident (own logic)
     - 17,828
     - 5,981
     - 5,556.3
     - 2,804.4
     - 0.8%
     - 0

The partition is well below its planned 24,000 cells. Nothing was added or
removed to move the count, and the specification's sizes were
corrected from these figures (Bluebill-DPD Specification, section 10.2).
The top is 11% above its 16,000 estimate, mostly the export FIFO (about
2,000 flops) and the sample history (1,056 flops).

Synthesis offers RVT, and where the clock is met it chooses RVT, so RVT is
the majority flavour at both levels. That is allowed by the Vt rule, which
bounds only SLVT (28% at each level).

Equivalence of each netlist against the RTL was proved, and the cell-list
check found no excluded instance in either netlist.
