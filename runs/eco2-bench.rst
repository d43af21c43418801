.. ============================================================================
.. eco2-bench.rst : ECO2 bench on the release 1.3 and ECO2 RTL
.. ============================================================================

=========================================================
2026-12-24: ECO2 Bench on the Release 1.3 and ECO2 RTL
=========================================================

Release 1.4 gives a cancelled capture an interrupt event of its own,
IRQ_STATUS bit 4 CANCELLED with its enable in IRQ_ENABLE bit 4. Its bench is
release 1.3's top bench (the one in the ECO1 copy) with
``eco/eco2/tb.patch`` applied. The patch keeps the twelve runs and adds the
new cases as named parts of the ``axi``, ``capture`` and ``resets`` runs,
from ``tb/top/eco2_cancel_tests.svh``. Each part prints
``part NAME: N checks, M errors, K cycles``. The patch also changes the checks
of release 1.3's bench that read IRQ_STATUS, IRQ_ENABLE or ``irq`` after a
cancel, and the register check of IRQ_ENABLE, which now expects 0x1F after a
write of all ones.

Run eco2-bench was made on commit a3c00fe with the bench patch, the make
rules and the interface specification of the working tree::

    make eco2-source build/grade_140gbd/dpd_ident_eco2.json
    make -j2 eco2-bench-record
    signoff run signoff/dpd_ident_140gbd_eco2.toml --only lock,design,bench -j 4 --out build/eco2_bench_signoff

``make eco2-bench-record`` runs every plusargs entry of the ECO2 grade
description, which names the copy's case folder and the grade's clock, in the
simulator on release 1.3's RTL and on the ECO2 copy, with no limit on
errors, and writes ``build/eco2/bench/summary.txt``. The 24 runs took 25 s to
34 s with the two RTLs side by side. The sign-off bench check gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 37 s
    PASS  bench        16 of 16 items passed, 97 s
    figures: bench_cycles_per_update=44
    SIGNOFF PARTIAL dpd_ident_140gbd_eco2 (not signed off): 3 passed; not run: coverage, ...

The new parts add 259 checks and 8,756 clk cycles to the twelve runs, 0.6%
of release 1.3's 1,389,416. Sign-off's simulator took 31.3 s for all runs
(``rtl_simulation_s``), and 33.0 s and 34.9 s in two earlier runs of the
same check while other jobs loaded the machine, against 34.4 s in release
1.3's last sign-off. The ``export`` run takes 14 s to 19 s of it, as before.

Placement
=========

Every STOP is placed by the register port's latency (Bluebill-DPD Interface
Specification, section 6.1). A write whose later handshake is taken at edge E
is acted on by the sequencer in the cycle that begins at E + 3, CANCELLED is
set at edge E + 4 and BVALID rises at that edge. No read can reach the
register before the STOP's response is taken, so the set edge is checked
through ``irq``, which must rise at edge E + 6 with bit 4 enabled. Each part
also checks the STOP's handshakes and BVALID at their edges.

The clear is the first access that the port can take after the set. With
BREADY held at 1 the STOP's response is taken at edge E + 6, and the write of
IRQ_STATUS with bit 4 at 1 is taken at the next ``axi_clk`` edge, E + 8. The
part checks both edges, that ``irq`` falls at the edge at which the clear's
BVALID rises, and that the bit reads 0. A set and a clear in one cycle cannot
be driven from the ports, and the RTL's assertion holds that priority.

Against the snapshot, the STOP is acted on from c_L - 3 to c_L (cancelled)
and from c_L + 1 to c_L + 3 (snapshot started), where c_L is the pin cycle
of the rising ``lpb_valid``. The ports do not show the cycle in which a
capture completes, so the STOP is acted on from the pin cycle of the last
transfer to five cycles after it, with the reference in step with the
loopback. Every one of these points finds the snapshot started. A failed
capture is placed by the failure latencies of section 4.1, with the STOP in
the failing cycle and in the one before, in both modes. In one more point
``ref_valid`` falls a cycle after ``lpb_valid``, so that the reference's
failure comes in the cycle in which continuous mode re-arms, and the STOP
acted on then must end the loop without CANCELLED.

Results
=======

The results on both RTLs are given in the following table. A part's errors
are the checks that failed, and "released tests" are the checks of a run
outside its parts. Checks and cycles are those of the ECO2 run.

