==========================
Bluebill-DPD Design Review
==========================

1 Scope
=======

The architecture was reviewed before design work, against the requirements
only. Each fault below was shown with a concrete failing case, and the
architecture was changed before the RTL was written. A second review of the
changed architecture gave the cases of section 3. The rules that the fixes
introduced are stated in the Bluebill-DPD Specification and the Bluebill-DPD
Interface Specification, and the runs named in the last column are described
in the Bluebill-DPD Specification, section 12.

2 First Review
==============

The findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A sample map of 64s + 8l + b reaches bit 479, so half of the samples
       had no pin, and the export bus had no map at all.
     - High
     - Capture bit 32s + 8l + b with sample 0 the earliest. Export transfer t
       carries delay t at bit 64i + 16l + b.
     - Model self-test (each map one-to-one on bits 0 to 255). Top bench,
       runs test=busmap and test=export.
   * - R2
     - With the reference taken at the predistorter's input, continuous
       windows train the inverse of driver and predistorter together, so a
       driver gain of 1.2 makes the exported main tap alternate between 0.833
       and 1.0.
     - High
     - The reference bus carries the predistorter's output, which is the
       driver's input.
     - Model closed-loop run over four windows with driver gain, IQ skew and
       dispersion. Top bench, run test=twowindow (two closed-loop windows).
   * - R3
     - A tap of 0x3FFFFF rounds to the export code for -4.0, and a tap of
       -4.0 times a sample of -1.0 overflows the product format.
     - Medium
     - Taps saturate symmetrically to plus or minus (2^22 - 1) LSB, and the
       exported tap saturates after rounding.
     - Model self-test. Lane bench, run test=saturate. Top bench, runs
       test=export_sat and test=export.
   * - R4
     - Passes with n < 31 or n < D use a zero-padded regressor or a missing
       reference, which biases the taps and the error statistics.
     - Low
     - Updates and statistics start at pass max(31, D).
     - Lane bench, runs test=delay0 and test=delay40.
   * - R5
     - Point IR sources at bumps with the loopback memories 42 um apart put
       7 mW into one bump cell and break a 2% top share.
     - High
     - Sources on the M9 straps under each pad, loopback memories at least
       50 um apart, and the 3% limit split as 0.5% partition and 2.5% top.
     - Static IR on the first top floorplan (``make ir-dpd_ident``), then
       signoff ir at both levels with the bump sources of
       ``scripts/bump_sources.py``.
   * - R6
     - A partition side of 87 um holds 24,000 cells only at 0.129 um2 a cell,
       and four partitions at 0.145 um2 exceed a 400 um die.
     - Medium
     - The partition side is derived from the first synthesis with the macro
       area, and the die from the column at 2:1.
     - CI floorplan check (``scripts/check_floorplan.py``), and signoff
       placement figures for utilization, width and height at both levels.
   * - R7
     - An ``irq`` launched on ``clk`` misses its output budget by 125 ps, an
       unbalanced ``axi_clk`` tree leaves about 330 ps of skew on the
       crossing, and a one-cycle ``clk`` pulse can fall between ``axi_clk``
       edges.
     - High
     - ``irq`` and every AXI4-Lite output come from ``axi_clk`` flops, the
       ``axi_clk`` insertion delay is matched to ``clk``, and events into
       ``axi_clk`` are held as levels until acknowledged.
     - Signoff timing, slack at SS and FF. Top bench, runs test=axi and
       test=sweep.
   * - R8
     - A synchronous ``tex_valid`` completes a transfer inside a core reset,
       the ``axi_clk`` domain cannot see ``rst_n``, and a register reset
       alone drops an export.
     - High
     - ``rst_n`` is synchronized into both domains, ports are blocked from
       the registered resets, AXI4-Lite by either reset and the capture and
       export ports by the core reset only. A tap write that lands after
       SLVERR is specified.
     - Top bench, runs test=resets, test=sweep (each reset at every ``clk``
       cycle of an access) and test=random, all at the minimum length.
   * - R9
     - A register file whose gate opens only on a write keeps X through
       reset, so ``irq`` is unknown after reset.
     - High
     - The clock gate wrapper ORs its domain's reset into the enable.
     - Top bench, runs test=random and test=resets (core reset during a
       stalled export). Signoff gatesim from all ones. Four-state reset
       simulation of both levels on RTL and netlist (``make xcheck-BLOCK``),
       which fails on a clock gate without the reset in its enable.
   * - R10
     - With ``scan_en`` held at 1 in the flow, scan links behind clock gates
       get no hold repair while sign-off times them.
     - Medium
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free, only
       the sign-off modes set them, and chains are stitched within each gate
       group.
     - The flow's placement stage fails on an unclocked register
       (check_setup). Signoff timing, shift hold at FF at both levels.
   * - R11
     - A core reset after 10 of 32 transfers leaves a receiver that counts
       modulo 32 out of step for every later export.
     - High
     - An export is one unbroken burst framed by ``tex_valid``, which falls
       between exports.
     - Top bench, run test=export (core reset at each of the 32 transfers,
       ready held low or toggling).
   * - R12
     - A capture refused only during adaptation can write a loopback memory
       while the normalizer reads it.
     - Low
     - Capture, tap access and export requests are refused from the start of
       a window's capture until its adaptation ends.
     - Top bench, run test=refusals.

