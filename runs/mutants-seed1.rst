.. ============================================================================
.. mutants-seed1.rst : mutant draws at the default seed and at seed 1
.. ============================================================================

=======================================================
2026-12-23: Mutant Draws at the Default Seed and Seed 1
=======================================================

Release 1.0 passed the partition's control draw at exactly the bar, with 14
of 20 mutants caught at the default seed. Both levels were therefore judged
again on the released RTL with a second draw (``--seed 1``), and every
survivor of both draws was read against the specification. Two survivors of
seed 1 change what a port shows, and each got a new test. The others cannot
be seen at any port while the stream and control rules of the Bluebill-DPD
Interface Specification, section 8.2, are kept. The RTL was not changed.

Runs
====

Every run used ``-j 4`` and its own ``--out`` folder under ``build/``. The
commands were as follows, with ``--seed 1`` added for the second draw::

    signoff run signoff/dpd_lane.toml  --only mutants -j 4 --out build/mut_lane_seed1
    signoff run signoff/dpd_ident.toml --only mutants -j 4 --out build/mut_top_seed1

The figures before the new tests (released benches, commit 37c51d5) and
after them (commit eef738e) are given in the following table as caught of
drawn, all modules and control logic.

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 18 18 20

   * - Level
     - Seed
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - ``dpd_lane``
     - default
     - 30 of 30
     - 30 of 30
     - 14 of 20
     - 14 of 20
   * - ``dpd_lane``
     - 1
     - 29 of 30
     - 30 of 30
     - 17 of 20
     - 17 of 20
   * - ``dpd_ident``
     - default
     - 26 of 30
     - 26 of 30
     - 15 of 20
     - 15 of 20
   * - ``dpd_ident``
     - 1
     - 28 of 30
     - 28 of 30
     - 16 of 20
     - 17 of 20

The bars are 26 of 30 and 14 of 20, so every draw passes. The seed-1 lines
of the reports after the new tests read::

    dpd_lane  all      100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    dpd_lane  control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)
    dpd_ident all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    dpd_ident control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

A draw takes about one minute for the partition and five to eight for the
top. The default draws gave the survivors that the Bluebill-DPD
Specification, section 12.5, already lists, except that top mutant 109
(``smp_valid_q`` of ``u_lane_xi`` stuck at 1) was now set aside by rule
instead of surviving. The report of the default top run before the new
tests names the edited bench among its inputs, because the inputs are hashed
at the end of a run. Its simulator model was built before the edit, and none
of the new checks is in it.

New Tests
=========

Partition mutant 22 of seed 1 inverts bit 1 of the single-multiple term of
Booth digit 2 in the filter multiplier of slice 3. Every filter product of
input YQ is then off by 2^5 LSB of the 27 fraction bits, up or down with the
digit's sign, and the row sum is off by up to 2^10. The error rounds at 2^17,
so the generated cases, with about 50 statistics passes each, never moved an
error. The new run ``test=rounding`` of the partition bench writes taps on a
grid of 2^16 LSB (from -2 to 2 steps), random samples and a random
reference, and streams 240 passes with a step mantissa of zero, so the taps
stay and the bench works out each error from the formats of section 3 of the
specification. About half of the 209 statistics passes then lie exactly on
a rounding edge (95 to 112 over eight seeds), where a product a few LSB too
large lowers the error by one. The mutant fails the run in each of the
eight seeds tried::

    rounding edge: D 31, shift 19, 209 errors, 95 of them on an edge
    BENCH FAIL test=rounding case=none cycle 2824: error 23 (pass 54): expected 0x6d1 got 0x6d0

Top mutant 96 of seed 1 makes the STOP decode of the register file match
every address, so a write of any register whose data has bit 1 alone set in
bits 3:0 acts as a STOP. During a window this sets STATUS.STOP_PENDING, and
in continuous mode the loop ends after the window. The refusals run now
writes, during adaptation, CMD with STOP and EXPORT together (refused, no
command executed), TAP_ADDR with 0x2 and MU with 0x4002, and then expects
STATUS to read PHASE 4, BUSY and no STOP_PENDING (0x104)::

    ERROR at 2243.5 ns, cycle 2280: STATUS after a refused STOP and writes of bit 1 elsewhere:
          register 0x00c reads 0x00000304, expected 0x00000104

Both new checks pass on the released RTL, and each fails with its mutant
switched on (``+signoff_mutant=N`` on the mutated model of the run).

Survivors
=========

The survivors of both draws are given in the following table, each at the
RTL line that the reports name. Rules are those of section 8.2 of the
Interface Specification.

