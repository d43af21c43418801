.. ============================================================================
.. release-1.2.rst : whole sign-off of release 1.2 from a clean checkout
.. ============================================================================

=============================================
2026-12-23: Whole Sign-off of Release 1.2
=============================================

Run c7 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
21803f0 with an empty build folder. It rebuilt all five levels from the RTL
to GDS (release 1.0's partition and top, the top after ECO1 of release 1.1,
and the 140 GBd partition and top of release 1.2), ran ``signoff run`` at
each level, and then the project's own checks. Every step passed, as the
step summary shows::

    layout-dpd_lane                passed       63 s
    layout-dpd_ident               passed      123 s
    layout-dpd_ident_eco1          passed      159 s
    layout-dpd_lane_140gbd         passed       80 s
    layout-dpd_ident_140gbd        passed      180 s
    signoff-run-dpd_lane           passed      307 s  SIGNOFF PASS
    signoff-run-dpd_ident          passed     1163 s  SIGNOFF PASS
    signoff-run-dpd_ident_eco1     passed     1195 s  SIGNOFF PASS
    signoff-run-dpd_lane_140gbd    passed      256 s  SIGNOFF PASS
    signoff-run-dpd_ident_140gbd   passed     1122 s  SIGNOFF PASS
    flat-timing-dpd_ident_140gbd   passed        9 s
    ...                            (flat timing of the two released tops,
                                    and 25 checks of the five levels)
    ir-split-dpd_ident_140gbd      passed        1 s
    release-layouts-check          passed        1 s
    compare-abstracts-dpd_lane_140gbd passed        1 s
    handoff-views-dpd_ident_eco1   passed       12 s
    handoff-views-dpd_ident_140gbd passed       11 s
    compare-abstracts-dpd_ident_140gbd passed        1 s
    SIGNOFF STEPS PASS

The whole run took 79 minutes 11 seconds. The recorded figures equal those already
in ``runs/signoff.csv``, which runs q1 and q3 had recorded on the same
layouts, so the file did not change.

Released Layouts
================

Releases 1.0 and 1.1 rebuilt to the final DEF and GDS of their sign-off,
although the constraints now source ``constraints/grades.tcl`` and the flow
takes the grade as a parameter. ``make release-layouts-check`` compares the
six files with ``runs/release-layouts.sha256``, whose checksums were taken
from a rebuild in a working build and equal those of run c4's build (commit
403e3eb, before the grade) and of run c2's (commit 851d84c, release 1.1's
sign-off)::

    build/dpd_lane/flow/5_final.def: OK
    build/dpd_lane/flow/5_final.gds: OK
    build/dpd_ident/flow/5_final.def: OK
    build/dpd_ident/flow/5_final.gds: OK
    build/dpd_ident_eco1/flow/5_final.def: OK
    build/dpd_ident_eco1/flow/5_final.gds: OK

The released levels' synthesized netlists are byte for byte those of run
c4 as well. Their sign-off figures equal those already in
``runs/signoff.csv``.

The 140 GBd layouts of run c7 are byte for byte those of runs q1
(partition) and q3 (top) of ``runs/grade-140gbd.rst``, by the checksum of
each final DEF (``18c2d29aab6b851c687c898b416ea3ec`` and
``9c1651076f5bdfa04f0cfde5f3d81d51``).

Figures of Release 1.2
======================

The main sign-off figures of release 1.2 are given in the following table,
against release 1.1 in the same run.

.. list-table::
   :header-rows: 1

   * - Figure
     - dpd_lane (1.0, 1.1)
     - dpd_lane_140gbd
     - dpd_ident_eco1 (1.1)
     - dpd_ident_140gbd
   * - Period of ``clk``
     - 984.6 ps
     - 914.2 ps
     - 984.6 ps
     - 914.2 ps
   * - Setup WNS, SS, func
     - +37.9 ps
     - +19.5 ps
     - +19.4 ps
     - +43.3 ps
   * - Hold WNS, FF
     - +15.9 ps
     - +15.8 ps
     - +18.1 ps
     - +18.1 ps
   * - Setup WNS, SS, shift
     - +5.76 ns
     - +5.75 ns
     - +0.74 ns
     - +0.64 ns
   * - Flat timing, setup at SS / hold at FF
     - -
     - -
     - +19.4 ps / +15.7 ps
     - +18.5 ps / +15.7 ps
   * - Routed cells (the top's own logic)
     - 11,638
     - 11,556
     - 26,579
     - 26,030
   * - Cell area
     - 1,634.6 um2
     - 1,625.0 um2
     - 3,982.1 um2
     - 3,954.9 um2
   * - Power at TT, workload
     - 31.6 mW
     - 33.9 mW
     - 167.6 mW
     - 180.3 mW
   * - Static IR drop, worst rail; with the partition
     - 0.27%
     - 0.29%
     - 2.15%; 2.42%
     - 2.31%; 2.60%
   * - Coverage, lines / branches
     - 100% / 98.8%
     - 100% / 98.8%
     - 99.3% / 98.3%
     - 99.3% / 98.3%
   * - Mutants caught, all / control
     - 30 of 30, 14 of 20
     - 30 of 30, 14 of 20
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20

Both 140 GBd abstracts equal release 1.1's in outline, pin names, layers
and positions (``compare_abstracts.txt``: 296 and 931 pins, 9 of 9 items
each).

Release and Hand-off
====================

``signoff run --release`` passed on both 140 GBd levels, in the working
build whose layouts are run c7's by the checksums above (``signoff run
signoff/dpd_lane_140gbd.toml --release -j 8 --out
build/release_lane_140gbd``, and the same for the top), each with record
within 2% of ``runs/signoff.csv`` (14 of 14 and 16 of 16 figures)::

    SIGNOFF PASS dpd_lane_140gbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_ident_140gbd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In run c7's clone, which has no locked limits beside it, the check lock was
