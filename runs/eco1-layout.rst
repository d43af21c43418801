.. ============================================================================
.. eco1-layout.rst : ECO1 patch on the routed top
.. ============================================================================

============================================
2026-12-23: ECO1 Patch on the Routed Top
============================================

Release 1.1 changes the top's window sequencer (``eco/eco1/rtl.patch``): a
STOP cancels a capture whose loopback snapshot has not started, and
STOP_PENDING clears on every return to PHASE 0. ``capture_ctrl`` takes a new
input ``lpb_waiting`` from ``capture_writer`` and gets new next-state logic
for ``state`` and ``stop_pending``. No register is added. The layout is a
patch on release 1.0's signed-off top (``build/dpd_ident/flow/5_final.odb``),
and the four partitions are release 1.0's, views and GDS unchanged.

The run was made with ``make layout-dpd_ident_eco1`` on commit 0946bdc. The
scan chain trace was added to the stage afterwards, and the stage then gave
the same database, DEF and GDS. It
synthesizes the patched copy of ``make eco1-source`` with the released top's
script and settings, finds the changed endpoints, copies their new logic into
the routed top (``flow/dpd_ident/eco1.tcl``), and then runs the released
top's own timing ECO, finish, GDS and timing scripts on the result, in
``build/dpd_ident_eco1``.

Changed Registers
=================

The patched synthesis is not a copy of the released one with a few gates
changed. Compared by structure, 2,127 of the 5,981 registers had a different
fan-in cone, most of them far from the sequencer, because the synthesis chose
other gates and flavours on its own timing (LVT cells 1,811 against 1,975).
The changed registers are therefore found by value. ``eco1_cones.tcl`` reads
each synthesized netlist in its own session, gives every leaf (register,
memory and partition outputs and input ports, whose names both netlists keep)
the same 4,096 random patterns, and evaluates every endpoint (register,
clock-gate, memory and partition inputs and output ports) from the cells'
Liberty functions. Of 7,382 endpoints, two differ, which is what the patch
leads one to expect. The encoding explains why ``state[1]`` and ``state[2]``
are absent: every new transition goes from CAPTURE (1) or another phase to
IDLE (0), which only ``state[0]`` sees differently. The changed registers
are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Register
     - Change
   * - ``u_capture_ctrl.state[0]``
     - CAPTURE goes to IDLE on a STOP while the writer waits for its snapshot
   * - ``u_capture_ctrl.stop_pending``
     - cleared on every transition to IDLE

A separate equivalence run of the two synthesized netlists, with registers
paired by name, named the same two points, proved every other register
equal, and was not made part of the flow::

    points that differ, with registers paired by name or behaviour (2):
      u_capture_ctrl.state[0]$_SDFFE_PP0P_:data, u_capture_ctrl.stop_pending$_SDFFE_PP0P_:data
    Verdict: INCONCLUSIVE (exit 2): points-left under the pairs that names give,
      2 compare points seem to differ and 0 are not decided

Cones and Patch
===============

The fan-in cones of the two registers, back to their leaves, have the sizes
given in the following table (``reports/eco1_patched_cones.txt`` and
``reports/eco1_release_cones.txt``).

.. list-table::
   :header-rows: 1

   * - Cone
     - Cells
     - Leaves
   * - Patched synthesis (copied)
     - 66
     - 33
   * - Released synthesis
     - 47
     - 28
   * - Released routed top
     - 49
     - -

