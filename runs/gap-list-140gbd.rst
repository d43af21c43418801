.. ============================================================================
.. gap-list-140gbd.rst : setup gap of release 1.1 at 914.2 ps
.. ============================================================================

================================================
2026-12-23: Gap List of the 140 GBd Grade
================================================

Run g0 times release 1.1's routed levels, before any change for the grade,
against the budgets of the 914.2 ps grade. It is
``make gap-list-140gbd GAP_FROM=<run c4's build folder>``, whose two levels
are those of release 1.1 (the same design files as commit 3bc8452):

- The partition ``dpd_lane`` alone, from its sign-off netlist and parasitics
  with ``constraints/dpd_lane/func.sdc``.
- The top after ECO1, as sign-off times it: the top's sign-off netlist and
  parasitics, the four partitions by their slow Liberty view
  (``dpd_lane.lib``), and ``constraints/dpd_ident/func.sdc``.

Each level was timed by ``flow/flat/gap_list.tcl`` in ``func`` mode at SS,
with the kit's slow views of all three Vt flavours, propagated clocks and
the port delays from the mean clock arrival of the built tree. The
parasitics are sign-off's own extraction (``parasitics/SS.spef`` of each
level's sign-off run, from ``layout/final.odb``), not the flow's
``5_final.spef``. Every loaded driver was annotated.

Each level was timed twice: at the released periods (984.6 and 1969.2 ps),
and again with ``GRADE=140gbd`` (914.2 and 1828.4 ps), so that the slack at
the grade is a timed figure and not only an estimate. The script lists,
each endpoint once with its worst path:

- every endpoint captured on ``clk``, and every path between ``clk`` and
  ``axi_clk`` either way, under +70.4 ps
- every path from ``axi_clk`` to ``axi_clk`` and every path from or to an
  AXI4-Lite port (``s_axi_*``, ``irq``) under +140.8 ps
- every path that the reset ports' ``set_max_delay`` bounds, and the worst
  path of each capture clock whatever its slack.

``scripts/gap_list.py`` then groups the endpoints by cause, from the unit
and register of the endpoint. Both sessions of both levels took 5 seconds
in all, with 4 threads.

Check Against Sign-off
======================

The released timing repeats sign-off's figures of run c4. The top's worst
path is +19.4 ps and its next endpoint +55.0 ps, as in sign-off. The
partition's worst path is +37.8 ps against sign-off's +37.9 ps (0.1 ps
lower on the worst endpoints, probably from the clock gate views, of which
sign-off reads its own copy). The reset bound of ``rst_n`` is
+824.1 ps and the top's worst ``axi_clk`` capture +355.6 ps, both as in
sign-off.

Gap by Cause
============

The gap of both levels is given in the following table. Slack is the worst
endpoint of the cause at SS. "Expected" is the released slack less the
period's loss (70.4 ps on ``clk``), "timed" the worst slack of the run with
``GRADE=140gbd``, and "failing" the endpoints of the cause with negative
slack there. Depth counts the cells of the data path, the launching
register included.

.. list-table::
   :header-rows: 1
   :widths: 10 30 8 7 11 11 11 8

   * - Level
     - Cause
     - Endpoints
     - Depth
     - 984.6 ps (ps)
     - Expected (ps)
     - 914.2 ps (ps)
     - Failing
   * - dpd_lane
     - Tap slice update, error-to-tap loop (``tap_q`` to ``tap_updated``)
     - 24
     - 27
     - +37.8
     - -32.6
     - -32.6
     - 24
   * - dpd_lane
     - Tap slice filter product, final add (``u_filter_multiplier``)
     - 14
     - 26
     - +38.0
     - -32.4
     - -32.4
     - 14
   * - dpd_lane
     - Tap slice update product, final add (``u_update_multiplier``)
     - 6
     - 28
     - +42.6
     - -27.8
     - -27.8
     - 6
   * - dpd_lane
     - Error unit step multiplier (``u_step_multiplier``)
     - 5
     - 20
     - +47.1
     - -23.3
     - -23.3
     - 5
   * - dpd_lane
     - ``row_sum`` accumulator (``accumulator_carry`` to ``row_sum``)
     - 5
     - 25
     - +47.8
     - -22.6
     - -22.6
     - 5
   * - dpd_lane
     - Error from the row sum (``row_sum`` to ``u_error_unit.error``)
     - 11
     - 25
     - +57.7
     - -12.7
     - -12.7
     - 11
   * - dpd_ident
     - ``u_normalizer`` total sum (``pair_q`` to ``total_q``)
     - 4
     - 30
     - +19.4
     - -51.0
     - -51.0
     - 4

The partition has 65 endpoints in the gap and the top 4, all captured on
``clk`` from ``clk``. No crossing between the clocks, no ``axi_clk`` path
and no AXI4-Lite port path is in the gap. The timed slack at 914.2 ps is the
released slack less 70.4 ps on every endpoint, and no endpoint outside the
gap fails at the grade. At the grade, 156 partition endpoints lie under
+70.4 ps, so repair on the listed cones must not move others below zero.

