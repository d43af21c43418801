.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

==============
Run Table
==============

Each row is one run of the flow on a committed state. Slack figures are at
SS (0.63 V, 100 C) with 5% OCV and 30 ps setup, 10 ps hold uncertainty, and
rest on the memories' typical-only views, so they are estimates. Placed
figures use ideal clocks and estimated wires. Overflow and DRC count are
given once the stage that produces them has run (a dash before that).

.. list-table::
   :header-rows: 1
   :widths: 13 9 11 8 8 8 8 7 10 12 12

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells placed / routed
     - Record
   * - 2026-12-22-s1
     - dpd_lane
     - synthesis
     - +3 (est.)
     - 0
     - -
     - -
     - -
     - 2,196.1
     - 9,791 synth.
     - `first-synthesis.rst`
   * - 2026-12-22-s1
     - dpd_ident
     - synthesis
     - 0 (est.)
     - 0
     - -
     - -
     - -
     - 5,556.3
     - 17,860 synth.
     - `first-synthesis.rst`
   * - 2026-12-22-p1
     - dpd_lane
     - detailed placement
     - +21.8
     - 0
     - +10.4
     - -
     - -
     - 2,463.2
     - -
     - `first-placement.rst`
   * - 2026-12-22-p1
     - dpd_ident
     - detailed placement
     - -47.1
     - -291.2
     - +12.9
     - -
     - -
     - 26,006.9
     - -
     - `first-placement.rst`
   * - 2026-12-22-r1
     - dpd_lane
     - sign-off
     - +33.2
     - 0
     - +9.2
     - 0
     - 0
     - 2,520.7
     - -
     - `first-routing.rst`
   * - 2026-12-23-r2
     - dpd_lane
     - sign-off (PASS)
     - +37.9
     - 0
     - +8.1
     - 0
     - 0
     - 2,520.7
     - - / 11,371
     - `first-routing.rst`
   * - 2026-12-23-r1
     - dpd_ident
     - sign-off
     - +45.1
     - 0
     - +9.5
     - 0
     - 216
     - 25,741
     - -
     - `first-routing.rst`
   * - 2026-12-23-r3
     - dpd_ident
     - sign-off
     - +23.8
     - 0
     - +12.7
     - 0
     - 0
     - 26,248
     - -
     - `first-routing.rst`
   * - 2026-12-23-e1
     - dpd_lane
     - ECO (flow timing)
     - +31.7
     - 0
     - +16.3
     - 0
     - 0
     - 2,541.1
     - 10,546 / 11,638
     - `closure-eco.rst`
   * - 2026-12-23-e1
     - dpd_ident
     - ECO (flow timing)
     - +13.9
     - 0
     - +18.3
     - 0
     - 0
     - 25,896.6
     - 22,422 / 26,522
     - `closure-eco.rst`
   * - 2026-12-23-c1
     - dpd_lane
     - sign-off (PASS)
     - +37.9
     - 0
     - +15.9
     - 0
     - 0
     - 2,541.1
     - 10,546 / 11,638
     - `closure-signoff.rst`
   * - 2026-12-23-c1
     - dpd_ident
     - sign-off (PASS)
     - +19.4
     - 0
     - +18.1
     - 0
     - 0
     - 25,896.6
     - 22,422 / 26,522
     - `closure-signoff.rst`
   * - 2026-12-23-d1
     - dpd_ident
     - DRC, seed 1 (release 1.0)
     - -
     - -
     - -
     - -
     - 42
     - 25,896.6
     - 22,422 / 26,522
     - `drc-draws.rst`
   * - 2026-12-23-d2
     - dpd_ident
     - DRC, seed 2 (release 1.0)
     - -
     - -
     - -
     - -
     - 420
     - 25,896.6
     - 22,422 / 26,522
     - `drc-draws.rst`
   * - 2026-12-23-d3
     - dpd_ident
     - DRC, seed 3 (release 1.0)
     - -
     - -
     - -
     - -
     - 364
     - 25,896.6
     - 22,422 / 26,522
     - `drc-draws.rst`
   * - 2026-12-23-k1
     - dpd_ident_eco1
     - ECO1 (flow's timing)
     - +13.9
     - 0
     - +18.3
     - 0
     - 0
     - 25,901.3
     - 26,579 routed
     - `eco1-layout.rst`
   * - 2026-12-23-k1
     - dpd_ident_eco1
     - sign-off FAIL (bench, coverage, mutants, gatesim with the released bench; record)
     - +19.4
     - 0
     - +18.1
     - 0
     - 0
     - 25,901.3
     - 26,579 routed
     - `eco1-layout.rst`
   * - 2026-12-23-k2
     - dpd_ident_eco1
     - sign-off PASS, with --record and --release
     - +19.4
     - 0
     - +18.1
     - 0
     - 0
     - 25,901.3
     - 26,579 routed
     - `eco1-layout.rst`
   * - 2026-12-23-d4
     - dpd_ident_eco1
     - DRC, seed 1 (release 1.1)
     - -
     - -
     - -
     - -
     - 42
     - 25,901.3
     - 26,579 routed
     - `drc-draws.rst`
   * - 2026-12-23-d5
     - dpd_ident_eco1
     - DRC, seed 2 (release 1.1)
     - -
     - -
     - -
     - -
     - 420
     - 25,901.3
     - 26,579 routed
     - `drc-draws.rst`
   * - 2026-12-23-d6
     - dpd_ident_eco1
     - DRC, seed 3 (release 1.1)
     - -
     - -
     - -
     - -
     - 364
     - 25,901.3
     - 26,579 routed
     - `drc-draws.rst`
   * - 2026-12-23-c2
     - dpd_ident_eco1
     - sign-off PASS, whole run of commit 851d84c
     - +19.4
     - 0
     - +18.1
     - 0
     - 0
     - 25,901.3
     - 26,579 routed
     - `release-1.1.rst`
   * - 2026-12-23-t1
     - dpd_ident (test patch)
     - ECO stage with two new registers, final
     - +13.9
     - 0
     - +18.3
     - 0
     - 0
     - -
     - -
     - `eco-new-registers.rst`
   * - 2026-12-23-c4
     - dpd_ident_eco1
     - sign-off PASS, whole run of commit 403e3eb
     - +19.4
     - 0
     - +18.1
     - 0
     - 0
     - 25,901.3
     - 26,579 routed
     - `release-1.1.rst`
   * - 2026-12-23-g0
     - dpd_lane
     - gap list of release 1.1 at 914.2 ps
     - -32.6 (at 914.2)
     - -
     - -
     - -
     - -
     - -
     - 65 endpoints in the gap
     - `gap-list-140gbd.rst`
   * - 2026-12-23-g0
     - dpd_ident_eco1
     - gap list of release 1.1 at 914.2 ps
     - -51.0 (at 914.2)
     - -
     - -
     - -
     - -
     - -
     - 4 endpoints in the gap
     - `gap-list-140gbd.rst`
   * - 2026-12-23-q1
     - dpd_lane_140gbd
     - synthesis
     - 0 (est.)
     - 0
     - -
     - -
     - -
     - 2,198.0 synth.
     - 9,803 synth.
     - `grade-140gbd.rst`
   * - 2026-12-23-q1
     - dpd_lane_140gbd
     - sign-off PASS
     - +19.5
     - 0
     - +15.8
     - 0
     - 0
     - 2,531.6
     - 10,614 / 11,556
     - `grade-140gbd.rst`
   * - 2026-12-23-q1
     - dpd_ident_140gbd
     - sign-off PASS, clock check FAIL
     - +28.3
     - 0
     - +18.1
     - 0
     - 0
     - 25,882.3
     - - / 26,344
     - `grade-140gbd.rst`
   * - 2026-12-23-q2
     - dpd_ident_140gbd
     - sign-off FAIL (electrical: tex_ready)
     - +46.5
     - 0
     - +13.8
     - 0
     - 0
     - 25,883.6
     - -
     - `grade-140gbd.rst`
   * - 2026-12-23-q3
     - dpd_ident_140gbd
     - sign-off PASS
     - +43.3
     - 0
     - +18.1
     - 0
     - 0
     - 25,874.2
     - 22,597 / 26,030
     - `grade-140gbd.rst`
   * - 2026-12-23-c7
     - dpd_lane_140gbd
     - sign-off PASS, whole run of commit 21803f0
     - +19.5
     - 0
     - +15.8
     - 0
     - 0
     - 2,531.6
     - 10,614 / 11,556
     - `release-1.2.rst`
   * - 2026-12-23-c7
     - dpd_ident_140gbd
     - sign-off PASS, whole run of commit 21803f0
     - +43.3
     - 0
     - +18.1
     - 0
     - 0
     - 25,874.2
     - 22,597 / 26,030
     - `release-1.2.rst`
   * - 2026-12-24-d7
     - dpd_ident_140gbd
     - DRC, seed 1 (release 1.2)
     - -
     - -
     - -
     - -
     - 42
     - 25,874.2
     - 22,597 / 26,030
     - `drc-draws.rst`
   * - 2026-12-24-d8
     - dpd_ident_140gbd
     - DRC, seed 2 (release 1.2)
     - -
     - -
     - -
     - -
     - 420
     - 25,874.2
     - 22,597 / 26,030
     - `drc-draws.rst`
   * - 2026-12-24-c8
     - dpd_ident_140gbd
     - sign-off PASS, whole run of commit 33e43ed
     - +43.3
     - 0
     - +18.1
     - 0
     - 0
     - 25,874.2
     - 22,597 / 26,030
     - `release-1.2.rst`
   * - 2026-12-24-d9
     - dpd_ident_140gbd
     - DRC, seed 3 (release 1.2)
     - -
     - -
     - -
     - -
     - 364
     - 25,874.2
     - 22,597 / 26,030
     - `drc-draws.rst`
   * - 2026-12-24-d10
     - dpd_ident_140gbd
     - DRC, seed 4 (release 1.2)
     - -
     - -
     - -
     - -
     - 586
     - 25,874.2
     - 22,597 / 26,030
     - `drc-draws.rst`
   * - 2026-12-24-d11
     - dpd_ident_140gbd
     - DRC, seed 5 (release 1.2)
     - -
     - -
     - -
     - -
     - 340
     - 25,874.2
     - 22,597 / 26,030
     - `drc-draws.rst`
   * - 2026-12-24-d12
     - dpd_lane
     - DRC, seeds 1 to 5 (releases 1.0, 1.1)
     - -
     - -
     - -
     - -
     - 0 each
     - 2,541.1
     - 10,546 / 11,638
     - `drc-draws.rst`
   * - 2026-12-24-d13
     - dpd_lane_140gbd
     - DRC, seeds 1 to 5 (release 1.2)
     - -
     - -
     - -
     - -
     - 0 each
     - 2,531.6
     - 10,614 / 11,556
     - `drc-draws.rst`
   * - 2026-12-24-b1
     - dpd_ident_140gbd
     - GDS of both levels, commit 18baffd (release 1.2)
     - -
     - -
     - -
     - -
     - -
     - 25,874.2
     - 22,597 / 26,030
     - `spares-140gbd.rst`
   * - 2026-12-24-b2
     - dpd_ident_140gbd
     - GDS of both levels without spares, own folders
     - -
     - -
     - -
     - -
     - -
     - 25,874.2
     - 22,597 / 26,030
     - `spares-140gbd.rst`
   * - 2026-12-24-v1
     - dpd_lane_140gbd
     - sign-off PASS, 12 spare groups
     - +22.6
     - 0
     - +15.8
     - 0
     - 0
     - 2,583.0
     - 10,763 / 12,096 (192 spares)
     - `spares-140gbd.rst`
   * - 2026-12-24-v1
     - dpd_ident_140gbd
     - sign-off, 72 spare groups
     - +40.9
     - 0
     - +13.2
     - 0
     - 0
     - 25,997.4
     - 23,760 / 27,075 (1,152 spares)
     - `spares-140gbd.rst`
   * - 2026-12-24-c9
     - dpd_lane_140gbd
     - sign-off PASS, whole run of commit 567b210
     - +22.6
     - 0
     - +15.8
     - 0
     - 0
     - 2,583.0
     - 10,763 / 12,096 (192 spares)
     - `release-1.3.rst`
   * - 2026-12-24-c9
     - dpd_ident_140gbd
     - sign-off PASS, whole run of commit 567b210
     - +40.9
     - 0
     - +13.2
     - 0
     - 0
     - 25,997.4
     - 23,760 / 27,075 (1,152 spares)
     - `release-1.3.rst`
   * - 2026-12-24-w1
     - dpd_ident_140gbd_eco2
     - ECO2 stage, first connection list; sign-off failed LVS (GDS streamed without the partition)
     - -
     - -
     - -
     - 0
     - 0
     - 25,997.4
     - 23,760 / 27,075 (1,152 spares, 16 used)
     - `eco2-layout.rst`
   * - 2026-12-24-w2
     - dpd_ident_140gbd_eco2
     - ECO2 stage, second connection list; sign-off passed all but record
     - +40.8
     - 0
     - +11.6
     - 0
     - 0
     - 25,997.4
     - 23,760 / 27,075 (1,152 spares, 16 used)
     - `eco2-layout.rst`
   * - 2026-12-24-d14
     - dpd_ident_140gbd_eco2
     - DRC, seed 2 (run w2's layout)
     - -
     - -
     - -
     - -
     - 364
     - 25,997.4
     - 23,760 / 27,075 (1,152 spares, 16 used)
     - `eco2-layout.rst`
   * - 2026-12-24-d15
     - dpd_ident_140gbd_eco2
     - DRC, seed 3 (run w2's layout)
     - -
     - -
     - -
     - -
     - 364
     - 25,997.4
     - 23,760 / 27,075 (1,152 spares, 16 used)
     - `eco2-layout.rst`
   * - 2026-12-24-d16
     - dpd_ident_140gbd_eco2
     - DRC, seed 4 (run w2's layout)
     - -
     - -
     - -
     - -
     - 586
     - 25,997.4
     - 23,760 / 27,075 (1,152 spares, 16 used)
     - `eco2-layout.rst`
   * - 2026-12-24-d17
     - dpd_ident_140gbd_eco2
     - DRC, seed 5 (run w2's layout)
     - -
     - -
     - -
     - -
     - 340
     - 25,997.4
     - 23,760 / 27,075 (1,152 spares, 16 used)
     - `eco2-layout.rst`
   * - 2026-12-24-c10
     - dpd_ident_140gbd_eco2
     - sign-off PASS, whole run of commit fdc2e30 with the ECO2 steps run again on 0ece439
     - +40.8
     - 0
     - +11.6
     - 0
     - 0
     - 25,997.4
     - 23,760 / 27,075 (1,152 spares, 16 used)
     - `release-1.4.rst`
   * - 2026-12-25-l1
     - dpd_lane_140gbd_lp
     - sign-off PASS, first layout of the low-power partition (second sign-off run)
     - +43.8
     - 0
     - +15.0
     - 0
     - 0
     - 2,614.5
     - 12,357 routed (192 spares)
     - `low-power.rst`
   * - 2026-12-25-l1
     - dpd_ident_140gbd_lp
     - sign-off PASS, first layout of the low-power top (second sign-off run)
     - +24.5
     - 0
     - +17.4
     - 0
     - 0
     - 26,215.3
     - 29,600 routed (1,152 spares)
     - `low-power.rst`
   * - 2026-12-25-c11
     - dpd_lane_140gbd_lp
     - sign-off PASS, whole run of commit 7068d33 (eight levels)
     - +43.8
     - 0
     - +15.0
     - 0
     - 0
     - 2,614.5
     - 12,357 routed (192 spares)
     - `release-1.5.rst`
   * - 2026-12-25-c11
     - dpd_ident_140gbd_lp
     - sign-off PASS, whole run of commit 7068d33 (eight levels)
     - +24.5
     - 0
     - +17.4
     - 0
     - 0
     - 26,215.3
     - 29,600 routed (1,152 spares)
     - `release-1.5.rst`
   * - 2026-12-25-m1
     - dpd_ident_eco1
     - sign-off FAIL on record only (setup moved from the recorded +19.4 ps), new layout of the 130 GBd top with the capture mend
     - +40.2
     - 0
     - +18.1
     - 0
     - 0
     - 25,905.9
     - 22,392 / 26,556
     - `capture-mend.rst`
   * - 2026-12-25-m1
     - dpd_ident_140gbd_lp
     - sign-off PASS, new layout of the 140 GBd low-power top with the capture mend
     - +37.8
     - 0
     - +17.4
     - 0
     - 0
     - 26,155.7
     - 23,680 / 28,876 (1,152 spares)
     - `capture-mend.rst`
   * - 2026-12-25-r1
     - dpd_lane_140gbd_lp
     - layout of commit 7068d33, equal to run m1's
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `capture-mend.rst`
   * - 2026-12-25-c13
     - dpd_lane
     - sign-off PASS, whole run of commit 7677a65 (four levels)
     - +37.9
     - 0
     - +15.9
     - 0
     - 0
     - 2,541.1
     - 10,546 / 11,638
     - `release-1.6.rst`
   * - 2026-12-25-c13
     - dpd_ident_eco1
     - sign-off PASS, whole run of commit 7677a65 (four levels)
     - +40.2
     - 0
     - +18.1
     - 0
     - 0
     - 25,905.9
     - 22,392 / 26,556
     - `release-1.6.rst`
   * - 2026-12-25-c13
     - dpd_lane_140gbd_lp
     - sign-off PASS, whole run of commit 7677a65 (four levels)
     - +43.8
     - 0
     - +15.0
     - 0
     - 0
     - 2,614.5
     - 12,357 routed (192 spares)
     - `release-1.6.rst`
   * - 2026-12-25-c13
     - dpd_ident_140gbd_lp
     - sign-off PASS, whole run of commit 7677a65 (four levels)
     - +37.8
     - 0
     - +17.4
     - 0
     - 0
     - 26,155.7
     - 23,680 / 28,876 (1,152 spares)
     - `release-1.6.rst`

Areas are cell area plus macros (for the top, plus the four partitions'
outlines). Cell counts leave out taps, fill and macros; placed counts are
those of the detailed placement, routed counts those of the final database,
with hold and ECO buffers. Runs e1 are the flow's own figures on its
extraction; runs c1 are the whole ``make signoff`` of commit 8943034 from a
clean checkout. Runs d1 to d3 are the top's DRC alone on other draws of its
windows, on the routed top of release 1.0. Runs k1 and k2 are the ECO1
stage on the routed top of release 1.0 and its sign-off runs, in a working
build before the stage's scan-chain trace was added (commit dcd493f for k2),
which left the DEF and GDS byte for byte the same. Runs d4 to d6 are the
draws of runs d1 to d3 on the top after ECO1, and run c2 is the whole
``make signoff`` of commit 851d84c from a clean checkout, at all three
levels. Run t1 is ``make eco-stitch-test`` at commit 148432b: the ECO stage
on a test patch, not a release, with the timing ECO's own figures (its
area and cell counts were not taken). Run c4 is the whole ``make signoff``
of commit 403e3eb from a clean checkout. Run g0 is the gap list of release
1.1's routed levels at the 140 GBd grade's periods, read from run c4's
build, with the worst slack timed at 914.2 ps. Runs q1 to q3 are the 140
GBd grade's implementation runs in a working build with their sign-off
runs, and run c7 is the whole ``make signoff`` of commit 21803f0 from a
clean checkout, at all five levels, whose 140 GBd layouts are those of
runs q1 (partition) and q3 (top) byte for byte. Run c8 is the whole
``make signoff`` of commit 33e43ed from a clean checkout in a later session,
whose layouts at all five levels are run c7's byte for byte, and runs d7
and d8 are the 140 GBd top's DRC alone on the draws of runs d1 and d2, in
run c8's build. Runs d9 to d11 are the 140 GBd top's DRC on seeds 3 to 5,
and d12 and d13 each five partition DRC draws (seeds 1 to 5) of the
partition alone, in the same build in a later session. Run b1 is the
140 GBd grade built from a fresh clone of commit 18baffd, before the spare
cells, and run b2 the same levels without spares in their own build
folders on the flow with the spare stage; both gave release 1.2's DEF and
GDS byte for byte. Run v1 is the first layout of both 140 GBd levels with
spare cells and its sign-off runs, in a working build on the flow of
commit f746b0e; the top's run failed only its levels check, which read an
earlier report of the partition. Run c9 is the whole ``make signoff`` of
commit 567b210 from a clean checkout, at all five levels with release
1.2's layouts rebuilt, whose 140 GBd layouts are run v1's byte for byte.
Runs w1 and w2 are the ECO2 stage on release 1.3's routed top in a working
build, with the first and the second connection list, and their sign-off
runs; run w2's figures are the sign-off's before it was recorded. Runs d14
to d17 are the ECO2 top's DRC alone on seeds 2 to 5 of run w2's layout,
which run c10 rebuilt byte for byte; every marker lies over an empty
256x64 memory. Run c10 is the whole ``make signoff`` of commit fdc2e30
from a clean checkout at all six levels, whose ECO2 steps were run again
on commit 0ece439 in the same build. Run l1 is the first layout of the
low-power derivative's partition and top (release 1.5) in a working build
on commit d713d0d's flow with the clock-tree step of commit 1e18bcd, and
their sign-off runs, of which the first of each failed (run record
"Low-Power Derivative with Gated Memory Clocks"). Run c11 is the whole ``make
signoff`` of commit 7068d33 from a clean checkout at all eight levels, whose
low-power layouts are run l1's byte for byte; a first attempt on commit
68d33f1 ran out of memory with three tops at once and was stopped. Run m1
is the first layout of both tops of release 1.6 with the capture mend and
the sign-off runs of its four levels, in a working build on the flow of
commit 20a8142 (run record "Capture Mend, Bench and Layouts of Both Tops").
Run r1 is release 1.5's partition built from a clone of commit 7068d33,
equal to run m1's. Run c12 is the whole ``make signoff`` of commit 117a33f
and run c13 that of commit 7677a65, which changed only the hand-off target,
both from a clean checkout at the four levels of release 1.6, with run m1's
layouts byte for byte.
Synthesis slack is the synthesis tool's estimate with wires counted by
fan-out.