The stage copies the 66 cells with their masters as ``eco1_cell_1`` to
``eco1_cell_66``, maps the 33 leaves to the routed nets of the same register
pins, and connects the two new cones to the registers' D pins. All leaves are
register outputs, among them the core reset synchronizer, the command
registers and the writer's state and valid history. Of the 49 cells of the
routed cones, 40 also feed other logic and stay, and 9 are left without a
load and are removed. All fill was taken out first, because the start is
filled and has no free site, and the finish stage filled the rows again. The
new cells were placed at the mean of their placed neighbours and legalized
with every other cell held (largest move 2.1 um, 5.4 um2 of new cell area).
The touched nets had their wires removed and the incremental global route and
the detailed route laid them again. The router's first pass left 9 markers
(7 M2 spacing, one M3 short, one V3 cut spacing), its second none, and
DRT-1231 did not occur. The stage's summary::

    eco1: 2 endpoints, patched cone 66 cells and 33 leaves, routed cone 49 cells
    eco1: 66 cells added, 9 cells of the old cones removed
    eco1: 111 nets touched, wires of 45 removed for the router
    routing: 0 markers
    stage 4_route: all checks passed

The patch's cells lie together in the top's logic area, just east of the
second loopback memory (``u_lpb_mem1``) and west of the partitions' column.
The pictures below, drawn by ``make eco1-picture``
(``flow/dpd_ident/eco1_image.tcl``) from the final DEF of run c2 (commit
851d84c), show the 66 added cells in green with the wires hidden: the whole
die, and a window 10 um around the added cells' bounding box, (54.4, 180.6)
to (73.3, 204.7) um.

.. image:: eco1-layout.png
   :alt: Top after ECO1, whole die, added cells highlighted (run c2)

.. image:: eco1-layout_window.png
   :alt: Top after ECO1, window around the added cells (run c2)

No register is new, so the scan chains are unchanged. At commit 851d84c the
stage stopped and named a register of the patched netlist that the routed
top lacks; from commit 359c775 it makes such a register, clocks it and puts
it into its scan chain, which ``runs/eco-new-registers.rst`` records on a
test patch. ECO1's routed database is the same with either version of the
stage (the same ``4_route.def``).

Timing ECO
==========

The released timing ECO (``flow/dpd_ident/eco.tcl``, setup margin 10 ps at
SS, hold margin 15 ps at SS and FF, slew and capacitance) found nothing to
repair on the patched top, so ``4_eco`` is the patched routed database::

    eco before: setup_ss 13.9 hold_ss 49.7 setup_tt 177.7 hold_tt 31.7 setup_ff 252.6 hold_ff 18.3 limit_violators 0
    eco: nothing to fix with 10 ps setup and 15 ps hold margin, the routed database is taken unchanged

The patched paths have wide margins. In sign-off's timing of the final
layout, the D pins of ``state[0]`` and ``stop_pending`` have +701 ps and
+693 ps of setup slack at SS and +38 ps and +37 ps of hold slack at FF
(both from the core reset synchronizer). The worst paths of the top are the
released ones, so every worst slack is unchanged. The flow's figures of the
final databases, each on its own extraction, one corner a session
(``reports/eco1_timing.txt``), are given in the following table.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS release 1.0 / ECO1 (ps)
     - Hold WNS release 1.0 / ECO1 (ps)
   * - func, SS
     - +13.9 / +13.9
     - +49.7 / +49.7
   * - func, FF
     - +299.9 / +299.9
     - +18.3 / +18.3
   * - shift, SS
     - +738.9 / +738.9
     - +49.7 / +49.7
   * - shift, FF
     - +863.5 / +863.5
     - +18.3 / +18.3

TNS is 0 in every case. The top holds 26,579 cells (26,522 in release 1.0)
and 3,982.1 um2 of cell area (3,977.4).

Sign-off
========

The partition's whole run passed first in the same build, on the GDS that
the top places (``signoff run signoff/dpd_lane.toml -j 4``)::

    SIGNOFF PASS dpd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first whole run of the ECO top, before the ECO1 bench patch had reached