3 Second Review
===============

The cases of the second review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A reset asserted between clock edges reached the logic in mid-cycle,
       so the AXI4-Lite slave dropped a write that the fabric had already
       seen accepted and never answered it.
     - High
     - Each synchronizer is followed by a plain registered stage, and only
       that stage drives logic, gate enables and port blocking. The AXI4-Lite
       slave is not cleared by the core reset, so an accepted request is
       always answered.
     - Signoff crossings. Top bench, run test=sweep (reset edge at every
       ``clk`` cycle of an access, master not reset).
   * - S2
     - The capture had no framing rule, so a window opened in mid-snapshot
       paired loopback and reference transfers 40 samples apart, which no
       reference delay can serve.
     - High
     - A snapshot is 256 transfers from a rising valid. The reference
       snapshot starts 0 to 255 cycles after the loopback one, and a capture
       error is raised otherwise.
     - Top bench, run test=capture (offsets 0 and 255, reference late or
       missing, valid falling early, arming in mid-snapshot).
   * - S3
     - During an export stalled by ``tex_ready``, a new window, a tap write
       or a clear could change the taps, so the receiver loaded a set that
       was never trained.
     - High
     - START, EXPORT, CLEAR and tap accesses are refused during an export as
       well, and CLEAR is refused during a window.
     - Top bench, runs test=refusals and test=workload (requests during an
       export stalled at transfer 10).
   * - S4
     - A register reset alone during a tap read left the answer waiting in
       ``clk``, and the next read returned the old tap data.
     - Medium
     - The register reset is synchronized into ``clk`` as well and aborts the
       ``clk`` side of the register handshake.
     - Top bench, runs test=resets (register reset with a tap read in
       flight, then later reads) and test=sweep.
   * - S5
     - The partition ports had no timing budget, so a partition could sign
       off with 850 ps from clock to output and leave the top about 105 ps.
     - Medium
     - Every functional partition port is registered at its pin, and a budget
       table is applied in both levels' constraints.
     - Signoff sdc at the partition level. Flat timing of the top with the
       four routed partitions (``make flat-timing``), with the worst paths
       through partition pins reported.

4 Review of ECO1 (Release 1.1)
==============================

