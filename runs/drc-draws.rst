.. ============================================================================
.. drc-draws.rst : the top's DRC on other draws of its windows
.. ============================================================================

==========================================
2026-12-23: DRC Draws of the Top
==========================================

The top's DRC runs the deck on 103 of the die's 512 windows, and each run
draws the same windows unless it is given another ``--seed``. The default
draw passed in the release run. Three further draws were run on release
1.0's routed top, whose DEF, GDS and partition GDS have the checksums of the
release run's report. Each ran alone under the heavy-run lock, in a folder
of its own::

    signoff run signoff/dpd_ident.toml --only drc --seed N -j 4 --out build/drc_seedN

Seed 1 was started by hand under ``/usr/bin/time -v``, and seeds 2 and 3 by
``make drc-draw-2`` and ``make drc-draw-3``, which run the same command and
then place the markers. ``scripts/drc_markers.py`` reads the run's marker
list, report and window reports, and places each judged marker on the run's
DEF and the partition's DEF (``make drc-place-N``). The per-marker lists it
generated are ``runs/excerpts/drc_seedN_markers.txt``.

Windows are 9.9225 um squares, 16 across and 32 up the die. A window's
column and row are taken from the markers that its report holds. The deck's
copy of window 0 (seed 1), whose shapes reach 58.93 to 70.07 um by 187.91 to
199.04 um, confirms that a window is its square plus a margin of about
0.6 um.

Results
=======

Every judged marker of the three draws is of rule M4.W.3 and lies over the
256x64 reference memory ``u_ref_mem`` inside a partition. No marker lies over
a register file, the top's own cells or the top's loopback memories. The
draws are summarized in the following table, where a window is named by its
number in the run and its column and row on the die.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 26 12 24

   * - Draw
     - Verdict
     - Rule
     - Place
     - Markers
     - Windows with markers
   * - default
     - pass
     - none
     - none
     - 0
     - none
   * - seed 1
     - fail
     - M4.W.3
     - ``u_lane_yi/u_ref_mem``
     - 42
     - 95 (column 15, row 15)
   * - seed 2
     - fail
     - M4.W.3
     - ``u_lane_xi/u_ref_mem``
     - 208
     - 97 (14, 29)
   * - seed 2
     - fail
     - M4.W.3
     - ``u_lane_yi/u_ref_mem``
     - 212
     - 96 (15, 14), 102 (14, 15)
   * - seed 3
     - fail
     - M4.W.3
     - ``u_lane_xq/u_ref_mem``
     - 208
     - 97 (14, 20)
   * - seed 3
     - fail
     - M4.W.3
     - ``u_lane_yi/u_ref_mem``
     - 156
     - 98 (15, 12)

The summary of seed 2 reads::

    judged        420 markers, rules M4.W.3
    known         420 over an empty memory in a partition
    other         0 elsewhere
    stock         122640 markers, not judged

Cause
=====

The markers are those that the record "Memory Shapes and Top DRC" left open.
The kit has no layout for ``fakeram_256x64``, and the partition's GDS holds it
as an empty cell. The sign-off command fills a black box with its LEF pins
only at the level that it checks, so the partition's own run sees the
memory's M4 supply bars, and the top's run does not. Over the memory the
partition's M5 straps reach the bars through 2-cut V4 vias, whose M4 pads
(216 x 96 nm) then stand alone. A pad 96 nm tall is four times the M4
minimum width of 24 nm, and rule M4.W.3 marks each of its two vertical
edges. The first marker of seed 2, at (139.976, 287.808) um, has only the
via's own shapes under it (``scripts/gds_window.py`` on the top's GDS, box
139.90, 287.70 to 140.30, 288.00 um, layers M4, V4 and M5)::

    40/0  139.976 287.808 140.192 287.904  216 x 96 nm     dpd_ident/dpd_lane/VIA_via4_5_216_96_2_1_250_58
    45/0  139.976 287.815 140.192 287.839  216 x 24 nm     dpd_ident/dpd_lane/VIA_via4_5_216_96_2_1_250_58
    45/0  139.976 287.873 140.192 287.897  216 x 24 nm     dpd_ident/dpd_lane/VIA_via4_5_216_96_2_1_250_58
    50/0  139.976 271.680 140.192 313.248  216 x 41568 nm  dpd_ident/dpd_lane

The partition's GDS holds 770 such pads over ``u_ref_mem``, every one of them
alone on M4, so a check of every window would find 1,540 markers over each
partition's memory and 6,160 at the top. Each memory touches 15 to 18
windows, 63 in all, of which the windows in column 13 hold only a 0.135 um
strip of the memory with no pad. The default draw reaches none of them,
which is why it passed.