.. list-table::
   :header-rows: 1
   :widths: 10 36 18 10 8 10

   * - Run
     - Part
     - Release 1.3 RTL
     - ECO2 RTL
     - Checks
     - Cycles
   * - ``workload``, ``twowindow``, ``export_sat``, ``busmap``, ``sweep``,
       ``random`` (two seeds)
     - released tests
     - pass
     - pass
     -
     -
   * - ``axi``
     - released tests (IRQ_ENABLE reads 0x1F after all ones)
     - fail (2)
     - pass
     -
     -
   * - ``axi``
     - ``cancelled_registers``
     - fail (7)
     - pass
     - 16
     - 268
   * - ``capture``
     - released tests (cancel in a continuous capture)
     - fail (1)
     - pass
     -
     -
   * - ``capture``
     - ``cancelled_set``
     - fail (3)
     - pass
     - 17
     - 268
   * - ``capture``
     - ``cancelled_clear``
     - fail (4)
     - pass
     - 16
     - 152
   * - ``capture``
     - ``cancelled_irq``
     - fail (5)
     - pass
     - 9
     - 142
   * - ``capture``
     - ``cancelled_stop_by_pin_cycle`` (c_L - 3 to c_L)
     - fail (12)
     - pass
     - 36
     - 1,472
   * - ``capture``
     - ``cancelled_stop_after_pin_cycle`` (c_L + 1 to c_L + 3)
     - pass
     - pass
     - 27
     - 1,157
   * - ``capture``
     - ``cancelled_none_capture_complete``
     - pass
     - pass
     - 54
     - 2,612
   * - ``capture``
     - ``cancelled_none_failed_capture``
     - pass
     - pass
     - 45
     - 2,247
   * - ``resets``
     - ``cancelled_core_reset``
     - fail (4)
     - pass
     - 15
     - 202
   * - ``resets``
     - ``cancelled_register_reset``
     - fail (4)
     - pass
     - 13
     - 154
   * - ``resets``
     - ``cancelled_held_read_reset``
     - fail (3)
     - pass
     - 11
     - 142
   * - ``capture``
     - ECO1 parts with a cancel: ``stop_armed_single``,
       ``stop_armed_continuous``, ``stop_cycle_before_snapshot_start``,
       ``stop_cycle_after_failed_capture``
     - fail (2, 2, 1, 2)
     - pass
     -
     -
   * - ``export``
     - ECO1 parts with a cancel: ``stop_cycle_after_export_done``,
       ``stop_cycle_after_adapt_done``
     - fail (1, 1)
     - pass
     -
     -
   * - ``refusals``
     - ECO1 parts with a cancel: ``stop_then_start``, ``stop_then_export``,
       ``stop_then_clear``
     - fail (1, 1, 1)
     - pass
     -
     -
   * - ``resets``
     - ECO1 part ``stop_register_reset``
     - fail (5)
     - pass
     -
     -
   * - ``capture``, ``export``, ``resets``
     - the other ECO1 parts (no cancel)
     - pass
     - pass
     -
     -

Every part that tests the new bit fails on release 1.3's RTL, where
IRQ_STATUS reads 0 after a cancel, IRQ_ENABLE keeps only bits 0 to 3 and
``irq`` never rises for a cancel. A line of the release 1.3 log::

    ERROR at 108855.6 ns, cycle 119098: cancelled_stop_by_pin_cycle, STOP in c_L + 0: irq rose at edge -1, expected 119083

The parts of unchanged behaviour pass on both: a STOP after the snapshot
start, around a capture's completion, or in or before the cycle of a failed
capture sets no CANCELLED. The ECO1 parts whose STOP cancels a capture now
expect CANCELLED, each of them with its own count of errors on release 1.3,
and every ECO1 part clears bit 4 when it starts, so that no bit is carried
from one part to the next.

The patched bench was also run on three changed copies of the ECO2 RTL, and
each failed: CANCELLED without its core reset (the released reset check reads
X), ``irq`` without the cancel term (``cancelled_clear``, ``cancelled_irq``
and the reset parts), and IRQ_STATUS bit 4 read from the enable
(``cancelled_registers``). A copy whose cancel ignores a failure in the same
cycle failed only the last point of ``cancelled_none_failed_capture``, with
IRQ_STATUS 0x14.

Not Checked
===========

A set and a clear of CANCELLED in one cycle cannot be driven from the ports,
so only the RTL's assertion holds the set's priority. The reference's failure
latency of two cycles after the first pin cycle with ``ref_valid`` at 0 was
measured on the RTL, and the interface specification now states it beside
the loopback's. A completion in the cycle of a STOP can never meet the
cancel, since a capture completes only after its loopback snapshot has
started, so that part checks the outcome around the completion but cannot
tell the RTL's completion term from none. Gate-level runs, coverage and
mutants of the patched bench were not run, because the ECO2 netlists were
still being built. The ``random`` runs start from unknown values in the
simulator, as in release 1.3's record.
