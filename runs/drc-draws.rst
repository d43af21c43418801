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
``scripts/drc_markers.py``. Seed 3 was not run on the 140 GBd top.

What Was Not Checked
====================

Each draw checks a fifth of the die. Together the four draws cover 207 of
the 512 windows, and only 34 of the 224 windows of the partition column
(columns 9 to 15), so most of the partitions' area inside the top has not
been checked at the top. The partition's own run checks 36 of its 49
windows. The 256x64 memory's own layout is not checked at any level, and
the markers over it will stand in every draw that reaches one, until the
memory's own GDS is merged.
