.. ============================================================================
.. release-1.6.rst : whole sign-off of release 1.6
.. ============================================================================

=========================================
2026-12-25: Whole Sign-off of Release 1.6
=========================================

Run c13 is ``make signoff SIGNOFF_ARGS=--record`` followed by ``make
handoff`` on a fresh clone of commit 7677a65, with an empty build folder and
an empty HOME. It rebuilt release 1.0's partition and top, release 1.3's
140 GBd partition and top and release 1.2's layouts as references, laid out
the four levels of release 1.6 (the 130 GBd partition and top and the
140 GBd low-power partition and top, both tops with the capture mend),
checked the layouts of releases 1.0, 1.2 and 1.3 and of release 1.5's
partition by checksum, ran ``signoff run`` at the four levels in two chains
side by side, one for each grade, and then the project's own checks. It
ran in one piece, with 47 minutes 25 seconds of wall time, and its largest
process held 9.5 GB. CI ran beside it for its first seven minutes. The step
summary is given below::

    layout-dpd_lane                passed       75 s
    layout-dpd_ident               passed      118 s
    layout-dpd_lane_140gbd         passed       59 s
    layout-dpd_ident_140gbd        passed      127 s
    gds-dpd_ident_140gbd_release_1.2 passed      115 s
    layout-dpd_ident_eco1          passed      104 s
    layout-dpd_lane_140gbd_lp      passed       55 s
    layout-dpd_ident_140gbd_lp     passed      126 s
    release-layouts-check          passed        2 s
    signoff-run-dpd_lane           passed      364 s  SIGNOFF PASS
    signoff-run-dpd_lane_140gbd_lp passed      380 s  SIGNOFF PASS
    signoff-run-dpd_ident_eco1     passed     1536 s  SIGNOFF PASS
    signoff-run-dpd_ident_140gbd_lp passed     1541 s  SIGNOFF PASS
    flat-timing-dpd_ident_eco1     passed       11 s
    flat-timing-dpd_ident_140gbd_lp passed       11 s
    scan-shift-dpd_lane            passed        2 s
    xcheck-dpd_lane                passed        1 s
    vt-mix-handoff-dpd_lane        passed        2 s
    cell-list-report-dpd_lane      passed        2 s
    check-floorplan-dpd_lane       passed        1 s
    scan-shift-dpd_ident_eco1      passed        4 s
    xcheck-dpd_ident_eco1          passed        2 s
    vt-mix-handoff-dpd_ident_eco1  passed        1 s
    cell-list-report-dpd_ident_eco1 passed        2 s
    check-floorplan-dpd_ident_eco1 passed        2 s
    scan-shift-dpd_lane_140gbd_lp  passed        3 s
    xcheck-dpd_lane_140gbd_lp      passed        2 s
    vt-mix-handoff-dpd_lane_140gbd_lp passed        1 s
    cell-list-report-dpd_lane_140gbd_lp passed        1 s
    check-floorplan-dpd_lane_140gbd_lp passed        2 s
    scan-shift-dpd_ident_140gbd_lp passed        4 s
    xcheck-dpd_ident_140gbd_lp     passed        2 s
    vt-mix-handoff-dpd_ident_140gbd_lp passed        2 s
    cell-list-report-dpd_ident_140gbd_lp passed        2 s
    check-floorplan-dpd_ident_140gbd_lp passed        3 s
    clock-check-dpd_ident_eco1     passed        1 s
    clock-check-dpd_ident_140gbd_lp passed        1 s
    ir-split-dpd_ident_eco1        passed        1 s
    ir-split-dpd_ident_140gbd_lp   passed        1 s
    handoff-views-dpd_ident        passed       12 s
    handoff-views-dpd_ident_eco1   passed       13 s
    compare-abstracts-dpd_ident_eco1 passed        1 s
    handoff-views-dpd_ident_140gbd passed       14 s
    compare-abstracts-dpd_lane_140gbd_lp passed        1 s
    handoff-views-dpd_ident_140gbd_lp passed       12 s
    compare-abstracts-dpd_ident_140gbd_lp passed        2 s
    spare-report-dpd_lane_140gbd_lp passed        1 s
    spare-report-dpd_ident_140gbd_lp passed        5 s
    capture-bench-check            passed       15 s
    SIGNOFF STEPS PASS

All 49 steps passed, with SIGNOFF PASS at all four levels. The final DEF and
GDS of both tops equal run m1's byte for byte (MD5 of the 130 GBd top's DEF
and GDS ``aac7b656...`` and ``761b3cbf...``, of the 140 GBd top's
``214dfa2e...`` and ``c764d3ab...``). ``release-layouts-check`` passed on
the 16 files of ``runs/release-layouts.sha256``. The rows that the run
recorded in ``runs/signoff.csv`` changed only for the two tops, whose new
layouts moved setup, cell area, wire length and power (130 GBd setup from
+19.4 to +40.2 ps). ``make handoff`` then collected the four levels in
``build/handoff/release-1.6/130gbd`` and ``build/handoff/release-1.6/140gbd``.

Run c12, the same command on commit 117a33f, passed the same 49 steps in
44 minutes 29 seconds with the same layouts and recorded the same rows.
Commit 7677a65 changed only the ``make handoff`` target, which in run c12's
commit still collected releases 1.0 and 1.3, whose levels the whole
sign-off no longer signs off.

The clean clone has no locked files beside it, so the ``lock`` check was
not applicable in runs c12 and c13 and is left out of the excerpts. It was
compared in the working tree by run m1's sign-off runs, where it passed at
all four levels. The excerpts of this run's sign-off reports, paths, the
140 GBd top's clock check and the capture bench check are in
``runs/excerpts/``. The capture bench check is::

    capture-bench-check: PASS, 0 faults

``signoff run --release -j 5`` then passed on both tops in run c13's build,
each into a folder of its own, with ``record`` within 2% of the recorded
rows::

    SIGNOFF PASS dpd_ident_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS dpd_ident_140gbd_lp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The partitions, whose layouts are those of releases 1.0 and 1.5, were not
run with ``--release`` again. A whole ``make handoff`` of earlier releases
was not run, since their levels are not signed off at this commit.
