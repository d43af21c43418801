.. ============================================================================
.. first-placement.rst : first placement of both levels
.. ============================================================================

=======================================
2026-12-22-p1: First Placement
=======================================

Both levels were taken through floorplan, scan swap, global placement, scan
stitching and detailed placement (``make place``), with ideal clocks and no
timing repair yet. The top was placed against the partition's abstract,
written from the placed partition.

Placed timing at SS (``build/BLOCK/reports/2_place_timing.txt``):

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - dpd_lane
     - 66.96 x 66.96
     - 54.8%
     - +21.8
     - 0
     - +10.4
   * - dpd_ident
     - 154.44 x 313.20
     - 53.6%
     - -47.1
     - -291.2
     - +12.9

The lane's worst path is the final add of an update product inside a tap
slice. The top's worst paths were read from the report::

    u_normalizer.square_q[6][0] -> u_normalizer.pair_q[3][15]      -47.1
    u_capture_ctrl.windows[0]   -> u_capture_ctrl.windows[31]      -29.7
    u_lane_yi (tap_rd_data)     -> u_tap_exporter.round_word[164]  -21.0

All three are short of the period by less than 5% and lie in logic that
placement-stage repair has not touched yet, so the next run adds
repair_timing after placement rather than changing the RTL. The target of
this stage (no worse than -49 ps at either level) is met.

A first static IR estimate on the top floorplan, with 6 mW per 256x64
memory, 3 mW per 32x46 register file, each partition as 27 mW and the
supply fed from 16 um pads on a 50 um bump grid on M9, gave 1.90% on VDD
and 1.91% on VSS against the top's 2.5% share
(``build/dpd_ident/reports/ir/summary.txt``). It counts each partition as
one load and rests on typical-only memory views, so it is an estimate.