The ECO1 plan, in which a STOP cancels an armed capture that has not
started, was reviewed against the requirements, the released specifications
and the released control RTL. Its cases are listed in the following table,
and each fix is part of release 1.1. The parts named in the last column
belong to the release 1.1 bench (Bluebill-DPD Specification, section 12.3).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - In continuous mode with no loopback, a STOP acted on in the cycle of
       the adaptation's end reaches the sequencer one cycle later, after
       the next window is armed. Release 1.0 then only sets STOP_PENDING
       and the new window waits for ever. The same holds at the end of an
       automatic export and at the re-arm after a failed capture. A
       "snapshot started" flag from the earlier capture would keep the
       hang.
     - High
     - The sequencer decides a STOP in the cycle it arrives, and cancels
       whenever it is in CAPTURE and the writer has not started (waiting, or
       being armed in that cycle), from the writer's own state. A STOP in
       the last cycle of PHASE 4 or 5 or of a failed capture ends in PHASE 0
       with no further window.
     - Runs test=export and test=capture, STOP one cycle before, in and
       after each of these cycles, checking WINDOWS, ``tex_valid`` and
       PHASE.
   * - E2
     - The register port's response latency was unstated, so a bench written
       from the specification could not place a STOP before, on or after
       the rising ``lpb_valid``.
     - Medium
     - The interface specification states the latency from the write's
       handshake to the cycle in which the STOP is acted on, and the outcome
       against the pin cycle of the rising ``lpb_valid`` (Interface
       Specification, sections 4.1 and 6.1).
     - Run test=capture, STOP one cycle before, in and after the
       snapshot's start.
   * - E3
     - A START in the first cycle after the cancel cannot be issued, because
       the STOP's response and a new write take about eight ``clk`` cycles.
     - Low
     - PHASE is 0 when the STOP's write response is offered, so START,
       EXPORT and CLEAR written straight after it are accepted.
     - Run test=refusals, each command right after the response.
   * - E4
     - "The new runs fail on the unpatched RTL" is false for a STOP after
       the snapshot's start, whose behaviour does not change.
     - Low
     - The record states which runs fail on release 1.0 (the changed
       behaviour) and which pass on both.
     - ``make eco1-bench-record`` and ``runs/eco1-bench.rst``.
   * - E5
     - A window ends with a stop pending, and in the next cycle STATUS reads
       PHASE 0 with STOP_PENDING 1, against the field's definition.
     - Low
     - STOP_PENDING clears at every transition to PHASE 0, the cancel
       included.
     - Run test=capture, STATUS read in every cycle around a window's end,
       an export's end and a failed capture's end.
   * - E6
     - A driver that waits for ``irq`` after STOP waits for ever once the
       capture is cancelled.
     - Low
     - The interface specification states that a cancel raises no event and
       is complete when the STOP's response is returned, so software reads
       STATUS then.
     - Every cancel part checks IRQ_STATUS unchanged and PHASE 0 at the
       response.

5 Review of Release 1.0
=======================

The review of release 1.0 gave the findings of the following table, each
closed in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1.0-1
     - The README named release 1.0 as the commit tagged ``v1.0``, but a
       tag does not travel with the branch, so the repository held none.
     - Low
     - Each release is named by its commit. Release 1.0 is a5896ec.
     - README and integration notes, section 9.1.
   * - R1.0-2
     - The handed-off SDCs source the sign-off installation's helper for
       ``at_mean_arrival``, so a timer without that installation cannot
       read them.
     - Medium
     - The hand-off carries a self-contained SDC for each mode and level,
       with each reference register's clock pin written out, generated by
       ``scripts/handoff_sdc.tcl``. ``make handoff`` reads each one in the
       timer and fails on any warning, error or sourced file.
     - ``make handoff-sdc-selftest`` in CI (a misspelled pin, a kept
       ``source`` line and a left ``at_mean_arrival`` each fail), and the
       reads of ``make handoff`` at every level.
   * - R1.0-3
     - Specification section 10.2 set P = 4 without deriving it within the
       accepted range of 3 to 6.
     - Low
     - The section derives P from the throughput target (128 / P + 12 <=
       44) and the tap words per memory port and cycle.
     - Specification, section 10.2.
   * - R1.0-4
     - The top's DRC passed on its default draw of 103 windows, and a draw
       with ``--seed 1`` found 42 M4.W.3 markers at
       ``u_lane_yi/u_ref_mem``.
     - Medium
     - Draws with seeds 1, 2 and 3 were run on release 1.0 and on the top
       after ECO1, seeds 1 to 5 on the 140 GBd top, and seeds 1 to 5 on
       each partition alone (all passed), and each marker was placed on the
       layout by ``scripts/drc_markers.py``; ``scripts/drc_coverage.py``
       counts the windows that the draws reached (251 of 512 at the 140 GBd
       top, 43 of 49 in each partition). Every marker lies over a partition's
       256x64 memory, whose cell is empty because the kit has no layout for
       it, so none is a fault of the design. This stays an open item of
       the kit.
     - ``runs/drc-draws.rst``, ``make drc-markers-selftest`` and ``make
       drc-coverage-selftest`` in CI.
   * - R1.0-5
     - The partition's control mutants were caught at exactly the 70% bar.
     - Medium
     - Draws with ``--seed 1`` at both levels. The two survivors that a port
       can show are caught by new tests, and every other survivor is listed
       with its reason (specification, section 12.5).
     - Partition run test=rounding, top run test=refusals, and
       ``runs/mutants-seed1.rst``.

