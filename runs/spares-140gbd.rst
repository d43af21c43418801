.. ============================================================================
.. spares-140gbd.rst : spare cells in the 140 GBd base, runs b1, b2 and v1
.. ============================================================================

=====================================================
2026-12-24: Spare Cells in the 140 GBd Base
=====================================================

Release 1.3 is release 1.2 with groups of spare cells in the base layers of
``dpd_lane_140gbd`` and ``dpd_ident_140gbd`` (specification, section 15).
The runs below first took release 1.2's layouts as the reference that must
stay buildable, then inserted the spares and judged each level against
release 1.2's figures.

Release 1.2 Kept, Runs b1 and b2
================================

Run b1 is ``make layout-dpd_ident_140gbd`` on a fresh clone of commit
18baffd, the head before the spares, in an empty build folder (5 min 39 s).
Its final DEFs have the MD5 sums that runs c7 and c8 recorded
(``18c2d29aab6b851c687c898b416ea3ec`` for the partition and
``9c1651076f5bdfa04f0cfde5f3d81d51`` for the top), so its DEF and GDS are
release 1.2's. Their SHA-256 sums were taken as the reference.

Run b2 is ``make gds-dpd_ident_140gbd_release_1.2`` with the spare stage in
the flow, which builds both grade levels with ``SPARES=off`` in
``build/dpd_lane_140gbd_release_1.2`` and ``build/dpd_ident_140gbd_release_1.2``
from the grade's synthesized netlists. All four files equal run b1's byte
for byte, and ``make release-layouts-record`` added them to
``runs/release-layouts.sha256``::

    2963998cb40eb58a41bd255c394ebf530cfb82b8d8298925f51fb21c0be749d1  .../dpd_lane_140gbd_release_1.2/flow/5_final.def
    c6729a96cdd8e5685728f013d80cfbc58621cddc3dd0a6e65402f789c5fd968c  .../dpd_lane_140gbd_release_1.2/flow/5_final.gds
    656edf5cfe465ab7eae533263bd590863d6dc189a09aa1bd048e67ca55837998  .../dpd_ident_140gbd_release_1.2/flow/5_final.def
    ff76e601b7dd43d4acb2198204e3055af164160db28e16f8c43e781d8a78bea9  .../dpd_ident_140gbd_release_1.2/flow/5_final.gds

Grid and Placement, Run v1
==========================

Run v1 is ``make layout-dpd_ident_140gbd`` on the flow of commit f746b0e,
followed by ``signoff run --record`` at both grade levels. The spare stage
placed the groups that the following table gives, from each level's
floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dpd_lane_140gbd``
     - ``dpd_ident_140gbd``
   * - Grid, pitch
     - 4 x 4, 16.74 um
     - 5 x 16 over the strip, 16.63 x 19.57 um
   * - Groups, sites dropped
     - 12, 4 over the memories
     - 72, 8 over the loopback memories
   * - Spare cells, flops
     - 192, 24 on ``clk``
     - 1,152, 142 on ``clk`` and 2 on ``axi_clk``
   * - Largest move from a site
     - 3.13 um
     - 0.81 um
   * - Utilization at the floorplan
     - 53.5% to 54.0%
     - 52.3% to 52.6%

Two stages stopped on the first attempt, and both were fixed in the flow
before run v1. Global placement could not connect SI and QN of the marked
spare flops, so the scan stitcher now lifts the mark of a flop only while it
links it. The top's tree stage could not put its trunk buffers in front of
the marked spare flops on ``clk``, so it lifts the mark of the spare flops
while it rewires the clock nets and sets it again before the repairs. The
partition's tree builder took the spare flops without that.

The spare check of the floorplan check passed on the placed design of both
levels. The worst gate-to-group distance was 14.4 um in the partition and
21.8 um at the top, where a repair inverter (``rebuffer4628``) lies 11.6 um
into the channel between ``u_lane_xq`` and ``u_lane_xi``, outside the grid.
Inside the strip the worst was 13.1 um. The first figure written for the
check had been 20 um, which only the strip and the partition met. The
specification's figure is 25 um, derived in section 15.2, and a gate deeper
in a channel is held by the measurement alone.

Clock Tree with Spare Flops
===========================

The spare flops hang on the clock ports before the tree, so the tree took
them like any register. At the top the ungated ``clk`` sinks of the trunk
grew from 794 to 936, and the ``axi_clk`` delay chain from 8 to 9 buffers,
its mean latency at SS from 326.8 ps to 341.4 ps against ``clk``'s 341.4 ps.
The project's clock check stayed within the specification's spread at every
corner, as the following excerpt at SS gives (release 1.2 from run b2's
final timing, release 1.3 from run v1)::

    figure at SS                 release 1.2    run v1    limit
    top clk spread                 17.7 ps      25.8 ps    50
    axi_clk against clk            +4.1 ps      -1.3 ps    30
    partition clk spread           20.3 ps      15.2 ps    50

