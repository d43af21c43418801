.. ============================================================================
.. release-1.4.rst : whole sign-off of release 1.4 from a clean checkout
.. ============================================================================

=============================================
2026-12-24: Whole Sign-off of Release 1.4
=============================================

Run c10 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
fdc2e30 with an empty build folder. It rebuilt the six levels (release 1.0's
partition and top, the top after ECO1, the 140 GBd partition and top of
release 1.3 and the ECO2 top of release 1.4) and release 1.2's layouts,
checked the released layouts by checksum before the ECO2 stage, ran
``signoff run`` at each level and then the project's own checks. It took
2 hours 31 minutes, beside CI, two DRC draws and a sign-off run in the
working build for part of that time, and its largest process held 9.6 GB. The step summary is given
below::

    layout-dpd_lane                passed      126 s
    layout-dpd_ident               passed      226 s
    layout-dpd_ident_eco1          passed      226 s
    layout-dpd_lane_140gbd         passed       99 s
    layout-dpd_ident_140gbd        passed      206 s
    gds-dpd_ident_140gbd_release_1.2 passed      198 s
    release-layouts-check          passed        6 s
    layout-dpd_ident_140gbd_eco2   passed       98 s
    signoff-run-dpd_lane           passed      555 s  SIGNOFF PASS
    signoff-run-dpd_ident          passed     1875 s  SIGNOFF PASS
    signoff-run-dpd_ident_eco1     passed     2143 s  SIGNOFF PASS
    signoff-run-dpd_lane_140gbd    passed      535 s  SIGNOFF PASS
    signoff-run-dpd_ident_140gbd   passed     1702 s  SIGNOFF PASS
    signoff-run-dpd_ident_140gbd_eco2 FAILED        3 s  SIGNOFF FAIL
    flat-timing-dpd_ident          passed       14 s
    flat-timing-dpd_ident_eco1     passed       16 s
    flat-timing-dpd_ident_140gbd   passed       14 s
    flat-timing-dpd_ident_140gbd_eco2 FAILED        1 s
    scan-shift-dpd_lane            passed        4 s
    xcheck-dpd_lane                passed        2 s
    vt-mix-handoff-dpd_lane        passed        2 s
    cell-list-report-dpd_lane      passed        2 s
    check-floorplan-dpd_lane       passed        2 s
    scan-shift-dpd_ident           passed        5 s
    xcheck-dpd_ident               passed        3 s
    vt-mix-handoff-dpd_ident       passed        3 s
    cell-list-report-dpd_ident     passed        4 s
    check-floorplan-dpd_ident      passed        3 s
    scan-shift-dpd_ident_eco1      passed        5 s
    xcheck-dpd_ident_eco1          passed        2 s
    vt-mix-handoff-dpd_ident_eco1  passed        2 s
    cell-list-report-dpd_ident_eco1 passed        2 s
    check-floorplan-dpd_ident_eco1 passed       13 s
    scan-shift-dpd_lane_140gbd     passed        4 s
    xcheck-dpd_lane_140gbd         passed        3 s
    vt-mix-handoff-dpd_lane_140gbd passed        1 s
    cell-list-report-dpd_lane_140gbd passed        3 s
    check-floorplan-dpd_lane_140gbd passed        2 s
    scan-shift-dpd_ident_140gbd    passed        7 s
    xcheck-dpd_ident_140gbd        passed        4 s
    vt-mix-handoff-dpd_ident_140gbd passed        3 s
    cell-list-report-dpd_ident_140gbd passed        3 s
    check-floorplan-dpd_ident_140gbd passed        5 s
    scan-shift-dpd_ident_140gbd_eco2 passed        6 s
    xcheck-dpd_ident_140gbd_eco2   passed        2 s
    vt-mix-handoff-dpd_ident_140gbd_eco2 FAILED        2 s
    cell-list-report-dpd_ident_140gbd_eco2 FAILED        2 s
    check-floorplan-dpd_ident_140gbd_eco2 passed       14 s
    clock-check-dpd_ident          passed        1 s
    clock-check-dpd_ident_eco1     passed        2 s
    clock-check-dpd_ident_140gbd   passed        1 s
    clock-check-dpd_ident_140gbd_eco2 passed        2 s
    ir-split-dpd_ident             passed        2 s
    ir-split-dpd_ident_eco1        passed        1 s
    ir-split-dpd_ident_140gbd      passed        2 s
    ir-split-dpd_ident_140gbd_eco2 FAILED        1 s
    compare-abstracts-dpd_lane_140gbd passed        2 s
    eco2-nets-check                passed        9 s
    eco-stitch-test                passed      516 s
    handoff-views-dpd_ident_eco1   passed       23 s
    handoff-views-dpd_ident_140gbd passed       22 s
    compare-abstracts-dpd_ident_140gbd passed        2 s
    spare-report-dpd_lane_140gbd   passed        3 s
    spare-report-dpd_ident_140gbd  passed        9 s
    spare-check-selftest-dpd_ident_140gbd_eco2 passed       70 s
    handoff-views-dpd_ident_140gbd_eco2 passed       22 s
    compare-abstracts-dpd_ident_140gbd_eco2 passed        2 s
    spare-report-dpd_ident_140gbd_eco2 passed        8 s
    eco2-layers                    passed      199 s
    drc-coverage-dpd_ident_140gbd_eco2 FAILED        3 s
    SIGNOFF STEPS FAIL