6 Review of the 140 GBd Speed Grade (Release 1.2)
=================================================

The 140 GBd grade (Bluebill-DPD Specification, section 14), built at
914.2 ps on the same RTL and outlines, was reviewed against the requirements
and the rest of the specification for failures against the budgets and at
mode changes. The port and boundary budgets, the error-to-tap loop, the IR
scaling, the SLVT share, scan shift, the reset paths and the rebuild of the
released grades gave no failing case. The two faults that were shown are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The gap list took 70.4 ps off every top path. A path from
       ``axi_clk`` to ``axi_clk``, or an AXI4-Lite port path, loses the
       whole difference of the ``axi_clk`` periods, 1,969.2 - 1,828.4 =
       140.8 ps, so such a path with +78 ps at 130 GBd would fall to
       -62.8 ps, worse than the normalizer path listed as the worst
       (-51 ps). Only the five worst paths of each level had been read.
     - High
     - The gap list is built from release 1.1's routed databases by
       capture clock before any fix. It holds every ``clk`` and crossing
       path under +70.4 ps, every ``axi_clk`` and AXI4-Lite port path under
       +140.8 ps and every partition path under +70.4 ps, each with its
       cause and fix. The top's worst ``axi_clk`` path at SS in the sign-off
       of release 1.1 has +355.6 ps, about +215 ps at the grade, so no such
       path is expected in the gap.
     - Gap list run g0 (``runs/gap-list-140gbd.rst``): 65 partition and 4
       top endpoints, all ``clk`` to ``clk``, and no ``axi_clk`` or
       AXI4-Lite path. The worst ``axi_clk`` capture is a crossing from
       ``clk`` and keeps +285.2 ps at the grade. The grade's routed runs q1
       to q3 and their sign-off slack by clock group
       (``runs/grade-140gbd.rst``), and run c7 (``runs/release-1.2.rst``).
   * - G2
     - The size goals hold both outlines from below and above. A fresh
       synthesis at a 7% shorter period, upsizing and wider repair margins
       add cell area, and each 1% of it raises the partition's
       utilization by about a third of a point. A floorplan derived from
       utilization would then grow past the outline (259 rows against
       248), so either the outline goal or the floorplan check fails.
     - Medium
     - The grade's floorplan takes release 1.1's outline (``DIE_SIZE``)
       instead of deriving it. Utilization at the floorplan stays at 53%
       within the floorplan check's band, so the synthesized cell area is
       held near release 1.1's. Timing is won by Vt swaps first, which keep
       the footprint, and upsizing is paid for by area recovery on paths
       with time to spare.
     - ``make check-floorplan-dpd_lane_140gbd`` and
       ``make check-floorplan-dpd_ident_140gbd`` after the grade's first
       synthesis and after every closure run, with cell area and
       utilization in the run table (``runs/runs.rst``) and in
       ``runs/grade-140gbd.rst``. Runs q1 and c7: 53.5% at the floorplan
       and 54.9% placed, as in release 1.1, with 1,625.0 um2 of cells
       against 1,634.6 um2.

7 Review of Spare Cells (Release 1.3)
=====================================