.. list-table::
   :header-rows: 1
   :widths: 10 9 18 12 51

   * - Level
     - Seed
     - Mutant and place
     - Port shows it
     - Test that catches it, or reason
   * - ``dpd_lane``
     - 1
     - 22 (all), ``booth_multiplier.sv`` 63, slice 3 filter multiplier
     - yes
     - Caught by ``test=rounding``.
   * - ``dpd_lane``
     - 1
     - 94, ``ref_store.sv`` 44
     - no
     - ``read_pending`` loses its reset. The reset opens the gate, and
       ``read_pending`` follows ``ref_read``, which the same reset clears,
       so it is 0 from the second reset edge. A reference load during the
       reset is replaced by the next pass's own read before use.
   * - ``dpd_lane``
     - 1
     - 96, ``error_unit.sv`` 107
     - no
     - ``carry_save_valid`` loses its reset. It copies
       ``error_stage_valid``, which the reset clears, so it is 0 from the
       second reset edge, and the stages behind it keep their reset.
   * - ``dpd_lane``
     - 1
     - 103, ``ref_store.sv`` 46
     - no
     - The reference register reloads the memory output in every cycle
       without a reference write. The output changes only with an access,
       no access comes between a pass's read and its error stage (rule 6),
       and every pass reads its own word, so the value used is the same.
   * - ``dpd_lane``
     - default
     - 100, ``lane_ctrl.sv`` 122
     - no
     - Taps are also written back in pass N0. The scaled error of pass
       N0 - 1 is zero, so each word is written unchanged.
   * - ``dpd_lane``
     - default
     - 104 and 106, ``tap_port.sv`` 78
     - no
     - The pending tap index and data load at every port clock edge. They
       are used only in the cycle after a write request, when they hold
       that request in both versions, and otherwise reach only the tap
       memory's write pins with the write enable low.
   * - ``dpd_lane``
     - default
     - 107, ``lane_ctrl.sv`` 112
     - no
     - The first statistics pass follows ``ctl_ref_delay`` in every cycle,
       which is stable from ``ctl_start`` to the end of the window (rule 2).
   * - ``dpd_lane``
     - default
     - 109, ``lane_ctrl.sv`` 66
     - no
     - The phase resets to 32. Phases 33 to 47 read no tap and no
       reference, write no tap and output no error, and a new pass restarts
       the phase at 1.
   * - ``dpd_lane``
     - default
     - 110, ``tap_port.sv`` 100
     - no
     - ``tap_rd_data`` reloads in every cycle. It is specified only in the
       cycle of ``tap_rd_valid`` (section 8.3 of the Interface
       Specification), where both versions hold the same word.
   * - ``dpd_ident``
     - 1
     - 4 (all), ``lane_ctrl.sv`` 75, ``u_lane_yq``
     - no
     - ``accumulate`` stuck at 1. The first product cycle of every pass
       restarts the sum, and the resolve takes it before the extra adds.
   * - ``dpd_ident``
     - 1
     - 31 (all), ``sample_streamer.sv`` 222
     - no
     - ``smp_valid`` resets to 1. It is 1 only while the partitions'
       registered ``rst_n`` is low, and ``smp_first`` stays 0.
   * - ``dpd_ident``
     - 1
     - 93, ``capture_writer.sv`` 43
     - no
     - ``cap_begin`` inverted in the writer's gate enable. ``cap_begin`` is
       1 only while ``cap_arm`` is 1, and the extra open cycles reload the
       idle state and change the memories' write data and the writer's
       address while ``writer_we`` is low.
   * - ``dpd_ident``
     - 1
     - 96, ``reg_file.sv`` 272
     - yes
     - Caught by ``test=refusals``.
   * - ``dpd_ident``
     - 1
     - 97, ``lane_ctrl.sv`` 122, ``u_lane_xi``
     - no
     - As partition mutant 100.
   * - ``dpd_ident``
     - 1
     - 106, ``capture_ctrl.sv`` 176
     - no
     - A re-arm from adaptation keeps the loopback-complete flag. The
       reference snapshot starts no earlier than the loopback one (section
       4, rule 3) and ends no earlier, and a failure takes priority, so the
       flag never decides the end of a capture.
   * - ``dpd_ident``
     - default
     - 6, 10, 12, 27, 96, 98, 101, 110, 112
     - no
     - As listed in section 12.5 of the specification.

Set aside by the tool's rule, without proof, were partition mutant 102 of
seed 1 (the reference memory enabled in every cycle) and top mutant 109 of
the default seed. No port shows either: the extra reads of the first reach
no output, and the second is as top mutant 10.

Bench and Coverage
==================

After the new tests the bench and coverage were run at both levels on the
released RTL::

    signoff run signoff/dpd_lane.toml  --only lock,design,bench,coverage -j 4 --out build/bench_lane
    signoff run signoff/dpd_ident.toml --only lock,design,bench,coverage -j 4 --out build/bench_top

The results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - Level
     - Runs passed
     - Lock and design
     - Lines covered
     - Branches covered
   * - ``dpd_lane``
     - 12 of 12
     - pass
     - 100% (257 of 257)
     - 98.8% (80 of 81)
   * - ``dpd_ident``
     - 12 of 12
     - pass
     - 99.2% (957 of 965)
     - 98.0% (349 of 356)

Coverage is as in release 1.0 at both levels. The partition bench now has
12 runs, the most a bench may have, and its bench check took 19 s with the
build. The top bench keeps its 12 runs, took 38 s and still reports
``cycles_per_update`` 44.

The release 1.1 bench patch (``eco/eco1/tb.patch``) still applies to the
changed top bench, with its later hunks four lines down, and sign-off's
bench check of the ECO1 configuration passes on the patched copy (16 of 16
items, 41 s)::

    signoff run signoff/dpd_ident_eco1.toml --only bench -j 4 --out build/eco1_bench_try

Not Checked
===========

The gate-level runs (``gatesim``) were not repeated, so ``test=rounding`` and
the new refusal checks have not yet run on the netlists. The lane mutants
that the top draws were judged by the top bench alone, as before, and the
new partition run does not count there. The mutants of the ECO1 sources
were not drawn.
