.. ============================================================================
.. closure-drc.rst : memory shapes in the GDS and the top's DRC
.. ============================================================================

=========================================
2026-12-23: Memory Shapes and Top DRC
=========================================

Two top sign-off runs of 2026-12-22 failed ``drc`` with 216 markers of rule
M4.W.3 inside ``u_lane_xi``, over the M4 supply bars of ``u_tap_mem1``. The
third run passed, but on other windows: the deck checks 103 of the top's 512
windows, and its draw moves with the layout. That pass was not a fix.

Cause
=====

The kit has no layout for either memory. The GDS stream reads the DEF and
keeps ``fakeregfile_32x46`` and ``fakeram_256x64`` as empty cells, so the
memories were empty at both levels. Sign-off draws a black box's LEF pins
into it, but only for the level that it checks: the partition's own run
fills its three memories and passes, while the top's run fills only the
top's own ``u_lpb_mem*``. Inside each partition, the grid's 216 x 96 nm V4
pads over the memories' M4 bars then stood alone on M4, each a piece of M4
narrower than the rule allows. Nothing was lost in the merge of the
partition's GDS into the top.

Fix
===

``flow/common/stream_gds.py`` now draws the register file's LEF pins as M4
metal in its cell (174 shapes), at both levels, and stops if it finds none.
``flow/dpd_ident/stream_gds.py`` stops if the partition's GDS arrives
without them. The partition's GDS, as handed off, so holds the bars that its
own run checked. A layer dump of the merged top over ``u_lane_xi/u_tap_mem1``
(108.918, 260.496 to 114.998, 277.296 um) is given in the following table.
Every other layer in the window is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Own shapes of ``fakeregfile_32x46``
     - none
     - 174 on M4 (40/0)
   * - M4 shapes in the window
     - 412
     - 586
   * - V4 (45/0) and M5 (50/0) shapes in the window
     - 438 and 431
     - 438 and 431
   * - Lone 96 nm M4 pads, tap memory 0 / 1 / reference memory of a partition
     - 198 / 198 / 770
     - 0 / 0 / 770

The top's DRC on the same windows as the failing run (``--only drc``) went
from 216 markers of M4.W.3 to a pass, and the partition's DRC and LVS still
pass, now with the register files traced to their drawn pins.

What Stays Open
===============

The reference memory ``fakeram_256x64`` is left empty. Its LEF puts the
supply bars 24 nm, corner to corner, from its signal pins, under the 40 nm
of rule M4.S.2, and sign-off sets those gaps aside only in a box that it
fills itself. Drawn here, they gave 24 markers of M4.S.2 in the partition's
own run and 122 at the top. With the memory left empty, a top run drawn
with ``--seed 1`` finds 42 markers of M4.W.3 at ``u_lane_yi/u_ref_mem``,
the lone pads over its bars; the default draw does not reach that memory
and passes. The fault lies in how the sign-off command treats a memory
inside a hardened block (it fills only the checked level's own black
boxes), and the partition's own run, which fills that memory and passes,
stands in for the check of its interior. It cannot be a pending row while
the default draw passes, so it is listed in the README.

The earlier record ``first-routing.rst`` said the top's grid change cleared
the M4.W.3 markers. It did not: the run after it checked other windows.