this branch, failed bench, coverage, mutants and gatesim on the released
bench, which expects STOP_PENDING after a STOP that now cancels the capture
(``STATUS 0x00000000: STOP_PENDING not set after STOP`` in ``twowindow`` and
``busmap``, and the cancel in ``capture``), and record, since
``runs/signoff.csv`` had no row for the level yet. Every layout, timing and
logic check passed. With the patched bench of ``eco/eco1/tb.patch`` merged,
the whole run with ``--record`` (``build/signoff/dpd_ident_eco1``, commit
0946bdc) and the release run of commit dcd493f, which compares the recorded
figures, both passed::

    signoff run signoff/dpd_ident_eco1.toml -j 4 --record
    PASS  frozen       7 of 7 items passed, 139 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS dpd_ident_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

    signoff run signoff/dpd_ident_eco1.toml --release -j 4 --out build/eco1_release
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpd_ident_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Sign-off's slack of release 1.0 (run c1) and of ECO1 is given in the
following table.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup release 1.0 / ECO1 (ps)
     - Hold release 1.0 / ECO1 (ps)
   * - func, SS
     - +19.4 / +19.4
     - +48.7 / +48.7
   * - func, FF
     - +292.8 / +292.8
     - +18.1 / +18.1
   * - shift, SS
     - +736.6 / +736.6
     - +48.7 / +48.7
   * - shift, FF
     - +865.0 / +865.0
     - +18.1 / +18.1

Power at the workload is 167.56 mW in both, and the wire length grew from
300,842 um to 301,141 um.

The size goals of the ECO are derived from the cones. Every added cell is a
cone cell (66), and the timing ECO may add at most one buffer on each net at
the cone's boundary (33 leaves and 2 endpoints), so ``cells_added`` is at most
101. Only cells of the old cone can lose their loads, so ``cells_removed`` is
at most 47. The router lays again the new cone's nets and leaves (99), the
old cone's nets and leaves (75), both nets of each allowed buffer (70) and at
most one neighbour for each new cell (66), so ``nets_rerouted`` is at most
310. Fill is not counted by the check. The measured figures are 66 cells
added, 9 removed, 0 resized or moved, and 124 nets routed again: the 111 that
the stage touched and 13 neighbours that the router moved.

Checks Made and Not Made
========================

The patched synthesis was proved equal to the patched RTL (``make
equivalence-dpd_ident_eco1``), and so was the final netlist of the ECO
(``make equivalence-dpd_ident_eco1-final``), while release 1.0's final netlist against
the patched RTL is not equivalent (2,356 points differ, which shows that the
proof sees the change). ``make layout-dpd_ident`` rebuilds release 1.0
exactly after these changes: in a fresh clone with an empty build folder,
``make layout-dpd_lane layout-dpd_ident`` gave the released top's
``5_final.def`` (md5 528b39be69c29b30d819c26be0bb6ec2) and GDS unchanged, and
``make layout-dpd_ident_eco1`` there gave the same ECO1 DEF and GDS as the
working build.

The ECO stage also traces the four top scan chains from ``scan_in`` to
``scan_out`` on the patched database and stops if one differs from release
1.0's report; all four came out with the released lengths and ends (a copy of
the database with one scan input cut failed the trace at chain 1). The
project's own checks of the ECO level passed on the final layout and on the
sign-off run's files, as listed below.

.. list-table::
   :header-rows: 1

   * - Check (make target)
     - Result
   * - ``scan-shift-dpd_ident_eco1``
     - PASS, 20 chains, 12,405 flops
   * - ``xcheck-dpd_ident_eco1``
     - PASS on the patched RTL and the final netlist
   * - ``vt-mix-handoff-dpd_ident_eco1``
     - PASS, SLVT 3.32% of 26,579 cells
   * - ``cell-list-report-dpd_ident_eco1``
     - PASS
   * - ``check-floorplan-dpd_ident_eco1``
     - PASS
   * - ``clock-check-dpd_ident_eco1``
     - PASS
   * - ``flat-timing-dpd_ident_eco1 FLAT_FROM=signoff``
     - PASS, setup +19.4 ps at SS, hold +15.7 ps at FF (func)

The partition was not laid out again, only signed off again. No setup or hold
repair was needed, so the repair branch of the timing ECO (new buffers and
their routing) was not exercised by this patch.
