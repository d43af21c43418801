.. ============================================================================
.. release-1.1.rst : whole sign-off of release 1.1 from a clean checkout
.. ============================================================================

=============================================
2026-12-23: Whole Sign-off of Release 1.1
=============================================

Run c2 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
851d84c with an empty build folder. It rebuilt release 1.0's two levels from
the RTL to GDS, then the top after ECO1 from release 1.0's routed top, ran
``signoff run`` at all three levels, and then the project's own checks at
each level. Every step passed, as the step summary shows::

    layout-dpd_lane                passed       54 s
    layout-dpd_ident               passed      106 s
    layout-dpd_ident_eco1          passed      105 s
    signoff-run-dpd_lane           passed      238 s  SIGNOFF PASS
    signoff-run-dpd_ident          passed      944 s  SIGNOFF PASS
    signoff-run-dpd_ident_eco1     passed     1017 s  SIGNOFF PASS
    flat-timing-dpd_ident          passed        9 s
    flat-timing-dpd_ident_eco1     passed        9 s
    scan-shift-dpd_lane            passed        1 s
    ...                            (15 checks of the three levels)
    clock-check-dpd_ident_eco1     passed        0 s

The whole run took 41 minutes 52 seconds. The recorded figures equal those
already in ``runs/signoff.csv``, so the file did not change. CI on the same
commit (``bash .ci/run`` with an empty HOME) passed 26 steps of 26 in 8
minutes 49 seconds.

Release 1.0's levels gave the figures of run c1 to the last picosecond, so
``make`` still rebuilds release 1.0's databases.

Figures of the Top After ECO1
=============================

The main figures of the ECO1 sign-off run are given in the following table,
against release 1.0's top in the same run.

.. list-table::
   :header-rows: 1

   * - Figure
     - dpd_ident (release 1.0)
     - dpd_ident_eco1 (release 1.1)
   * - Setup WNS, SS, func
     - +19.4 ps
     - +19.4 ps
   * - Hold WNS, FF
     - +18.1 ps
     - +18.1 ps
   * - Flat timing, setup at SS / hold at FF
     - +19.4 ps / +15.7 ps
     - +19.4 ps / +15.7 ps
   * - Routed cells of the top's own logic
     - 26,522
     - 26,579
   * - Cell area
     - 3,977.4 um2
     - 3,982.1 um2
   * - Cells added / removed / resized / moved
     - -
     - 66 / 9 / 0 / 0 (goals 101 / 47)
   * - Nets routed again
     - -
     - 124 (goal 310)
   * - Power at TT, workload
     - 167.6 mW
     - 167.6 mW
   * - Static IR drop (worst rail)
     - 2.15%
     - 2.15%
   * - Coverage, lines / branches
     - 99.2% / 98.0%
     - 99.3% / 98.3%
   * - Mutants caught, all / control
     - 26 of 30, 15 of 20
     - 26 of 30, 16 of 20
   * - Frozen: ports, pins, pin order, outline, placement, clock tree
     - -
     - unchanged, 9 removed gates excepted

Release and Hand-off
====================

``signoff run signoff/dpd_ident_eco1.toml --release -j 8 --out
build/eco1_release`` on the same build folder passed 31 checks, among them record (16 of 16 figures
within 2% of ``runs/signoff.csv``)::

    SIGNOFF PASS dpd_ident_eco1: 31 passed; not applicable: antenna, rebuilt, faults

and
``make handoff`` collected releases 1.0 and 1.1 with their self-contained
SDCs. Each SDC read passed in the timer with its level's final netlist, the
top after ECO1 had 13 files and its SHA256SUMS checked, and its partition's
15 files equal release 1.0's. CI on commit b24f3fd, which adds these records,
passed 26 of 26 steps in 10 minutes 25 seconds.

Not Checked
===========

The ECO's timing repair branch did not run, because nothing missed its
margins. The top's DRC samples 103 of 512 windows in each run; the draws of
``runs/drc-draws.rst`` found on the top after ECO1 exactly the markers of
release 1.0, all over the partitions' empty 256x64 memories.

Run c4 After the Changes to the ECO Stage and Bench
===================================================

After release 1.1, commit 6abb89a let the ECO1 bench take its case folder
as an argument (``eco/eco1/tb_cases.patch``), and commit 359c775 let the
ECO stage make, clock and stitch new registers
(``runs/eco-new-registers.rst``). Neither changes a design file or a
release 1.0 file. Run c4 is ``make signoff SIGNOFF_ARGS=--record`` on a
fresh clone of commit 403e3eb with an empty build folder. Every step
passed::

    layout-dpd_lane                passed       64 s
    layout-dpd_ident               passed      117 s
    layout-dpd_ident_eco1          passed      132 s
    signoff-run-dpd_lane           passed      233 s  SIGNOFF PASS
    signoff-run-dpd_ident          passed      942 s  SIGNOFF PASS
    signoff-run-dpd_ident_eco1     passed      997 s  SIGNOFF PASS
    ...                            (19 own checks of the three levels, all passed)

The whole run took 42 minutes 15 seconds. The recorded figures equal those
of run c2, so ``runs/signoff.csv`` did not change. The top after ECO1 gave
the same ``4_route.def``, ``5_final.def``, ``5_final.v`` and GDS as run c2
(md5 of the final DEF 4cd1dabfa911494e3951e32985521b35), and release 1.0's
top the same final DEF (528b39be69c29b30d819c26be0bb6ec2). Setup at SS was
+19.4 ps and hold at FF +18.1 ps, with 66 cells added, 9 removed and 124
nets routed again. ``signoff run --release`` and ``make handoff`` were not
run again at commit 403e3eb. CI on the same commit (``bash .ci/run`` with an
empty HOME, run beside run c4) passed 28 steps of 28 in 13 minutes 56
seconds.