The spare cells of release 1.3 (Bluebill-DPD Specification, section 15),
placed in the base layers of the 140 GBd grade for later metal-only changes,
were reviewed against the requirements and the rest of the specification
with the kit's cell views and Liberty. The review worked ordinary operation,
shift mode, a later metal-only change and the budgets. The four faults that
were shown are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A spare SDFHx1 between two flops of a partition chain, with D and SE
       tied low, still loads its constant D at every shift clock. The next
       flop then shifts a constant, and nothing shifted in ahead of the spare
       reaches ``scan_out``, so with spares in every chain all 20 chains
       fail. SDFHx1 has only QN, so a spare drives a net after all, and
       stitching by location alone can put an ``axi_clk`` spare from the
       strip's north end into a ``clk`` chain.
     - High
     - Only D is tied. SE is ``scan_en`` and CLK the level's clock port net
       before the tree, as for every scan flop. QN drives only the next SI,
       and each spare flop is stitched into a chain of its own clock.
     - Scan shift simulation through all 20 chains of both grade levels with
       the spares (``make scan-shift-LEVEL`` of each 140 GBd level, in
       ``make signoff`` for the levels of the current release). The spare
       part of the floorplan check (``make check-floorplan-LEVEL``, in CI for
       the partition) and its self-test.
   * - S2
     - A group was taken as 1.9 um2, but the kit's views give 7.452 um of
       row and 2.012 um2. Twelve groups then add 24.1 um2 to the partition,
       half a point of utilization that nothing counted, and sixty groups at
       the top 121 um2 rather than 114 um2.
     - Medium
     - The specification states the spare area in utilization points, and
       the spares count at the floorplan. The floorplan check's band of
       51.5% to 60% holds the partition's expected 54.0%.
     - The floorplan check's utilization on both grade levels with the
       spares, and the utilization before and after in
       ``runs/spares-140gbd.rst``.
   * - S3
     - RVT spares are slower than the cells that they would replace. At SS
       with 20 ps input slew SDFHx1 takes 96.6/98.7 ps from clock to QN in
       RVT against 72.9/72.3 ps in LVT, so a register added by a metal-only
       change on a path near the partition's worst (+19.5 ps) loses about
       25 ps on the flop alone, and no metal change can alter the Vt
       implant.
     - Medium
     - Every spare is LVT, the flavour that synthesis maps first, and none
       is SLVT.
     - The Vt mix of every handed-off netlist (``make
       vt-mix-handoff-LEVEL``), and the cell list of the spare check, all
       LVT.
   * - S4
     - A sign-off entry for the spare prefix in the grade's configuration
       matches nothing on release 1.2's layout, which the sign-off command
       fails. A build folder shared by both releases reuses a database across
       a change of the spare setting, which the flow does not track.
     - Medium
     - Release 1.3 keeps the grade's level names and configurations, with
       the spare entries for it alone. Release 1.2 is rebuilt with the spares
       off in build folders of its own and compared by checksum only, since
       its layouts are then those that runs c7 and c8 signed off, and its
       hand-off stays at its commit. New level names for release 1.3 were
       not taken, because they would add two levels to every whole sign-off
       for a release that supersedes release 1.2 at the same grade.
     - ``make release-layouts-check`` with release 1.2's checksums, in
       ``make signoff``.

8 Review of ECO2 (Release 1.4)
==============================