The paths beside the gap are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 18 12 12 12

   * - Worst path of the top
     - Clocks
     - 984.6 ps (ps)
     - Expected (ps)
     - 914.2 ps (ps)
   * - Reset ports' bound (``rst_n`` to ``u_rst_core_sync.rst``)
     - ``set_max_delay``
     - +824.1
     - +753.7
     - +753.7
   * - Captured on ``axi_clk`` (``u_reg_file.ack`` to ``u_axi_slave.rdata_q[7]``)
     - ``clk`` to ``axi_clk``
     - +355.6
     - +285.2
     - +285.2
   * - ``axi_clk`` to ``axi_clk`` (``s_axi_arvalid`` to ``u_axi_slave.core_seen``)
     - ``axi_clk``
     - +465.7
     - +324.9
     - +324.9
   * - AXI4-Lite output (``u_rst_axi_sync.rst`` to ``s_axi_bvalid``)
     - ``axi_clk``
     - +488.8
     - +348.0
     - +348.0

From the Reports
================

The top's worst path at the released period, from ``top_paths.txt``::

    Startpoint: u_normalizer.pair_q[0][1]$_DFF_P_
    Endpoint: u_normalizer.total_q[16]$_DFF_P_
     343.51  343.51   clock network delay (propagated)
      81.71  425.23 v u_normalizer.pair_q[0][1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      ...    (28 AO21, OA21, XOR and AOI cells, none of them SLVT)
      13.36 1250.51 ^ _21684_/Y (AOI21x1_ASAP7_75t_L)
     292.92 1277.52   clock network delay (propagated)
      48.85 1296.38   clock reconvergence pessimism
     -26.42 1269.95   library setup time
              19.40   slack (MET)

The partition's worst path, from ``partition_paths.txt``, runs through a
carry chain of 15 OA21x2 cells at about 30 ps each, with 3 SLVT cells of
27::

    Startpoint: u_tap_engine.g_slice[3].u_tap_slice.tap_q[1]$_DFF_P_
    Endpoint: u_tap_engine.g_slice[3].u_tap_slice.tap_updated[1]$_DFF_P_
     145.47  145.47   clock network delay (propagated)
     120.29 1104.89   clock network delay (propagated)
      15.50 1090.39   clock reconvergence pessimism
              37.79   slack (MET)

Causes and Planned Fixes
========================

The RTL is not changed for the grade. Each fix below is a means of the
implementation.

Tap slice update (-32.6 ps). The update adds the product to the tap and
saturates it in one cycle of the error-to-tap loop, which has no stage to
add. The adder is a ripple of OA21x2 cells with only 3 SLVT cells of 27.
SLVT swaps along the carry chain are planned first, since they keep the
footprint, then sizing of the saturation's select paid for by area recovery
on the partition's paths with time to spare. The launch register's clock
arrives about 10 ps later than the capture's after pessimism removal, so
useful skew could return it, but only once hold at FF is shown on the same
registers.

Tap slice multipliers and the error unit's step multiplier (-32.4, -27.8
and -23.3 ps). Each final add of the carry-save products is a ripple of the
same kind. The fix is the same: SLVT swaps on the final add, and repair
margins set for 914.2 ps so that the flow's repair sees these cones before
routing.

``row_sum`` accumulator and the error from the row sum (-22.6 and
-12.7 ps). The accumulator and the subtraction of the row sum from the
reference are the shallower cones of the loop. SLVT swaps and placement of
``u_row_sum`` beside ``u_error_unit`` are planned.

``u_normalizer`` total sum (-51.0 ps). This is the worst path of both
levels. The 30-cell sum of the squared pairs has no SLVT cell. The planned
fix is placement of the normalizer beside its squarers and the
loopback memories, SLVT swaps on the whole cone, and sizing of its carry
chain. Skew brings little here: after pessimism removal the capture clock
is only about 2 ps early.

The ``axi_clk`` paths need no fix. The worst ``axi_clk`` capture is a
crossing from ``clk`` and loses 70.4 ps, not 140.8 ps, so it keeps +285.2 ps
at the grade rather than the +215 ps that the plan estimated. The worst
path from ``axi_clk`` to ``axi_clk`` keeps +324.9 ps. The reset ports' bound
follows the ``clk`` period and keeps +753.7 ps.

Figures of the plan confirmed: the partition's tap update at +37.9 ps at
sign-off and 32.5 ps short at the grade (timed here +37.8 and -32.6 ps), the
top's normalizer total sum at +19.4 and +55.0 ps, 51 and 15 ps short (timed
-51.0 and -15.45 ps), and the reset bound at +824 ps. Corrected: the top's
worst ``axi_clk`` path keeps +285.2 ps at the grade, and the partition's gap
is 65 endpoints in six causes, of which the filter products lie only
0.2 ps behind the tap update.

Not Timed
=========

The gap list covers setup in ``func`` mode at SS only. Hold at FF, the
``shift`` mode, and flat timing of the top with the four routed partitions
were not run for the grade. The top was timed at the grade over release
1.1's partition view, whose clock-to-output and setup arcs do not depend on
the period. Sign-off extracts its parasitics afresh, so the grade's own
layouts will give other figures.
