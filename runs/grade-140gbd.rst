.. ============================================================================
.. grade-140gbd.rst : implementation runs of the 140 GBd grade
.. ============================================================================

==================================================
2026-12-23: Implementation of the 140 GBd Grade
==================================================

The 140 GBd grade (release 1.2) is release 1.1's function at a ``clk``
period of 914.2 ps, built afresh at both levels on release 1.1's outlines
(specification, section 14). The gap list of run g0
(``runs/gap-list-140gbd.rst``) had found 65 partition endpoints and 4 top
endpoints of release 1.1 that would miss 914.2 ps, by up to 32.6 ps in the
partition's tap update and 51.0 ps in the top's normalizer total sum. The
runs below are the grade's own implementation, in the order they were made.
Each changed one thing, which the section gives with its cause.

Partition, Run q1
=================

Run q1 is ``make layout-dpd_lane_140gbd`` at commit b33ad85: synthesis at
914.2 ps, the floorplan on the released 69.12 um outline (``DIE_SIZE``),
and the released scripts and margins through the ECO stage. Synthesis
mapped the slices' carry chains and the row sum for the shorter clock with
the same cell area (2,198.0 um2 against 2,195.8 um2), so the floorplan kept
53.5% of the 66.96 um core, and the repairs closed the loop without a
stage added. The sign-off run (``signoff run --record
signoff/dpd_lane_140gbd.toml``) gave SIGNOFF PASS::

    figures: synth_cells=9800 ... cell_area_um2=1625 ... power_mw=33.916
             period_ns=0.9142 setup_slack_ns=0.01949 hold_slack_ns=0.015752
    SIGNOFF PASS dpd_lane_140gbd: 28 passed; not applicable: frozen,
             antenna, rebuilt, levels, faults, record

The gap list's six causes were each closed by the fresh synthesis and the
repair at the new period. No Vt swap, sizing or placement change was made
by hand, so none of the planned fixes of run g0 was needed, and no
partition path stays pending. The partition's abstract is byte for byte
the released one (``make compare-abstracts-dpd_lane_140gbd``: 296 pins,
69.12 x 69.12 um), since the pins are placed by script on the same outline.

The partition before and after is given in the following table. Release
1.1's figures are those of its sign-off in run c4, the grade's those of its
sign-off after run q1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (984.6 ps)
     - 140 GBd, run q1 (914.2 ps)
   * - Setup WNS, SS, func
     - +37.9 ps
     - +19.5 ps
   * - Hold WNS, FF
     - +15.9 ps
     - +15.8 ps
   * - Setup WNS, SS, shift
     - +5.76 ns
     - +5.75 ns
   * - SLVT share, routed
     - 0.84%
     - 1.77%
   * - Cell area, routed
     - 1,634.6 um2
     - 1,625.0 um2
   * - Routed cells
     - 11,638
     - 11,556
   * - Utilization at the floorplan / placed
     - 53.5% / 54.9%
     - 53.5% / 54.9%
   * - Power, workload at TT
     - 31.6 mW
     - 33.9 mW
   * - Static IR drop (share 0.5%)
     - 0.27%
     - 0.29%

Top, Run q1
===========

Run q1 of the top is ``make layout-dpd_ident_140gbd`` on the ECO1 copy at
914.2 ps, over the four copies of run q1's partition. Its sign-off run
passed every check (setup +28.3 ps at SS, hold +18.1 ps at FF, 180.3 mW).
The normalizer's total sum, 51 ps short in run g0, met the period after
the fresh synthesis and repair. The project's clock check failed,
however::

    FAIL  ss u_lane_xi against clk           -36.9 ps, its registers' mean (within 30)
    FAIL  ss u_lane_yi against clk           -43.9 ps, its registers' mean (within 30)
    FAIL  ss u_lane_yq against clk           -38.7 ps, its registers' mean (within 30)
    FAIL  tt u_lane_yi against clk           -33.6 ps, its registers' mean (within 30)

The grade's partition has a tree 25 ps shorter than the released one (its
view's ``max_clock_tree_path`` is 140 ps against 165 ps at SS), and the
tree builder, which balances each partition pin by that insertion, left
three partitions' registers 37 to 44 ps ahead of the strip's. Release 1.1's
top had them 16 to 23 ps ahead.

Top, Run q2
===========

The top's tree stage now trims each early partition (``PARTITION_CLOCK_TRIM``
in the grade's settings, commit a405b86): after the tree,
BUFx4 buffers go in front of the partition's clock pin until its registers'
mean arrival lies within half a buffer of the strip's. The stage's log::

    clock tree: u_lane_xi  registers  -40.3 ps against clk, 1 trim buffers, now  -12.5 ps
    clock tree: u_lane_xq  registers  -15.1 ps against clk, 1 trim buffers, now   +9.2 ps
    clock tree: u_lane_yi  registers  -46.8 ps against clk, 2 trim buffers, now   +5.7 ps
    clock tree: u_lane_yq  registers  -39.6 ps against clk, 1 trim buffers, now  -11.9 ps

The clock check then passed at all three corners, and setup at SS rose to
+46.5 ps. Sign-off failed one item::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: tex_ready