No marker of these draws is a design fault, so no fix of the layout is
proposed for the ECO stage. The partition's own sign-off run, which fills
the memory with its LEF pins and passes, stands in for the memory's
interior, as before.

Time and Memory
===============

The runs shared the machine with other work, so their times are upper
bounds. Four deck processes of about 0.4 GB each ran at a time beside the
sign-off command. The figures of each draw are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 14 18 22 22 24

   * - Draw
     - Wall time
     - CPU time (user + system)
     - Largest process
     - Whole run, peak
   * - seed 1
     - 16 min 26 s
     - 3,377 s
     - 2.88 GB
     - not sampled
   * - seed 2
     - 14 min 20 s
     - 2,949 s
     - 2.88 GB
     - 3.84 GB
   * - seed 3
     - 14 min 29 s
     - 3,022 s
     - 2.88 GB
     - 3.86 GB

The largest process is the maximum resident size of ``/usr/bin/time -v``.
The whole run's peak is the sum over the run's processes, sampled every
5 s.

The Top After ECO1
==================

The same three draws were run on the top after ECO1 (release 1.1) with
``make drc-draw-N DRC_CONFIG=signoff/dpd_ident_eco1.toml`` for N = 1 to 3,
on the layout of commit 851d84c's ECO stage, whose final DEF and GDS are
those of the whole run c2. They found 42, 420 and 364 markers of rule
M4.W.3, every one over a partition's ``u_ref_mem``, at exactly the
coordinates of release 1.0's draws. No marker lies elsewhere, so none is a
fault of the ECO. Each draw took about 15
minutes, with a largest process of 2.83 GB. The per-marker lists are
``runs/excerpts/drc_eco1_seedN_markers.txt``, written by
``scripts/drc_markers.py``.

The 140 GBd Top
===============

Draws with seeds 1 and 2 were run on the 140 GBd top (release 1.2) with
``make drc-draw-N DRC_CONFIG=signoff/dpd_ident_140gbd.toml`` for N = 1 and
2 (runs d7 and d8), in the build of run c8 of ``release-1.2.rst``, whose
140 GBd final DEFs have the checksums of run c7's. They ran beside that run's
sign-off steps, so their times are upper bounds: 34 min 31 s and 33 min 28 s,
with a largest process of 2.83 and 2.85 GB. The markers were placed on the
140 GBd partition's DEF and abstract, which ``mk/signoff.mk`` now takes
from the level that ``DRC_CONFIG`` names. The results equal those of the
same seeds on releases 1.0 and 1.1::

    seed 1  judged 42 markers, rules M4.W.3
            known  42 over an empty memory in a partition
                   (u_lane_yi, window 94 at column 15, row 15)
            other  0 elsewhere
    seed 2  judged 420 markers, rules M4.W.3
            known  420 over an empty memory in a partition
                   (u_lane_yi, windows 95 at (15, 14) and 101 at (14, 15);
                   u_lane_xi, window 96 at (14, 29))
            other  0 elsewhere