Figures Before and After
========================

The levels before and after are given in the following table. Release
1.2's figures are those of run c7, and run v1's those of its sign-off runs
(SIGNOFF PASS at the partition; the top's run passed every check but
``levels``, which read the partition's earlier report that had failed only
its record against release 1.2's figures). Flat timing is ``make
flat-timing-dpd_ident_140gbd FLAT_FROM=signoff``, and the IR sum is ``make
ir-split-dpd_ident_140gbd``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, 1.2
     - Partition, v1
     - Top, 1.2
     - Top, v1
   * - Setup WNS, SS, func
     - +19.5 ps
     - +22.6 ps
     - +43.3 ps
     - +40.9 ps
   * - Hold WNS, FF
     - +15.8 ps
     - +15.8 ps
     - +18.1 ps
     - +13.2 ps
   * - Setup WNS, SS, shift
     - +5.75 ns
     - +5.76 ns
     - +0.64 ns
     - +0.66 ns
   * - Flat timing, setup SS / hold FF
     - -
     - -
     - +18.5 / +15.7 ps
     - +18.9 / +9.8 ps
   * - Cells placed / routed (spares included)
     - 10,614 / 11,556
     - 10,763 / 12,096
     - 22,597 / 26,030
     - 23,760 / 27,075
   * - Utilization placed (floorplan check) / routed (sign-off)
     - 54.9% / 57.1%
     - 55.5% / 58.2%
     - - / 53.8%
     - 53.4% / 54.1%
   * - SLVT share placed / routed
     - 5.54% / 1.77%
     - 4.15% / 4.22%
     - 4.41% / 4.58%
     - 4.49% / 4.33%
   * - Power at TT
     - 33.9 mW
     - 34.1 mW
     - 180.3 mW
     - 181.3 mW
   * - Static IR drop (combined)
     - 0.29%
     - 0.29%
     - 2.31% (2.60%)
     - 2.32% (2.61%)

The losses against release 1.2 are these:

- Top setup, 2.4 ps less. The worst path is now the accumulator of the
  convergence monitor's lane 1 (30 cells, ``accumulator[0]`` to
  ``accumulator[29]``), which had +52.9 ps in release 1.2. The normalizer's
  total sum, release 1.2's worst at +43.3 ps, is no longer among the 15
  worst paths of the report. The spare groups moved the placement of the
  strip, and the repairs ended on another path.
- Top hold at FF, 4.9 ps less, and flat hold 5.9 ps less. The worst hold
  path is an AXI4-Lite write-data input into its capture register
  (``s_axi_wdata[3]`` to ``u_axi_slave.req_wdata[3]``). The port's delay is
  taken against a reference register's clock, and the capture register's
  leaf of the ``axi_clk`` tree now arrives 21.6 ps after the reference's,
  since that tree was rebuilt with the spare flops and one more delay
  buffer. The ECO stage repairs hold under 15 ps on the flow's own
  constraints, which give this path 14.3 ps. The hold target (0 ps with
  10 ps uncertainty) is met.
- The worst ``axi_clk`` capture at the top, +297.7 ps against +329.4 ps,
  now from ``u_reg_file.ack`` on ``clk`` to ``u_axi_slave.rdata_q[30]``.
  The ``axi_clk`` tree gained the two spare flops of group 67 and one more
  delay buffer, so its clock moved against ``clk`` at this capture. The
  margin stays far above the target.
- Partition SLVT share, routed 4.22% against 1.77%. Before detailed routing
  the repair sizes all cells together for slack and area. In release 1.2
  that pass changed the Vt of 322 cells and left 204 SLVT cells, and in run
  v1 it changed 123 and left 510, on a placement that the spare groups had
  changed. The share stays far below the 28% limit, and power rose by
  0.2 mW.
- Utilization, +0.6 points placed in the partition and +0.3 points at the
  top, which are the spare area of section 15.2 plus the repair buffers.
  Both stay within the floorplan check's band.

What went unchecked
===================

The dont_touch mark is not written to the DEF, so the spare check holds the
spares to the record of the insertion (master, place, orientation and
status) and not to the mark itself. Metal-only use of a spare was not tried
in this release, and the base-layer rule of specification section 15.5 has
no sign-off run yet, since no change uses it.
