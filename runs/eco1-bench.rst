.. ============================================================================
.. eco1-bench.rst : ECO1 bench on the released and the ECO1 RTL
.. ============================================================================

===================================================
2026-12-23: ECO1 Bench on the Released and ECO1 RTL
===================================================

Release 1.1 changes the top's answer to a STOP, so its bench is the released
top bench with ``eco/eco1/tb.patch`` applied. The patch keeps the twelve runs
of ``design.json``, which is the most that sign-off takes, and adds the STOP
tests as named parts of the ``capture``, ``export``, ``refusals`` and
``resets`` runs, from ``tb/top/eco1_stop_tests.svh``. Each part prints
``part NAME: N checks, M errors, K cycles``. Three released runs stopped a
capture before its loopback snapshot had started and expected STOP_PENDING.
In the patched bench, ``twowindow`` and ``busmap`` stop their last window once
its snapshot is taken, and ``capture`` expects the cancel.

The record was made at commit cf79c7b with
``make eco1-bench-record``. It runs every plusargs entry of the copy's
``design.json`` in the simulator on the released RTL and on the patched copy,
with no limit on errors, so that every part reports, and writes
``build/eco1/bench/summary.txt``. The sign-off bench check of the patched copy
was run after ``make eco1-source``::

    signoff run signoff/dpd_ident_eco1.toml --only lock,design,bench -j 4 --out build/eco1_bench

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 37 s

The twelve runs took 16.4 s together in sign-off's simulator
(``rtl_simulation_s``), against 9.9 s for the released bench. The ``export``
run takes 8.7 s of it, for its eight whole windows.

Placement of the STOP
=====================

Every STOP is placed by the register port's latency (Bluebill-DPD Interface
Specification, section 6.1). A write whose later handshake is taken at edge E
is acted on by the sequencer in the cycle that begins at E + 3, and BVALID
rises at edge E + 4. Each part checks both edges at the ports. Against the
loopback snapshot, the bench sets the pin cycle c_L of the rising
``lpb_valid`` and acts on the STOP in c_L, c_L + 1 (the snapshot's first
write) or c_L + 2.

The ports do not show the last cycle of PHASE 4, the last cycle of PHASE 5 or
the cycle of a failed capture, and the bench may not look inside the design.
These cycles are placed by three latencies measured on the RTL, which are
constants of the bench: ``tex_valid`` rises 9 cycles after the last cycle of
PHASE 4, the last cycle of PHASE 5 begins at the edge that takes transfer 31,
and a capture fails 2 cycles after the first pin cycle with ``lpb_valid`` at
0. The first window of the ``export`` run measures the cycles from c_L to the
last cycle of PHASE 4 (91,468 for its snapshot and MU), and every later
window with an automatic export checks that figure again. All placements were
confirmed once against the sequencer's own signals in a simulation outside
the bench, and the release 1.0 column confirms the boundary at each end: the
STOP in the last cycle passes there, and the STOP one cycle later fails.

Results
=======

The results on both RTLs are given in the following table. A part's errors
are the checks that failed, and "released tests" are the checks of the run
outside the STOP parts. Checks and cycles are those of the ECO1 run.

.. list-table::
   :header-rows: 1
   :widths: 10 34 18 10 8 10

   * - Run
     - Part
     - Release 1.0 RTL
     - ECO1 RTL
     - Checks
     - Cycles
   * - ``workload``, ``twowindow``, ``export_sat``, ``busmap``, ``axi``,
       ``sweep``, ``random`` (two seeds)
     - released tests
     - pass
     - pass
     -
     -
   * - ``capture``
     - released tests (STOP in a continuous capture with no loopback)
     - fail (2)
     - pass
     -
     -
   * - ``capture``
     - ``stop_armed_single``
     - fail (38)
     - pass
     - 43
     - 1,156
   * - ``capture``
     - ``stop_armed_continuous``
     - fail (38)
     - pass
     - 43
     - 1,156
   * - ``capture``
     - ``stop_cycle_before_snapshot_start`` (acted on in c_L)
     - fail (19)
     - pass
     - 25
     - 860
   * - ``capture``
     - ``stop_in_snapshot_start`` (c_L + 1)
     - pass
     - pass
     - 12
     - 1,706
   * - ``capture``
     - ``stop_cycle_after_snapshot_start`` (c_L + 2)
     - pass
     - pass
     - 12
     - 1,706
   * - ``capture``
     - ``stop_cycle_before_failed_capture``
     - pass
     - pass
     - 44
     - 1,416
   * - ``capture``
     - ``stop_in_failed_capture``
     - pass
     - pass
     - 44
     - 1,416
   * - ``capture``
     - ``stop_cycle_after_failed_capture`` (the re-armed capture)
     - fail (36)
     - pass
     - 44
     - 1,416
   * - ``capture``
     - ``stop_status_clear_end``
     - fail (2)
     - pass
     - 51
     - 332
   * - ``capture``
     - ``stop_status_export_end``
     - fail (2)
     - pass
     - 107
     - 816
   * - ``capture``
     - ``stop_status_failed_end``
     - fail (2)
     - pass
     - 121
     - 2,392
   * - ``export``
     - ``stop_cycle_before_export_done``
     - pass
     - pass
     - 17
     - 92,144
   * - ``export``
     - ``stop_in_export_done``
     - pass
     - pass
     - 17
     - 92,144
   * - ``export``
     - ``stop_cycle_after_export_done`` (the re-armed capture)
     - fail (2)
     - pass
     - 17
     - 92,146
   * - ``export``
     - ``stop_in_adapt_done_auto_export``
     - pass
     - pass
     - 16
     - 92,140
   * - ``export``
     - ``stop_cycle_before_adapt_done``
     - pass
     - pass
     - 15
     - 92,100
   * - ``export``
     - ``stop_in_adapt_done``
     - pass
     - pass
     - 15
     - 92,100
   * - ``export``
     - ``stop_cycle_after_adapt_done`` (the re-armed capture)
     - fail (2)
     - pass
     - 15
     - 92,102
   * - ``export``
     - ``stop_during_capture`` (about 100 cycles after c_L)
     - pass
     - pass
     - 4
     - 252
   * - ``export``
     - ``stop_status_window_end``
     - fail (2)
     - pass
     - 23
     - 91,858
   * - ``refusals``
     - ``stop_then_start``
     - fail (5)
     - pass
     - 10
     - 116
   * - ``refusals``
     - ``stop_then_export``
     - fail (4)
     - pass
     - 9
     - 140
   * - ``refusals``
     - ``stop_then_clear``
     - fail (13)
     - pass
     - 17
     - 316
   * - ``resets``
     - ``stop_core_reset``
     - pass
     - pass
     - 30
     - 600
   * - ``resets``
     - ``stop_register_reset``
     - fail (17)
     - pass
     - 31
     - 616

