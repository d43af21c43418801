.. ============================================================================
.. release-1.5.rst : whole sign-off of release 1.5 from a clean checkout
.. ============================================================================

=============================================
2026-12-25: Whole Sign-off of Release 1.5
=============================================

Run c11 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
7068d33 with an empty build folder and an empty HOME. It rebuilt the eight
levels (release 1.0's partition and top, the top after ECO1, the 140 GBd
partition and top of release 1.3, the ECO2 top of release 1.4 and the
low-power partition and top of release 1.5) and release 1.2's layouts,
checked the layouts of releases 1.0 to 1.4 by checksum after the ECO2 stage,
ran ``signoff run`` at each level in two chains side by side, one for each
grade, and then the project's own checks. It ran in one piece, with
3 hours 18 minutes of wall time, beside no other run for most of it. The step summary
is given below::

    layout-dpd_lane                passed      117 s
    layout-dpd_ident               passed      175 s
    layout-dpd_ident_eco1          passed      247 s
    layout-dpd_lane_140gbd         passed      109 s
    layout-dpd_ident_140gbd        passed      236 s
    layout-dpd_lane_140gbd_lp      passed      139 s
    layout-dpd_ident_140gbd_lp     passed      237 s
    gds-dpd_ident_140gbd_release_1.2 passed      204 s
    layout-dpd_ident_140gbd_eco2   passed      118 s
    release-layouts-check          passed        9 s
    signoff-run-dpd_lane_140gbd    passed      805 s  SIGNOFF PASS
    signoff-run-dpd_lane           passed      812 s  SIGNOFF PASS
    signoff-run-dpd_lane_140gbd_lp passed      576 s  SIGNOFF PASS
    signoff-run-dpd_ident          passed     2250 s  SIGNOFF PASS
    signoff-run-dpd_ident_140gbd   passed     2502 s  SIGNOFF PASS
    signoff-run-dpd_ident_eco1     passed     2442 s  SIGNOFF PASS
    signoff-run-dpd_ident_140gbd_eco2 passed     2512 s  SIGNOFF PASS
    signoff-run-dpd_ident_140gbd_lp passed     2502 s  SIGNOFF PASS
    flat-timing-dpd_ident          passed       21 s
    flat-timing-dpd_ident_eco1     passed       20 s
    flat-timing-dpd_ident_140gbd   passed       22 s
    flat-timing-dpd_ident_140gbd_eco2 passed       20 s
    flat-timing-dpd_ident_140gbd_lp passed       21 s
    scan-shift-dpd_lane            passed        5 s
    xcheck-dpd_lane                passed        3 s
    vt-mix-handoff-dpd_lane        passed        2 s
    cell-list-report-dpd_lane      passed        3 s
    check-floorplan-dpd_lane       passed        3 s
    scan-shift-dpd_ident           passed       10 s
    xcheck-dpd_ident               passed        3 s
    vt-mix-handoff-dpd_ident       passed        3 s
    cell-list-report-dpd_ident     passed        5 s
    check-floorplan-dpd_ident      passed        4 s
    scan-shift-dpd_ident_eco1      passed        9 s
    xcheck-dpd_ident_eco1          passed        3 s
    vt-mix-handoff-dpd_ident_eco1  passed        3 s
    cell-list-report-dpd_ident_eco1 passed        3 s
    check-floorplan-dpd_ident_eco1 passed       11 s
    scan-shift-dpd_lane_140gbd     passed        5 s
    xcheck-dpd_lane_140gbd         passed        3 s
    vt-mix-handoff-dpd_lane_140gbd passed        3 s
    cell-list-report-dpd_lane_140gbd passed        3 s
    check-floorplan-dpd_lane_140gbd passed        4 s
    scan-shift-dpd_ident_140gbd    passed        7 s
    xcheck-dpd_ident_140gbd        passed        4 s
    vt-mix-handoff-dpd_ident_140gbd passed        4 s
    cell-list-report-dpd_ident_140gbd passed        5 s
    check-floorplan-dpd_ident_140gbd passed        6 s
    scan-shift-dpd_ident_140gbd_eco2 passed        9 s
    xcheck-dpd_ident_140gbd_eco2   passed        3 s
    vt-mix-handoff-dpd_ident_140gbd_eco2 passed        3 s
    cell-list-report-dpd_ident_140gbd_eco2 passed        4 s
    check-floorplan-dpd_ident_140gbd_eco2 passed       19 s
    scan-shift-dpd_lane_140gbd_lp  passed        4 s
    xcheck-dpd_lane_140gbd_lp      passed        4 s
    vt-mix-handoff-dpd_lane_140gbd_lp passed        2 s
    cell-list-report-dpd_lane_140gbd_lp passed        4 s
    check-floorplan-dpd_lane_140gbd_lp passed        3 s
    scan-shift-dpd_ident_140gbd_lp passed        8 s
    xcheck-dpd_ident_140gbd_lp     passed        5 s
    vt-mix-handoff-dpd_ident_140gbd_lp passed        4 s
    cell-list-report-dpd_ident_140gbd_lp passed        7 s
    check-floorplan-dpd_ident_140gbd_lp passed        4 s
    clock-check-dpd_ident          passed        2 s
    clock-check-dpd_ident_eco1     passed        2 s
    clock-check-dpd_ident_140gbd   passed        2 s
    clock-check-dpd_ident_140gbd_eco2 passed        2 s
    clock-check-dpd_ident_140gbd_lp passed        2 s
    ir-split-dpd_ident             passed        1 s
    ir-split-dpd_ident_eco1        passed        2 s
    ir-split-dpd_ident_140gbd      passed        2 s
    ir-split-dpd_ident_140gbd_eco2 passed        2 s
    ir-split-dpd_ident_140gbd_lp   passed        2 s
    compare-abstracts-dpd_lane_140gbd passed        2 s
    eco2-nets-check                passed       11 s
    eco-stitch-test                passed      536 s
    handoff-views-dpd_ident_eco1   passed       22 s
    handoff-views-dpd_ident_140gbd passed       19 s
    compare-abstracts-dpd_ident_140gbd passed        2 s
    spare-report-dpd_lane_140gbd   passed        3 s
    spare-report-dpd_ident_140gbd  passed        6 s
    spare-report-dpd_lane_140gbd_lp passed        4 s
    spare-report-dpd_ident_140gbd_lp passed        7 s
    spare-check-selftest-dpd_ident_140gbd_eco2 passed       71 s
    handoff-views-dpd_ident_140gbd_eco2 passed       23 s
    compare-abstracts-dpd_ident_140gbd_eco2 passed        2 s
    spare-report-dpd_ident_140gbd_eco2 passed        8 s
    eco2-layers                    passed      179 s
    drc-coverage-dpd_ident_140gbd_eco2 passed       26 s
    compare-abstracts-dpd_lane_140gbd_lp passed        1 s
    handoff-views-dpd_ident_140gbd_lp passed       19 s
    compare-abstracts-dpd_ident_140gbd_lp passed        1 s
    low-power-access               passed      116 s
    low-power-power                passed       11 s
    SIGNOFF STEPS PASS