The metal-only ECO2 on release 1.3's 140 GBd top (Bluebill-DPD
Specification, section 16), which adds IRQ_STATUS and IRQ_ENABLE bit 4 for a
cancelled capture from spare cells, was reviewed against the requirements,
the rest of the specification, the built RTL, the interface specification
and the spare insertion. The review worked ordinary operation, resets, mode
changes and the budgets. No timing or hold failure could be shown with
figures. The four faults that were shown are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The groups nearest the register file include group 67 at the strip's
       north end, whose two flops are the top's only ``axi_clk`` spares.
       CANCELLED built on one of them samples a one-cycle ``clk`` pulse on
       every other ``clk`` edge only, so about half the cancels set nothing
       and half the clears are lost, and only equivalence would show it.
     - Medium
     - Flops are chosen by clock first, ``clk`` spares only for both new
       bits, and ``axi_clk`` groups give gates only. The ECO stage stops if
       a used flop's clock in the insertion record differs from its
       register's (``register`` lines of the connection list).
     - Equivalence of the ECO's final netlist with the patched RTL (signoff
       equiv, ``dpd_ident_140gbd_eco2``), the stage's clock check, and the
       spare report of the ECO2 top, which gives each used flop's clock.
   * - C2
     - The fifth ``irq`` term needs an OR after the existing reduction,
       whose output already drives the ``irq`` flop's D, so a spare OR on
       that net gives it two drivers. A read term ORed into the D of
       ``ack_rdata[4]`` would bypass that register's reset and hold, so with
       CANCELLED at 1 a register reset would load 1 where the RTL loads 0.
     - Medium
     - The connection list names each base-cell pin that moves to a new
       net (the D of the ``irq`` flop and of ``ack_rdata[4]``), the read
       term is qualified by the existing load condition with the core
       reset, and the moved pins count in the ceiling of rerouted nets.
     - signoff structure (no net with several drivers) and equivalence, and
       the bench part ``cancelled_held_read_reset`` (a register reset during
       a held read answer with CANCELLED at 1).
   * - C3
     - CANCELLED is set two cycles after a STOP write is acted on, and the
       port takes no other write until that write's response has been
       taken, so no IRQ_STATUS clear can be acted on in the cycle of the
       set. A bench case for it cannot be driven from the ports, and a
       mutant that reverses the priority would survive.
     - Medium
     - The interface specification (sections 6.1 and 9) states that the
       two cannot meet and why. The bench clears bit 4 in the first cycle
       that an access can reach after the set, and RTL assertions hold the
       priority and that the two never meet.
     - The bench part ``cancelled_clear`` and the assertions
       ``a_cancel_wins`` and ``a_cancel_clear_apart`` of ``reg_file``, which
       run in every bench run.
   * - C4
     - Until release 1.3 writes to bit 4 were ignored, so a driver may write
       all ones to IRQ_ENABLE (the locked bench's register check does) and
       clear only bits 0 to 3. On release 1.4 the first cancel then keeps
       ``irq`` at 1, and the locked check reads back 0x1F where it expects
       0xF.
     - Medium
     - The interface specification (section 7.2) and the integration notes
       state that bit 4 is live from release 1.4 and that software writes 0
       to bits it does not use. The ECO2 bench patch changes the register
       check to 0x1F.
     - The patched register check of the ``axi`` run, which fails on
       release 1.3's RTL (``runs/eco2-bench.rst``), and the integration
       notes' release 1.4 section.

9 Review of the Low-Power Derivative (Release 1.5)
==================================================

The low-power derivative (Bluebill-DPD Specification, section 17), in which
each memory clock pin is driven by its own clock gate enabled by that pin's
access, was reviewed against the requirements, the rest of the
specification, the released RTL, the macro models and Liberty views, and
the flow's clock-tree step. The review worked ordinary operation, resets,
scan and mode changes, and the budgets. No change of function could be
shown, because every enable is the macro's own ``ce``, ``ren`` or ``wen``
from registers and both models hold their outputs when idle. The three
faults that were shown are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The clock-tree step detaches the memory clock pins and hangs each
       on a BUFx12 above the nearest register leaf under the pin's old net.
       Behind a gate, the pin's net is the gate's output with no register
       leaf under it, and the step stops. Searching from the gate's input
       instead would hang both pins of a register file on one ungated
       buffer, and a gate left as an ordinary tree node clocks the pin about
       150 ps after the registers at SS, which adds to the hold of every
       memory input.
     - High
     - In the derivative the gate's clock input leaves the clock net while
       the tree is built and then hangs where the released levels hang the
       memory's buffer, and each gate drives its own pin through its own
       buffer. The released levels keep their procedure and still rebuild
       to their checksums.
     - The clock check's memory-pin window (-30 to +80 ps against the
       registers at every corner) and ``rclk`` to ``wclk`` skew (at most
       10 ps at SS), and hold at SS and FF in sign-off at both levels.
   * - L2
     - An ICGx1 into a 25 fF macro clock pin (about 26.5 fF with its wire)
       gives 198 ps of rise transition at TT and 308 ps at SS, beyond the
       macros' Liberty tables (227 ps) and the sign-off clock-pin slew
       limit. Release 1.4 drives the same pins from a BUFx12 and passes.
     - High
     - A BUFx12 between each gate and its pin, placed at the pin (24 in
       all).
     - signoff electrical (slew) and clocks at both levels.
   * - L3
     - Release 1.4's recorded partition power is 34.09 mW, and 15% below it
       is 28.977 mW, so 28.99 mW would have met a goal of 29.0 mW with a
       saving of 14.96%.
     - Low
     - The goals are at most 28.97 mW for the partition and 154.1 mW for
       the top (0.85 times 34.09 and 181.33 mW). The saving expected on the
       bench's workload, where the macros idle more, is about 22%, and
       about 18% in steady adaptation.
     - The ``power_mw`` goals of ``signoff/dpd_lane_140gbd_lp.toml`` and
       ``signoff/dpd_ident_140gbd_lp.toml``.