The windows are those of the same seeds on release 1.0, by column and row
(a window's number counts within its run). No marker lies over the grade's
own top cells or wiring. The per-marker
lists are ``runs/excerpts/drc_140gbd_seedN_markers.txt``, written by
``scripts/drc_markers.py``.

In a later session, seeds 3, 4 and 5 were run on the same top in the same
build (runs d9, d10 and d11, 2026-12-24), after ``make
release-layouts-check`` had passed there and with the 140 GBd final DEFs
still at run c7's checksums. They ran side by side, each under a lock of
its own (``make drc-draw-N DRC_CONFIG=signoff/dpd_ident_140gbd.toml
DRC_LOCK=...``), with four deck processes each and a partition draw beside
them, in 29 min 54 s, 29 min 1 s and 29 min 25 s, with a largest process
of 2.85 GB each::

    seed 3  judged 364 markers, rules M4.W.3
            known  364 over an empty memory in a partition
                   (u_lane_xq, window 97 at (14, 20);
                   u_lane_yi, window 98 at (15, 12))
            other  0 elsewhere
    seed 4  judged 586 markers, rules M4.W.3
            known  586 over an empty memory in a partition
                   (u_lane_xi, window 98 at (15, 29); u_lane_xq, window
                   94 at (15, 23); u_lane_yi, window 96 at (14, 12);
                   u_lane_yq, window 95 at (15, 6))
            other  0 elsewhere
    seed 5  judged 340 markers, rules M4.W.3
            known  340 over an empty memory in a partition
                   (u_lane_xq, windows 96 at (14, 22) and 102 at (15, 19))
            other  0 elsewhere

Seed 3 gives the 364 markers of the same seed on releases 1.0 and 1.1, in
the same windows by column and row. Seeds 4 and 5 were not run on the
released tops. Every marker of the five draws lies over a partition's
``u_ref_mem``, the cause given under "Cause"; none lies over the top's own
cells, its loopback memories or wiring.

Windows Checked
===============

``scripts/drc_coverage.py`` finds the window of each window GDS that a run
wrote: a window's shapes are clipped to its square plus a margin, so it
gives each square the area of every layer's bounding box that lies within
the square widened by a quarter of its width, counted inside the square,
and takes the square with the most. A window whose runner-up has over half
the winner's area stops it. On the five 140 GBd draws, the window that it
found for each of the 12 windows with markers is the one that
``scripts/drc_markers.py`` takes from the markers, and the largest
runner-up share over all windows of the six runs of the top was 0.28.
``make drc-coverage DRC_CONFIG=...`` writes the list for a level's default
draw (its sign-off run) and all its draws in the build; its self-test
(``make drc-coverage-selftest``, in CI) refuses a window that lies evenly
in two squares and a run with a window file missing.

On the 140 GBd top, the default draw and seeds 1 to 5 checked 251 of the
512 windows (``runs/excerpts/drc_140gbd_coverage.txt``). Each further seed
added fewer new windows: 47, 28, 32, 21 and 20. Of the 256 windows that
touch a partition, 80 were checked (15, 23, 27 and 15 of the 64 of
``u_lane_xi``, ``u_lane_xq``, ``u_lane_yi`` and ``u_lane_yq``), and the
partition column (columns 9 to 15) is the least checked part of the die::

    together                                      251  of 512 (16 columns, 32 rows)
    block                    touching  checked
    u_lane_xi                      64       15
    u_lane_xq                      64       23
    u_lane_yi                      64       27
    u_lane_yq                      64       15
    any block                     256       80

The count of 207 windows for release 1.0's four draws, given below, was
made before ``scripts/drc_coverage.py`` existed, and the folders of those
draws are not in this build, so it was not counted again; the script gives
210 for the default draw and seeds 1 to 3 of the 140 GBd top.

The Partitions on Their Own
===========================

The partition's own DRC runs 36 of its 49 windows (7 by 7, 9.8743 um
squares), and its sign-off run fills the 256x64 memory with its LEF pins,
so a partition draw finds no marker over it. Seeds 1 to 5 were run on each
partition alone (runs d12 for ``dpd_lane`` of releases 1.0 and 1.1 and d13
for ``dpd_lane_140gbd``, 2026-12-24), with ``make drc-draw-N
DRC_CONFIG=signoff/dpd_lane.toml`` and ``signoff/dpd_lane_140gbd.toml``,
three deck processes each and up to six draws side by side, in 11 to 13
minutes each with a largest process of 0.52 GB. All ten passed, with no
judged marker and 15,500 to 15,900 stock markers each.

Together with the default draw, the six draws of each partition checked 43
of its 49 windows (``runs/excerpts/drc_lane_coverage.txt`` and
``runs/excerpts/drc_lane_140gbd_coverage.txt``). Seeds 3 to 5 added one
window between them. The windows that no draw reached are:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Partition
     - Windows (column, row)
     - What lies there
   * - ``dpd_lane``
     - (5, 3), (5, 4), (6, 4), (6, 5), (6, 6); (2, 2)
     - the first five mostly over ``u_ref_mem`` (51.30 to 68.02 um by
       25.92 to 67.92 um); (2, 2) over ``u_tap_mem1`` and its halo, with no
       cell placed in it
   * - ``dpd_lane_140gbd``
     - (5, 3), (5, 4), (6, 4), (6, 5), (6, 6); (4, 6)
     - the same five over ``u_ref_mem``; (4, 6) at the north edge, west of
       the memory, mostly filler, with 100 other cells (32 taps, buffers and
       logic)

What Was Not Checked
====================

Each draw checks a fifth of the die. Together the four draws of release
1.0 cover 207 of the 512 windows, and only 34 of the 224 windows of the
partition column (columns 9 to 15), and the six draws of the 140 GBd top
251, with 80 of the 256 windows that touch a partition, so most of the
partitions' area inside the top has not been checked at the top. On its
own, each partition was checked in 43 of its 49 windows by six draws; six
windows, five of them mostly over the reference memory, were reached by
none. Further top draws were not run on releases 1.0 and 1.1 beyond seed
3. The 256x64 memory's own layout is not checked at any level, and
the markers over it will stand in every draw that reaches one, until the
memory's own GDS is merged.