The setup repair on the placement had hung an AND2 (``_19553_``) straight
on the ``tex_ready`` port net beside its buffer. In run q1 the same gate
had been moved off the net again by the repair behind the tree, which the
trim changed. The released top has no such load at any stage.

Top, Run q3
===========

Every top repair stage now puts a gate on an input port's net behind a
buffer of its own at the port (``buffer_port_loads`` in
``flow/dpd_ident/checks.tcl``, commit 3ad3c03). The stage's log::

    port buffers: 1 loads of tex_ready behind a buffer of their own

The sign-off run (``signoff run --record signoff/dpd_ident_140gbd.toml``)
gave SIGNOFF PASS::

    figures: bench_cycles_per_update=44 synth_cells=17814 ... cell_area_um2=3954.9
             power_mw=180.3 period_ns=0.9142 setup_slack_ns=0.043304
             hold_slack_ns=0.018065 ...
    SIGNOFF PASS dpd_ident_140gbd: 29 passed; not applicable: frozen,
             antenna, rebuilt, faults, record

Every own check of the top passed on run q3: scan shift through all 20
chains (12,405 flops), four-state reset on the RTL and the synthesized
netlist, flat timing at SS and FF in both modes, the Vt mix and the cell
list on every handed-off netlist, the floorplan check, the clock check, the
combined static drop, and the abstract against release 1.1's top
(``make compare-abstracts-dpd_ident_140gbd``: 931 pins, 158.76 x 317.52 um,
all 9 items equal). Two of the project's own scripts needed a fix on this
run, since the repair had put clock inverters (``CKINVDCx16``,
``CKINVDCx20``) on partition scan paths at the top: the floorplan check read
chains 11 and 13 as broken (commit 0d1b4b6) and the scan shift trace stopped
at ``u_lane_yq``'s ``scan_out[0]`` (commit 21803f0). Both followed only
cells named ``BUF`` and ``INV``. The shift simulation had passed through
those inverters before and after the fix, and each self-test still fails on
its broken netlist.

The worst path of each clock group at the grade is given in the following
table, against release 1.1 at its own period (run g0). The top's figures
other than ``clk`` to ``clk`` come from ``flow/flat/gap_list.tcl`` on run
q3's sign-off netlist and parasitics, timed with ``GRADE=140gbd`` (``make
gap-list-140gbd`` with the grade's levels in place of release 1.1's, into
``build/grade_paths``), and the ``clk`` to ``clk`` figures from the
sign-off runs.

.. list-table::
   :header-rows: 1

   * - Level, clock group
     - Release 1.1 at 984.6 ps
     - 140 GBd at 914.2 ps
   * - Partition, ``clk`` to ``clk``
     - +37.9 ps
     - +19.5 ps
   * - Top, ``clk`` to ``clk``
     - +19.4 ps
     - +43.3 ps
   * - Top, ``clk`` to ``axi_clk``
     - +355.6 ps
     - +329.4 ps
   * - Top, ``axi_clk`` to ``axi_clk``
     - +465.7 ps
     - +362.8 ps
   * - Top, AXI4-Lite outputs
     - +488.8 ps
     - +362.8 ps
   * - Top, AXI4-Lite inputs
     - +465.7 ps
     - +370.4 ps
   * - Top, reset ports' bound
     - +824.1 ps
     - +705.0 ps
   * - Flat, top with its partitions, setup at SS / hold at FF
     - +19.4 ps / +15.7 ps
     - +18.5 ps / +15.7 ps

The top before and after is given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run c4)
     - 140 GBd, run q3
   * - Setup WNS, SS, func / shift
     - +19.4 ps / +0.74 ns
     - +43.3 ps / +0.64 ns
   * - Hold WNS, FF
     - +18.1 ps
     - +18.1 ps
   * - SLVT share, routed
     - 3.32%
     - 4.58%
   * - Cell area, routed
     - 3,982.1 um2
     - 3,954.9 um2
   * - Routed cells of the top's own logic
     - 26,579
     - 26,030
   * - Utilization at the floorplan / routed (sign-off)
     - 52.3% / 53.9%
     - 52.3% / 53.8%
   * - Power, workload at TT
     - 167.6 mW
     - 180.3 mW
   * - Static IR drop (share 2.5%), with the partition
     - 2.15%, 2.42%
     - 2.31%, 2.60%

Flat timing of the top with its partitions is led by a path inside a
partition (+18.5 ps at SS, against the partition's own +19.5 ps), and
boundary paths keep +55.7 ps for setup at SS and +36.6 ps for hold at FF
(``build/dpd_ident_140gbd/flat/summary.txt``).

Not Run or Not Changed
======================

No SLVT swap, upsizing, placement region or useful skew was applied by
hand at either level, since the first runs met the period. The repair
margins are the released ones. Hold at FF inside the partition is
+15.8 ps alone and +15.7 ps in flat timing. The gap list's causes were not
timed one by one on the grade's layouts; only the worst path of each clock
group was. The top's DRC sampled 103 of its 512 windows, as in the
released runs, and no draw with another seed was made on the grade.