All 94 steps passed, with SIGNOFF PASS at all eight levels, and its largest
process held 10.4 GB. A first attempt on commit 68d33f1 ran the sign-off
runs in three chains, one for each partition, and the machine ran out of
memory with three tops at once: the kernel ended the ``dpd_ident_140gbd``
run after 473 s, and the attempt was stopped. Commit 7068d33 runs two
chains, one for each grade, and changes nothing else.

The figures of both low-power levels are run l1's (record "Low-Power
Derivative with Gated Memory Clocks"), because their final DEF and GDS equal
run l1's byte for byte (MD5 of the top's DEF and GDS ``30194536...`` and
``e1fc7745...``), and the rows that all eight runs recorded in
``runs/signoff.csv`` equal the committed file byte for byte.
``release-layouts-check`` passed on the 16 files of releases 1.0 to 1.4
after the ECO2 stage. The power by group of the two low-power levels, from
this run's reports, is::

    # Generated by scripts/power_groups.py: dpd_lane_140gbd against dpd_lane_140gbd_lp
    # before build/signoff/dpd_lane_140gbd, after build/signoff/dpd_lane_140gbd_lp
    group                                     before mW   after mW  change mW   change
    memories, Liberty                            15.142      7.454     -7.687   -50.8%
    memories, fixed figures of the limits        13.000     13.000     +0.000    +0.0%
    clock tree with its gates                     0.937      0.905     -0.032    -3.4%
    registers                                     2.522      2.541     +0.019    +0.8%
    logic                                         2.490      2.595     +0.105    +4.2%
    total (power_mw)                             34.090     26.495     -7.595   -22.3%
    static drop (ir_drop_pct)                     0.291      0.214
    workload (ns)                                5311.3     5311.3

    # Generated by scripts/power_groups.py: dpd_ident_140gbd_eco2 against dpd_ident_140gbd_lp
    # before build/signoff/dpd_ident_140gbd_eco2, after build/signoff/dpd_ident_140gbd_lp
    group                                     before mW   after mW  change mW   change
    partitions at their own runs' power         136.360    105.979    -30.381   -22.3%
    memories, Liberty                            12.293      0.846    -11.447   -93.1%
    memories, fixed figures of the limits        26.000     26.000     +0.000    +0.0%
    clock tree with its gates                     2.100      2.128     +0.028    +1.3%
    registers                                     4.079      4.087     +0.008    +0.2%
    logic                                         0.496      0.556     +0.059   +11.9%
    total (power_mw)                            181.329    139.596    -41.733   -23.0%
    static drop (ir_drop_pct)                     2.321      1.803
    workload (ns)                               84731.5    84731.5

``signoff run --release`` passed on ``dpd_lane_140gbd_lp`` and
``dpd_ident_140gbd_lp`` in the working build, on the same layouts, and
``make handoff-release-1.5`` collected release 1.5 there. The whole
``make handoff`` was not run again at this commit.