not applicable, while in the working build it passed (3 of 3 items). ``make handoff`` on run c7's build collected releases 1.0,
1.1 and 1.2: release 1.2's partition and top have 15 files each, with their
SHA256SUMS, and each self-contained SDC of the grade carries its periods
(914.2 and 1,828.4 ps) and the partition output budget of 580 ps and passed
its read in the timer with the level's final netlist. Release 1.1's
partition files equal release 1.0's by checksum, as before.
``runs/excerpts/dpd_lane_140gbd_*.txt`` and ``dpd_ident_140gbd_*.txt`` are
the excerpts of these two release runs, written by
``scripts/signoff_excerpt.py`` from their reports and logs.

Run c8: the Whole Sign-off Again
=================================

Run c8 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
33e43ed (records only since commit 21803f0) with an empty build folder, in
a later session on a newly started machine of the same kind, with the same
tool versions (``tools/README.rst``) and sign-off 1.6d. All 49 steps passed
and every level gave SIGNOFF PASS::

    layout-dpd_lane                passed      132 s
    layout-dpd_ident               passed      237 s
    layout-dpd_ident_eco1          passed      328 s
    layout-dpd_lane_140gbd         passed      127 s
    layout-dpd_ident_140gbd        passed      282 s
    signoff-run-dpd_lane           passed      509 s  SIGNOFF PASS
    signoff-run-dpd_ident          passed     1930 s  SIGNOFF PASS
    signoff-run-dpd_ident_eco1     passed     1990 s  SIGNOFF PASS
    signoff-run-dpd_lane_140gbd    passed      499 s  SIGNOFF PASS
    signoff-run-dpd_ident_140gbd   passed     1942 s  SIGNOFF PASS
    ...                            (flat timing of the three tops and
                                    36 checks of the five levels)
    SIGNOFF STEPS PASS

The run took 2 hours 16 minutes 43 seconds, with the DRC draws d7 and d8
of ``drc-draws.rst`` beside it for most of that time, against run c7's 79
minutes alone; its largest process held 9.0 GB. The six released final
DEF and GDS files matched ``runs/release-layouts.sha256``, the 140 GBd
final DEFs had run c7's checksums (``18c2d29aab6b851c687c898b416ea3ec`` and
``9c1651076f5bdfa04f0cfde5f3d81d51``), and the recorded figures left
``runs/signoff.csv`` unchanged.

Partition Timing Views by Corner
================================

With several corners loaded in one session, a block's fast timing view can
take the slow corner's clock-to-output and hide hold misses at the top.
``flow/dpd_lane/views.tcl`` writes each corner's view in a session of its
own (``VIEW_CORNER``), from constraints without port drivers, and the
hand-off writes the tops' views the same way. In run c8's build the
clock-to-output of the partition's 220 output arcs (the first entry of each
rising-edge ``cell_rise`` table) reads as follows, so each view carries its
own corner's delays::

    view                 SS (dpd_lane.lib)   TT (dpd_lane_tt.lib)   FF (dpd_lane_ff.lib)
    dpd_lane             248.8 / 271.3 / 318.1  176.5 / 189.4 / 221.6  133.8 / 143.0 / 167.3 ps
    dpd_lane_140gbd      239.1 / 260.9 / 327.3  167.0 / 181.4 / 228.5  126.3 / 136.5 / 172.8 ps
                         (least / median / largest)

The figures were read with a short Python reading of the three files; no
project check was added for them.

Not Checked
===========

The top's DRC sampled 103 of 512 windows at each top. On the 140 GBd top,
draws with seeds 1 and 2 (runs d7 and d8 of ``drc-draws.rst``) found the
same 42 and 420 markers over the partitions' empty 256x64 memories as on
releases 1.0 and 1.1, and none elsewhere. In a later session seeds 3, 4
and 5 (runs d9 to d11) found 364, 586 and 340 markers, again all over
those memories, and with the default draw they checked 251 of the 512 windows,
80 of the 256 that touch a partition; each partition alone passed five
more draws, which with its default draw checked 43 of its 49 windows (runs
d12 and d13). The memories' views are typical
only, so power, IR drop and memory timing are estimates. The timing ECO
(``flow/BLOCK/eco.tcl``) repaired hold at both 140 GBd levels (602 nets
touched in the partition, 2,311 at the top, ``reports/4_eco.txt`` of run
c8); its setup and slew/capacitance branches did not run, since nothing
missed setup by 10 ps or broke a limit. An earlier text of this record said
that the repair branch found nothing to repair at the grade; that was
wrong.