The parts add 782 checks. Every part that tests changed behaviour fails on
the released RTL: a STOP before the snapshot start leaves the capture armed
with STOP_PENDING (STATUS 0x301), a command written after the response is
refused, and every STATUS train across an end with a stop pending reads
PHASE 0 with STOP_PENDING 1 (0x200) in the first idle cycle. The parts of
unchanged behaviour pass on both: a STOP in or after the snapshot's first
cycle, a STOP before or in the last cycle of PHASE 4 or 5 or of a failed
capture, and a core reset during the cancel. A register reset during the
cancel passes on release 1.0 only where it dropped the STOP.

The STATUS trains read every odd cycle from 12 before to 18 after the first
idle cycle of a clear, and every cycle from 13 before to 18 after the end of
an export or a failed capture, whose end the bench also moves by one cycle.
Reads take their value only in odd cycles, so the window's end is read once,
in its first idle cycle, and eight cycles apart around it.

Not Checked
===========

Nothing at the ports shows whether a cancelled capture wrote a memory word,
because every later capture rewrites all 256 words before any read. The
parts check instead that POWER, STEP, MSE0 to MSE3, WINDOWS, REF_OFFSET and
eight taps keep their values and that the next snapshot is ignored, and the
windows of the ``export`` run that follow give the model's results. In the
simulator the two ``random`` runs start from unknown values rather than a
random state, which only sign-off's simulator gives. The scan shift bench
reads its chains from a netlist, so it was run on the routed ECO1 netlist of
the ECO stage then in progress and passed (20 chains, 12,405 flops), and the
four-state reset bench passed on the patched RTL. Gate-level runs, coverage
and mutants of the patched bench were not run here.

Case Folder
===========

Release 1.1 was signed off with a bench that opened its test cases by the
fixed path ``tests/cases/top``. Sign-off runs the bench from the project's
root, so the bench after ECO1 read the released cases and not the copy under
``build/eco1/src`` (the command lines of run c2 show it). ECO1 changes no
test case, so the files were the same, but a later ECO that patched a case
would not have reached the bench.

Commit 6abb89a adds ``eco/eco1/tb_cases.patch``, which lets the bench take
the folder as ``+cases=FOLDER`` and keeps ``tests/cases/top`` when the
argument is absent. ``make eco1-source`` adds
``+cases=build/eco1/src/tests/cases/top`` to every run of the copy's design
description. The record above was made again at commit 403e3eb with
``make eco1-bench-record``. Every part gave the same result, checks and
cycles on both RTLs as in the table, and each of the 24 runs named the
copy's folder.

``make eco1-cases-selftest``, which CI runs, gave the following results at
commit 403e3eb::

    run 1 (+test=workload +cases=build/eco1/src/tests/cases/top): BENCH PASS
    run 2 (+test=workload +cases=build/eco1/cases_selftest/bad): BENCH FAIL (2 errors)
    ERROR at 129.9 ns, cycle 132: case window window 0: bench model gives POWER 12947624 STEP 0x05a5db, vectors 12947625 0x05a5db
    ERROR at 90211.2 ns, cycle 91678: case window window 0 POWER: register 0x028 reads 0x00c590a8, expected 0x00c590a9
    run 3 (+test=workload +cases=build/eco1/cases_selftest/empty): BENCH FAIL (1 errors)
    ERROR at 15.5 ns, cycle 16: case file build/eco1/cases_selftest/empty/window/cfg.hex missing or short

In run 2 the expected POWER of the window case is one higher in a copy of
that case. In run 3 the folder is empty. With ``tb_cases.patch`` taken
away, runs 2 and 3 pass, because the bench then reads the released cases, so
the self-test fails. This was run once, in the working tree before commit
6abb89a. The sign-off bench check of the copy passed in that working tree,
with the bench and copy of commit 6abb89a::

    signoff run signoff/dpd_ident_eco1.toml --only lock,design,bench -j 8 --out build/s15_eco1_bench

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 28 s
    PASS  bench        16 of 16 items passed, 61 s

CI ran the same check and the self-test at commit 403e3eb, and both passed.

The case files of the partition's bench are not copied, because ECO1
patches only the top.
