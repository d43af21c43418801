.. ============================================================================
.. capture-mend.rst : capture mend bench and the release 1.6 layouts
.. ============================================================================

========================================================
2026-12-25: Capture Mend, Bench and Layouts of Both Tops
========================================================

In releases 1.0 to 1.5 a capture that failed in continuous mode armed the
next one at once, and a done or error pulse of the failed capture's other
snapshot that arrived in the new capture's first cycle (``cap_begin``) was
taken by it. A reference that took its last transfer one cycle after the
failure marked the new reference complete, so the window adapted on up to
100 stale reference words. An error one cycle later failed the new capture
and armed it again, so a loopback rising in its first armed cycle was lost.
A writer error raised at the edge at which the sequencer went idle was held
behind the closed clock gate and failed the next START in its first cycle.
The mend (specification, section 18) masks the four pulses with
``~cap_begin`` in ``capture_ctrl`` and keeps the writer's gate open for the
cycle after each of its pulses.

Bench
=====

Run capture-bench is ``make -j2 capture-bench-record`` and ``make -j2
capture-bench-check`` on commit 1d1bb3c, in the working build of run m1. It
runs ``test=capture`` of the mended bench on the unmended and the mended RTL
of both tops, 140 GBd with the grade's clock. Each run took 1 to 3 s.
Release 1.4's part ``cancelled_none_failed_capture`` first failed on the
mended 140 GBd RTL (3 errors: IRQ_STATUS 0x14 where 0x04 was expected, and
``irq`` high). Its last point expected the STOP in the next capture's first
armed cycle to end the loop without CANCELLED, which is the behaviour that
the mend removes, so ``eco/capture/140gbd/tb_cancel.patch`` changes that
point to the cancel. The results of the new parts, from
``build/capture/bench/summary.txt``, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - 130 GBd unmended
     - 130 GBd mended
     - 140 GBd unmended
     - 140 GBd mended
   * - ``mend_stale_done_short_loopback``
     - fail (38)
     - pass
     - fail (38)
     - pass
   * - ``mend_stale_done_late_reference``
     - fail (38)
     - pass
     - fail (38)
     - pass
   * - ``mend_rearm_snapshot_loopback_first``
     - fail (2)
     - pass
     - fail (2)
     - pass
   * - ``mend_rearm_snapshot_reference_first``
     - fail (2)
     - pass
     - fail (2)
     - pass
   * - ``mend_rearm_stop``
     - pass
     - pass
     - fail (4)
     - pass
   * - ``mend_start_after_failure``
     - fail (6)
     - pass
     - fail (6)
     - pass
   * - ``cancelled_none_failed_capture`` (release 1.4, changed point)
     - -
     - -
     - fail (3)
     - pass
   * - Whole run
     - FAIL (86)
     - PASS
     - FAIL (93)
     - PASS

Every other part and every check outside the parts passed on all four runs.
``mend_rearm_stop`` passes on the unmended 130 GBd RTL because that top has
no CANCELLED: a cancel and a second failure of the new capture leave the
same registers and pins, since CAPTURE_ERROR is already set by the real
failure. The check holds that part to a pass on both 130 GBd RTLs and every
other mend part to a failure before the mend. On the unmended RTL, case 1
read STATUS 0x102 at s2 + 291 with 65 reference transfers to come, and MSE0
59,149,973 against the model's 21,128,309 on the delivered snapshots. Case 2
stayed in PHASE 1 and took POWER from the later snapshot (21,027,708 against
21,289,403). Case 3 read STATUS 0x0 and IRQ_STATUS 0x4, as the fault gives.
The figures of case 1 differ from the fault report's because the bench's
test data differs.

``make capture-bench-check`` passed with 0 faults. Given the unmended
130 GBd RTL in place of the mended one, it failed with 6 faults, the whole
run and the five failing mend parts::

    FAULT 130gbd mended RTL, +test=capture: FAIL (86 errors), exit 0, 2 s
    FAULT 130gbd mended RTL, +test=capture: part mend_stale_done_short_loopback fails with 38 errors
    ...
    capture-bench-check: FAIL, 6 faults

Layouts
=======

Run m1 lays out both tops afresh in a working build on the flow of commit
20a8142, from the mended copies' synthesis, over the partitions of their
releases, and signs off all four levels of release 1.6. The layout stages
took 105 s (130 GBd) and 119 s (140 GBd). Adding the bench patch later
renewed the copies and the synthesis, which gave the same netlists, so no
layout stage ran again and the final DEF stayed the same (MD5
``aac7b656...`` and ``214dfa2e...``). Run r1 built ``dpd_lane_140gbd_lp``
from a clone of release 1.5's commit 7068d33: its final DEF and GDS equal
run m1's, and their checksums were added to
``runs/release-layouts.sha256``.

The sign-off figures of the tops against the releases they replace are given
in the following table, release 1.1 from run c2 and release 1.5 from run
c11.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Release 1.1
     - ``dpd_ident_eco1``
     - Release 1.5
     - ``dpd_ident_140gbd_lp``
   * - Setup at SS (ps)
     - +19.4
     - +40.2
     - +24.5
     - +37.8
   * - Hold at FF (ps)
     - +18.1
     - +18.1
     - +17.4
     - +17.4
   * - Flat setup at SS / hold at FF (ps)
     - +19.4 / +15.7
     - +37.8 / +15.9
     - +31.5 / +15.3
     - +37.8 / +15.3
   * - Placed cells (own)
     - 26,579
     - 26,556
     - 29,600
     - 28,876
   * - Power at TT (mW)
     - 167.56
     - 167.44
     - 139.60
     - 139.63
   * - Static drop, top / combined
     - 2.15% / 2.42%
     - 2.15% / 2.42%
     - 1.80% / 2.02%
     - 1.80% / 2.02%
   * - Coverage, lines / branches
     - 99.3% / 98.3%
     - 99.3% / 98.3%
     - 99.3% / 98.3%
     - 99.3% / 98.3%
   * - Mutants, all / control
     - 26 / 16 of 30 / 20
     - 26 / 17
     - 26 / 16
     - 26 / 17

The 130 GBd top is no longer release 1.0's placement with ECO1 cells added,
so its setup slack is that of a fresh layout again. The own checks passed
on both tops: scan shift through 20 chains (12,405 and 12,647 flops),
four-state reset on the RTL, synthesized and final netlists, Vt mix (SLVT
at most 3.86% and 4.41% placed, 3.81% and 3.59% routed), cell list, floorplan,
clock trees (the 140 GBd memory pins +16.6 to +52.2 ps at SS, ``rclk`` to
``wclk`` 3.0 and 2.2 ps), combined drop, the abstract comparisons (the
130 GBd top against release 1.0's, the 140 GBd top against release 1.3's,
each 9 of 9 items) and the spare reports (192 and 1,152 spares).
``make handoff-release-1.6`` collected the four levels.

The 130 GBd top's sign-off run failed only its ``record`` check, because
setup moved from the recorded +19.4 ps to +40.2 ps, beyond the 2% of the
period that the check allows. Every other check passed, with the frozen
check holding ports, pins, pin order and outline to release 1.0's final
layout. The 140 GBd levels and the 130 GBd partition gave SIGNOFF PASS. The
whole sign-off of the release commit records the new figures (run c13,
record "Whole Sign-off of Release 1.6").

Not run
=======

The full top testbench was run on the mended copies by the sign-off runs
(all twelve runs pass at both grades), but the unmended RTL ran only
``test=capture``. ``signoff run --release`` was not run in this build, and passed on both
tops in run c13's build (record "Whole Sign-off of Release 1.6").