64 of the 70 steps passed, with SIGNOFF PASS at the five earlier levels.
The six that failed all read the ECO2 level's sign-off inputs. The ECO2
stage starts from release 1.3's routed database and reads no netlist, so
nothing in the run had synthesized the patched RTL or written the grade's
design description of the ECO2 copy. Its sign-off run stopped at once
("there is no file build/grade_140gbd/dpd_ident_eco2.json"), and flat
timing, the IR split, the DRC coverage and the two hand-off netlist checks
had nothing to read. The working build had both, from earlier targets.

Commit 0ece439 makes the level's layout target build its synthesis, which
builds the design description, and changes nothing else. The failed steps
were then run again in run c10's build on that commit
(``build/signoff_steps_after_fix``), the layout step first::

    layout-dpd_ident_140gbd_eco2             passed       47 s 
    signoff-run-dpd_ident_140gbd_eco2        passed     2010 s SIGNOFF PASS
    flat-timing-dpd_ident_140gbd_eco2        passed       19 s 
    vt-mix-handoff-dpd_ident_140gbd_eco2     passed        3 s 
    cell-list-report-dpd_ident_140gbd_eco2   passed        4 s 
    ir-split-dpd_ident_140gbd_eco2           passed        2 s 
    drc-coverage-dpd_ident_140gbd_eco2       passed       37 s 
    STEPS AFTER FIX PASS

Every step passed. The ECO2 sign-off run gave SIGNOFF PASS with the figures
of run w2 (setup +40.8 ps at SS, hold +11.6 ps at FF, 181.3 mW, no cell
added, removed, moved or resized, 37 nets rerouted), and the rows that it
recorded in ``runs/signoff.csv`` equal those of the working build's
recorded run byte for byte, as do the recorded rows of the five other
levels. Flat timing gave +18.9 ps setup at SS and +9.0 ps hold at FF, the
IR split 2.612% against 3%, the SLVT share 0.73% of the synthesized and
4.33% of the final netlist. The DRC coverage of this build, which holds
only the default draw, names 13 of the 17 windows of the change as
checked; the draws on seeds 2 to 5 of the same layout (runs d14 to d17)
checked the other four.

The ECO2 DEF and GDS of run c10 equal run w2's byte for byte, and
``release-layouts-check`` passed on the 14 files of releases 1.0 to 1.3
before the ECO2 stage ran. ``signoff run --release`` passed on
``dpd_ident_140gbd_eco2`` in the working build, on the same layout, with
the recorded rows (``SIGNOFF PASS dpd_ident_140gbd_eco2: 31 passed``).
``make handoff-release-1.3`` and ``make handoff-release-1.4`` collected
both releases in the working build; the whole ``make handoff`` was not run
again at this commit.

Not done: one uninterrupted ``make signoff`` of commit 0ece439. The whole
run was of fdc2e30, and its failed ECO2 steps were run again on 0ece439 in
the same build, whose other files the fix does not touch.
