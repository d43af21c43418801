.. ============================================================================
.. release-1.3.rst : whole sign-off of release 1.3 from a clean checkout
.. ============================================================================

=============================================
2026-12-24: Whole Sign-off of Release 1.3
=============================================

Run c9 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
567b210 with an empty build folder. It rebuilt all five levels from the RTL
to GDS (release 1.0's partition and top, the top after ECO1 of release 1.1,
and the 140 GBd partition and top of release 1.3, with their spare cells),
rebuilt release 1.2's two levels without spares in their own folders, ran
``signoff run`` at each of the five levels, and then the project's own
checks. The step summary is given below::

    layout-dpd_lane                passed      105 s
    layout-dpd_ident               passed      190 s
    layout-dpd_ident_eco1          passed      210 s
    layout-dpd_lane_140gbd         passed       87 s
    layout-dpd_ident_140gbd        passed      180 s
    gds-dpd_ident_140gbd_release_1.2 passed      176 s
    signoff-run-dpd_lane           passed      396 s  SIGNOFF PASS
    signoff-run-dpd_ident          passed     1600 s  SIGNOFF PASS
    signoff-run-dpd_ident_eco1     passed     1627 s  SIGNOFF PASS
    signoff-run-dpd_lane_140gbd    passed      513 s  SIGNOFF PASS
    signoff-run-dpd_ident_140gbd   passed     1773 s  SIGNOFF PASS
    flat-timing-dpd_ident_140gbd   passed       18 s
    ...                            (27 more: flat timing of the two
                                    released tops, the 19 checks of the
                                    three other levels, the grade's Vt mix
                                    and cell-list reports and both tops'
                                    hand-off views, all passed)
    scan-shift-dpd_lane_140gbd     passed        4 s
    xcheck-dpd_lane_140gbd         passed        3 s
    check-floorplan-dpd_lane_140gbd passed        3 s
    scan-shift-dpd_ident_140gbd    passed        8 s
    xcheck-dpd_ident_140gbd        passed        4 s
    check-floorplan-dpd_ident_140gbd passed        4 s
    clock-check-dpd_ident_140gbd   passed        2 s
    ir-split-dpd_ident_140gbd      passed        2 s
    release-layouts-check          passed        5 s
    compare-abstracts-dpd_lane_140gbd passed        1 s
    compare-abstracts-dpd_ident_140gbd passed        3 s
    spare-report-dpd_lane_140gbd   passed        3 s
    spare-report-dpd_ident_140gbd  passed       10 s
    SIGNOFF STEPS PASS

All 52 steps passed. The whole run took 1 hour 58 minutes 14 seconds, with
the two release runs below beside it for part of that time, and its largest
process held 9.6 GB. The recorded figures of the released levels equal those
already in ``runs/signoff.csv``, and those of the 140 GBd levels equal the
ones that run v1 had recorded on the same layouts.

Released Layouts
================

Releases 1.0 and 1.1 rebuilt to the final DEF and GDS of their sign-off,
and release 1.2's two levels, built with ``SPARES=off`` from the grade's
synthesized netlists, to the DEF and GDS of runs c7 and c8 (runs b1 and b2
of ``runs/spares-140gbd.rst``). ``make release-layouts-check`` compared the
ten files with ``runs/release-layouts.sha256``::

    build/dpd_lane/flow/5_final.def: OK
    build/dpd_lane/flow/5_final.gds: OK
    build/dpd_ident/flow/5_final.def: OK
    build/dpd_ident/flow/5_final.gds: OK
    build/dpd_ident_eco1/flow/5_final.def: OK
    build/dpd_ident_eco1/flow/5_final.gds: OK
    build/dpd_lane_140gbd_release_1.2/flow/5_final.def: OK
    build/dpd_lane_140gbd_release_1.2/flow/5_final.gds: OK
    build/dpd_ident_140gbd_release_1.2/flow/5_final.def: OK
    build/dpd_ident_140gbd_release_1.2/flow/5_final.gds: OK

The 140 GBd levels' final DEFs are those of run v1 byte for byte (MD5
``bf419bbc3a69bda3ddda6a67f5e45a51`` for the partition and
``4f42c26410cf536e59f9e8a311b3b282`` for the top), so the figures of
``runs/spares-140gbd.rst`` are run c9's as well.

Own Checks of the Grade
=======================

Every own check passed at both 140 GBd levels with the spares:

- scan shift through all 20 chains at their new lengths (partition 408 in
  each chain, top 2,004, 2,005, 2,005 and 103, and 16 partition chains of
  408 through the top)
- four-state reset on the RTL, the synthesized and the final netlists, the
  last holding the spares
- flat timing at SS and FF in both modes (+18.9 ps setup at SS, +9.8 ps hold
  at FF)
- the Vt mix and the cell list on every handed-off netlist
- the floorplan check with its spare part (all nine spare items, worst reach
  14.4 um in the partition and 21.8 um at the top against 25 um)
- the clock check, the spare flops among the registers (top ``clk`` spread
  25.8 ps at SS, partition 15.2 ps, against 50 ps)
- the combined IR drop, 2.61% against 3%
- the abstract comparison with release 1.1's (9 of 9 items at each level)
- the spare report of each level

Sign-off Configurations
=======================

The grade's configurations needed no entry for the spares. Structure,
equivalence and the RTL check passed with the spare flops in the final
netlists: their data pins are tied, and in functional mode (``scan_en`` and
``test_mode`` held low, as the configurations' ``[[inserted]]`` entry already
gave) nothing observes them. No ``[[allow]]`` or ``[[inserted]]`` entry
names the spare prefix, and no pending row exists.

Release and Hand-off
====================

``signoff run --release`` passed on both 140 GBd levels in the working
build whose layouts are run c9's by the checksums above (``signoff run
signoff/dpd_lane_140gbd.toml --release -j 4 --out
build/release_lane_140gbd``, and the same for the top with ``-j 6``), each
with its record within 2% of ``runs/signoff.csv`` (14 of 14 and 16 of 16
figures)::

    SIGNOFF PASS dpd_lane_140gbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_ident_140gbd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``runs/excerpts/release-1.3_*`` are the excerpts of these two runs, written
by ``scripts/signoff_excerpt.py``. Release 1.2's excerpts stay as they were.

``make handoff`` on run c9's build collected releases 1.0, 1.1 and 1.3.
Release 1.3's partition and top have 16 files each with their SHA256SUMS:
GDS, LEF, Liberty at SS, TT and FF, the synthesized, placed, ECO and final
netlists, SPEF at three corners, a self-contained SDC per mode, the
cell-list report and the spare report (``DESIGN_spares.txt``). Each
self-contained SDC carries the grade's periods (914.2 and 1,828.4 ps) and
passed its read in the timer with the level's final netlist. Release 1.2's
hand-off is not written at this commit and stays at commit 21803f0.
Releases 1.0 and 1.1 were collected as before, 15, 15, 15 and 13 files.
