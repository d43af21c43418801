==========================
Bluebill-DPD Specification
==========================

1 Design
========

Bluebill-DPD is the transmit predistortion identifier of one optical carrier
of a 1.6T coherent DSP. It captures a window of loopback samples (the
modulator driver's output) and the matching reference samples (the
predistorter's output, which is the driver's input). It then trains the 512
taps of a widely-linear 4x4 real butterfly FIR by normalized LMS with
indirect learning, and sends the trained taps to the transmit predistorter.
Because the reference is taken at the driver's input, the taps converge to
the inverse of the driver, which is what the predistorter loads.

The block is hardened on ASAP7 at 1.0156 GHz as the top ``dpd_ident`` with
four identical partitions ``dpd_lane``, one per output lane (XI, XQ, YI and
YQ). Each partition owns one butterfly row of 128 taps. The top captures the
window, computes the window power and the step size, streams the loopback
samples to all partitions, monitors the error and exports the taps. Its ports
and registers are specified in the Bluebill-DPD Interface Specification.

2 Algorithm
===========

2.1 One Lane
------------

Inputs i = 0 to 3 are XI, XQ, YI and YQ, and delays k = 0 to 31. Lane l holds
the taps w[i][k]. A window holds the loopback samples x_i[m] of every lane
and the reference samples d[m] of this lane for m = 0 to 2,047, and
x_i[m] = 0 for m < 0. D is the reference delay (REF_DELAY, 0 to 2,047), and
N0 = max(31, D) is the first pass whose regressor and reference lie wholly
inside the window.

Passes n = 0 to 2,047 run in order. Pass n consists of the following steps.

1. Update. If pass n - 1 had an error (n - 1 >= N0), every tap first becomes
   w[i][k] = clamp(w[i][k] + u(se[n-1], x_i[(n-1)-k])). Otherwise the taps
   are unchanged.
2. Filter. acc[n] is the sum over i and k of w[i][k] x_i[n-k], with the taps
   after step 1.
3. Error. If n >= N0, e[n] is formed from acc[n] and d[n-D], and se[n] from
   e[n] and the step size. The lane outputs e[n]. If n < N0 there is no
   error and no update in pass n + 1.

The error of the last pass (n = 2,047) enters the mean-square error, and its
update is never applied. Taps persist across windows. Only the clear command
and single-tap writes change them outside adaptation. Every quantity is exact
integer arithmetic with the formats of section 3.

2.2 Window Power and Step Size
------------------------------

The window power S is the sum of x squared over all 8,192 loopback samples of
the window (four lanes of 2,048). The step size is m 2^-16 2^-sh, computed
from S and the register MU (unsigned Q0.16, reset 0x4000 = 0.25). With
q(sh) = floor(MU 2^(20+sh) / S) for sh = 0 to 31, the rule is as follows.

1. If S = 0, then m = 0xFFFF and sh = 0.
2. Otherwise, if q(0) >= 2^16, then m = 0xFFFF and sh = 0.
3. Otherwise sh is the smallest value in 0 to 31 with q(sh) >= 2^15, and
   m = q(sh). If there is none, sh = 31 and m = q(31).

With MU and S taken as integer codes, the step is then about MU 2^4 / S.
This is mu / (128 times the mean of x squared) with mu = MU 2^-16, the
normalization of a 128-tap regressor.

The corner cases of the rule behave as follows. Rule 3 gives m from 2^15 to
2^16 - 1, because q(sh) is at most 2 q(sh - 1) + 1. S is at most 2^27 (every
sample at -1.0), so for MU >= 1 the value q(31) is at least 2^24 and the
fallback of rule 3 is reached only with MU = 0, which gives m = 0, sh = 31
and no tap change. At S = 2^27 and MU = 0x4000 the rule gives m = 2^15 and
sh = 8. A window of very low power reaches rule 2 and adapts with the
largest step.

3 Number Formats
================

Every quantity is defined to the bit, and the model and the RTL agree on
every bit. The formats and their rules are given in the following table.
Fixed-point values are two's complement, sat12 clamps to [-2048, 2047],
sat16 clamps to [-32768, 32767], and >>> is an arithmetic shift, which
rounds toward minus infinity.

.. list-table::
   :header-rows: 1
   :widths: 22 8 18 52

   * - Quantity
     - Width
     - Format
     - Rule
   * - Sample x, reference d
     - 8
     - signed Q0.7
     - As captured.
   * - Tap w
     - 23
     - signed Q2.20
     - Always within plus or minus (2^22 - 1). The code -2^22 never
       occurs.
   * - Filter product p = w x
     - 31
     - signed Q2.27
     - Exact.
   * - Row sum acc
     - 38
     - signed, 27 fraction bits
     - Exact sum of the 128 products of the pass.
   * - Error e
     - 12
     - signed Q1.10
     - diff = (d << 20) - acc (39 bits, exact),
       e = sat12((diff + 2^16) >>> 17).
   * - Step mantissa m, shift sh
     - 16, 5
     - m unsigned Q0.16
     - step = m 2^-16 2^-sh (section 2.2).
   * - Scaled error se
     - 16
     - signed Q1.14
     - prod = e m (29 bits signed, m zero-extended),
       se = sat16((prod + 2^(11+sh)) >>> (12+sh)).
   * - Update u
     - 23
     - signed Q2.20
     - q = se x (24 bits signed, 21 fraction bits), u = (q + 1) >>> 1.
   * - Tap add
     - 23
     - signed Q2.20
     - w' = clamp(w + u, -(2^22 - 1), 2^22 - 1).
   * - Exported tap
     - 16
     - signed Q2.13
     - t = sat16((w + 2^6) >>> 7).
   * - Window power S
     - 28
     - unsigned
     - Sum of x squared over the 8,192 loopback samples of the window.
   * - Mean-square error of lane l
     - 32
     - unsigned
     - Saturating sum of e squared over the statistics passes of the
       window.

Note that the clamp of the scaled error never acts, because the largest
product 2047 x 0xFFFF gives 32,752 at sh = 0. The clamp is kept so that the
rule does not depend on the range of m. The symmetric tap limit keeps every
filter product inside Q2.27, and the saturation after rounding keeps a tap
of 0x3FFFFF at the export code 0x7FFF.

4 Partition ``dpd_lane``
========================

4.1 Units
---------

The partition holds one butterfly row and contains the units of the
following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``lane_ctrl``
     - Pass and beat counters, memory addresses, update enable, clear
       sequence.
   * - ``tap_engine``
     - Four tap slices with tap read, update product, tap add with
       saturation, write-back and filter product.
   * - ``row_sum``
     - Carry-save sum of the four products of each cycle and the row
       accumulator.
   * - ``error_unit``
     - Final row sum, subtraction of the delayed reference, rounding and
       saturation, scaling by the step size.
   * - ``ref_store``
     - Reference memory write at capture, delayed reference read during
       adaptation.
   * - ``tap_port``
     - Tap group read for export and register access, single-tap write.
       The engine has priority.
   * - Wrappers
     - ``sram_32x46_1r1w``, ``sram_256x64_1rw``, ``clock_gate``.

4.2 Stream
----------

Beat k of pass n carries x_i[n-k] of the four inputs (32 bits). Tap group g,
the four taps of delay g, is multiplied by beat g and updated with beat g + 1,
which is x_i[(n-1)-g]. A pass therefore has 33 beats (k = 0 to 32), and
samples before the window start are sent as zero. The top sends one pass
every 44 cycles to all four partitions through the same number of
registers. The stream rules at the partition pins are given in the
Bluebill-DPD Interface Specification, section 8.2.

4.3 Tap Engine Pipeline
-----------------------

Let T be the cycle in which beat 0 of pass n, registered at the partition
pin, is seen inside. Beat k is seen in cycle T + k. Group g of pass n then
follows the schedule of the following table, with U = T + g + 1.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Work on group g
   * - U
     - Tap memory read issued. Update product stage 1 (Booth partial
       products and carry-save tree) of se[n-1] and beat g + 1.
   * - U + 1
     - Update product stage 2 (final add and rounding). Tap word from the
       memory, registered.
   * - U + 2
     - Tap add with saturation.
   * - U + 3
     - Filter product stage 1 of the new taps and beat g. Write-back of the
       tap word.
   * - U + 4
     - Filter product stage 2. The product is registered at the end of this
       cycle, which is the product cycle of group g.
   * - U + 5
     - The row accumulator adds the four products of group g.

The tap memory read of group g is issued 2 cycles before its tap add (read
lead), and its write-back comes 1 cycle after the tap add (write lag). The
write enable is set only when the update is enabled for the pass. The next
read of the same word comes at U + 44, so every write completes before the
next read of its word. The only read in the cycle in which group g is written
is that of group g + 3, so a read and a write never address the same word.
Both rules are asserted in the RTL of ``tap_engine`` and ``lane_ctrl``,
because the testbench does not reach inside the partition.

4.4 Error-to-Tap Loop
---------------------

The product cycles of pass n are T + 5 to T + 36, one group per cycle. The
first product cycle of pass n + 1 is T + 49, so the loop from the last
product of one sample to the first product of the next has 12 cycles, from
T + 37 to T + 48. A pass therefore takes 32 product cycles plus 12, which is
44 cycles. The stages in the loop are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 65 20

   * - Cycle
     - Stage
     - Cycles
   * - T + 37
     - Row accumulator adds the last group.
     - 1
   * - T + 38
     - Row sum resolved (38-bit carry-propagate add).
     - 1
   * - T + 39
     - Subtraction of d[n-D], rounding and saturation to 12 bits.
     - 1
   * - T + 40, T + 41
     - Step multiply, carry-save stage and final add with rounding.
     - 2
   * - T + 42
     - Scaled error registered beside the four slices.
     - 1
   * - T + 43, T + 44
     - Spare. An extra fan-out register may be placed here.
     - 2
   * - T + 45, T + 46
     - Update product of group 0 of pass n + 1, two stages.
     - 2
   * - T + 47
     - Tap add with saturation.
     - 1
   * - T + 48
     - Filter product stage 1.
     - 1
   * - Total
     - Against a limit of 12.
     - 12

No stage can be added to this loop, so every stage in it must close at the
full clock rate. The tap memory access lies outside the loop arithmetic,
because the read is issued at T + 45 in parallel with the update product.

4.5 Multipliers
---------------

The multipliers are written by hand as radix-4 Booth partial products with a
carry-save compressor tree of XOR, XNOR, AND and OR expressions, split into a
carry-save register stage and a final carry-propagate add stage. No
full-adder, half-adder or majority cell may appear, and the cell list
enforces it.

5 Top ``dpd_ident``
===================

5.1 Units
---------

The top contains the units of the following table besides the four
partitions.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Function
   * - ``capture_ctrl``
     - Window sequencer (capture, power, step, adapt, export, clear),
       continuous or single window, partition controls.
   * - ``capture_writer``
     - Pin registers, lane sort and 256 writes of 64 bits into each
       loopback memory.
   * - ``ref_distributor``
     - Pin registers, lane sort and one stage to each partition's reference
       port.
   * - ``sample_streamer``
     - Loopback memory reads, 33-beat stream every 44 cycles, equal latency
       to all partitions.
   * - ``normalizer``
     - Window power with 8 squarers over 1,024 reads, step size by
       iteration.
   * - ``convergence_monitor``
     - Mean-square error per lane from the partitions' error outputs.
   * - ``tap_exporter``
     - Reads group t from all partitions, rounds to 16 bits, 32 transfers
       of 256 bits, skid buffer.
   * - ``axi_slave``
     - AXI4-Lite protocol in the ``axi_clk`` domain, one access at a time.
   * - ``reg_file``
     - Registers in the ``clk`` domain, tap access, interrupt.
   * - Wrappers
     - ``sram_256x64_1rw``, ``clock_gate``, ``reset_sync``.

5.2 Window Sequence
-------------------

A window runs through the phases of the following table, which STATUS.PHASE
reports.

.. list-table::
   :header-rows: 1
   :widths: 10 14 26 50

   * - PHASE
     - Name
     - Cycles
     - Work
   * - 1
     - Capture
     - 256 from the loopback snapshot start, up to 511 with the reference
       offset
     - Both snapshots are written to the memories (Bluebill-DPD Interface
       Specification, section 4).
   * - 2
     - Power
     - About 1,100
     - All 1,024 loopback words are read, and S goes to POWER.
   * - 3
     - Step
     - About 40
     - m and sh by the rule of section 2.2, to STEP. MU is taken at the
       start of this phase.
   * - 4
     - Adapt
     - 2,048 x 44 = 90,112, plus the drain of the last error
     - ``ctl_start`` to all partitions, passes 0 to 2,047, mean-square error.
       REF_DELAY is taken at the start of this phase.
   * - 5
     - Export
     - At least 32
     - When CTRL.AUTO_EXPORT is 1.

After the adaptation MSE0 to MSE3 and WINDOWS are updated and
IRQ_STATUS.WINDOW_DONE is set. The sequencer then exports, returns to
PHASE 0, or in continuous mode with no stop pending starts the next
capture. An EXPORT command while idle runs an export alone, and a CLEAR
command while idle runs PHASE 6 for 40 cycles.

A STOP ends continuous mode. In release 1.1 it also cancels a capture whose
loopback snapshot has not started, which section 5.4 describes. In release
1.0 a STOP in any phase only sets STOP_PENDING, and the window ends in its
own time.

5.3 Throughput
--------------

With P taps updated per cycle in each partition, a sample takes 128 / P + 12
cycles. The tap memory organization (two taps per word, two memories) fixes
P = ``TAPS_PER_CYCLE`` = 4, so all 512 taps are adapted once every 44 cycles,
and a window's adaptation takes 90,112 cycles (88.7 us at 1.0156 GHz). The
workload run of the top testbench measures this figure (section 12).

5.4 Stop and Cancel (Release 1.1)
---------------------------------

Release 1.1 changes only the sequencer's response to a STOP. The register
file passes the STOP to ``capture_ctrl`` as ``cmd_stop``, which the
sequencer decides in that same cycle. ``capture_writer`` reports
``waiting`` while it is being armed (``cap_begin``) or waits in its WAIT
state with no rising ``lpb_valid`` in the current cycle. A ``cmd_stop`` with
``waiting`` set moves the sequencer from CAPTURE to IDLE. Because the
writer's own state decides, a flag left from an earlier capture cannot keep
a capture armed. A failed capture and a complete capture take precedence in
the same cycle, and neither can meet a waiting writer.

On the return to IDLE ``cap_arm`` falls, so the writer and the reference
distributor drop to their idle states in the next cycle. No memory write is
pending, because the writer writes only from its snapshot start. No result
register is touched, because POWER and STEP change only in their own phases
and MSE0 to MSE3 and WINDOWS only at the end of an adaptation.

STOP_PENDING now clears at every transition to IDLE, at the same edge as
PHASE. In release 1.0 it cleared in the first IDLE cycle, so STATUS could
show PHASE 0 with STOP_PENDING 1 for one cycle.

The command's latency through the register port (Bluebill-DPD Interface
Specification, section 6.1) places the cancel before the write's response.
The outcome against the rising ``lpb_valid`` follows from the pin register,
which delays the rising edge by one cycle (same document, section 4.1). A
STOP in the snapshot's first cycle finds the snapshot started, so that a
started snapshot is never cut after its first write.

6 Memories
==========

The block contains 16 macros from the kit's fakeram set, each behind a
wrapper whose macro instance is ``u_macro``. Their simulation models are
written by the project with plain writes, because the kit's models OR the
written data or have wrong ports. The macros are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 8 34

   * - Instance
     - Macro
     - Size (um)
     - Count
     - Organization
   * - ``u_tap_mem0`` in each partition
     - ``fakeregfile_32x46`` (1R1W)
     - 6.08 x 16.80
     - 4
     - Word g holds w[0][g] in bits [22:0] and w[1][g] in [45:23].
   * - ``u_tap_mem1`` in each partition
     - ``fakeregfile_32x46`` (1R1W)
     - 6.08 x 16.80
     - 4
     - Word g holds w[2][g] in bits [22:0] and w[3][g] in [45:23].
   * - ``u_ref_mem`` in each partition
     - ``fakeram_256x64`` (1RW)
     - 16.72 x 42.00
     - 4
     - Word t holds d[8t + s] in bits [8s+7:8s].
   * - ``u_lpb_mem0`` to ``u_lpb_mem3`` in the top
     - ``fakeram_256x64`` (1RW)
     - 16.72 x 42.00
     - 4
     - Memory l, word t holds x_l[8t + s] in bits [8s+7:8s].

A single-tap write uses the write mask of the tap memory. The Liberty views
of these macros are typical only, so every timing and power figure that rests
on them is an estimate. For IR analysis each ``fakeram_256x64`` draws 6 mW
and each ``fakeregfile_32x46`` 3 mW.

7 Clocks and Register Crossing
==============================

The clocks are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 984.6 ps
     - North-edge port, 1.015625 GHz.
   * - ``axi_clk``
     - 1,969.2 ps
     - North-edge port, ``clk`` divided by two outside the block, rising
       edges aligned with ``clk``.
   * - Both, in shift mode
     - 10 ns
     - The same ports.

The two clocks are timed together as synchronous clocks in one set of
constraints, with no clock groups, and the crossing check lists them as
related. The ``axi_clk`` tree is given the insertion delay of the ``clk``
tree at the top's registers, so paths between them need little hold repair.

The block cannot tell which ``clk`` edge is aligned with an ``axi_clk``
edge. Every event from ``clk`` to ``axi_clk`` is therefore held as a level
until it is acknowledged, and every request from ``axi_clk`` to ``clk`` is
acted on once. The register crossing is a four-phase handshake. The slave
holds a request level with its write flag, address and data stable until it
sees the acknowledge. The register file acts on the request once, raises the
acknowledge with the read data and response stable until the request falls,
and then drops it. The slave launches no new request until the acknowledge
has fallen. Every register access goes through this crossing, and the
AXI4-Lite outputs and ``irq`` are driven by ``axi_clk`` flops.

8 Resets
========

8.1 Synchronizers
-----------------

Both resets are active low and asserted asynchronously. Each is synchronized
into each clock domain by a ``reset_sync`` wrapper, which has two flops with
asynchronous clear, bypasses them to the pin in ``test_mode``, and registers
the result once more in a plain flop. Only that registered reset is used by
logic, clock-gate enables and port blocking, so every effect of a reset
starts and ends on a clock edge. All other flops use a synchronous reset,
because no ASAP7 scan flop has an asynchronous one. The four synchronizers
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Pin
     - Domain
     - Use
   * - ``rst_n``
     - ``clk``
     - All ``clk`` logic of the top, and the partition resets.
   * - ``rst_n``
     - ``axi_clk``
     - AXI4-Lite ready blocking and the SLVERR answer of an access that meets
       a core reset.
   * - ``axi_rst_n``
     - ``axi_clk``
     - The AXI4-Lite slave and ``irq``.
   * - ``axi_rst_n``
     - ``clk``
     - Abort of the ``clk`` side of the register handshake.

The registered core reset is registered once more beside each partition and
drives its ``rst_n``, which the partition registers again at its pin. A
partition therefore enters and leaves reset 2 cycles after the top's ``clk``
logic. The ``clock_gate`` wrapper ORs its domain's registered reset into the
enable, so every gated register sees the reset.

8.2 Behaviour
-------------

A core reset alone clears all ``clk`` control state and registers, abandons a
window at once and drops an export. It does not clear the taps or the
contents of any memory. The AXI4-Lite slave is not cleared by it. The slave
refuses new requests while it sees the core reset, and answers an accepted
request that is still open with SLVERR, or with OKAY and its data when the
answer of the ``clk`` side reached it first. An accepted request is thus
always answered. A tap write already sent to a partition may still land.

A register reset alone clears the AXI4-Lite slave and, through its ``clk``
synchronizer, aborts the ``clk`` side of the handshake, which drops a request
seen, an answer and a tap read in flight. Configuration registers, windows
and exports in progress are untouched.

Both resets together have both effects. The outcome at the ports, for each
reset and each kind of transfer, is given in the Bluebill-DPD Interface
Specification, section 10.

8.3 Minimum Length
------------------

Each reset must stay low for at least 8 ``axi_clk`` periods (16 ``clk``
cycles). The length must cover every stage, handshake and pipeline that the
reset clears, counted from the pin falling, without any help from the release
delay of the synchronizers. The terms are given in the following table in
``clk`` cycles, each at its worst clock phase. They are added, so the sum
bounds every chain whether the terms overlap or not.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Term
     - ``rst_n``
     - ``axi_rst_n``
   * - Synchronizer clear and registered stage in the slower domain (first
       ``axi_clk`` edge)
     - 2
     - 2
   * - Handshake abort, in which the slave drops the request at the next
       ``axi_clk`` edge and the ``clk`` side sees it low and clears its
       answer
     - 3
     - 3
   * - Partition stages (the stage beside the partition, the pin register
       and one edge in the partition logic)
     - 3
     - 0
   * - Tap read in flight, from the request at the partition pins to its
       answer captured at the top
     - 5
     - 5
   * - Four-phase return to idle, in which the slave sees the acknowledge
       low at an ``axi_clk`` edge
     - 2
     - 2
   * - Total
     - 15
     - 12
   * - Minimum, in whole ``axi_clk`` periods
     - 8
     - 8

The register reset would need 6 periods, and is given the same 8 as the core
reset so that one rule serves both. The testbench applies each reset at
exactly this length.

9 Modes, Scan and Clock Gating
==============================

The block has the two modes of the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 984.6 ps, ``axi_clk`` 1,969.2 ps
   * - ``shift``
     - 1
     - 1
     - Both at 10 ns (100 MHz)

Every flop except the two stages of each reset synchronizer becomes a scan
flop in layout. The scan flop is SDFH with its output on QN, so the chains
invert. The RTL ties ``scan_out`` to 0, and the chains are stitched in layout
by placement within each clock gate's group. The chains are numbered as in
the following table, and no chain mixes clocks, so no lockup latch is
needed.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Chains
     - Level
     - Clock
   * - 0 to 2
     - ``dpd_ident``
     - ``clk``
   * - 3
     - ``dpd_ident``
     - ``axi_clk``
   * - 4 to 7, 8 to 11, 12 to 15, 16 to 19
     - ``u_lane_xi``, ``u_lane_xq``, ``u_lane_yi``, ``u_lane_yq``
     - ``clk``

Clock gates are ICG cells (``ICGx1_ASAP7_75t_L`` or larger) behind the
``clock_gate`` wrapper, with the test enable on ``scan_en`` and the enable ORed
with the registered reset. Every unit that idles is gated: tap slices, error
unit, reference store, tap port, capture writer, streamer, normalizer,
monitor, exporter and register file. The flow's constraints leave
``scan_en`` and ``test_mode`` free, so that shift paths behind clock gates are
timed and get hold repair. Only the sign-off modes set them by case analysis.

10 Floorplan and Clocking
=========================

10.1 Outline
------------

The outline is a 2:1 rectangle, twice as tall as wide, with its long edge
west. The four partitions are placed R0 in one column along the east side,
ordered XI, XQ, YI and YQ from north to south, with channels of at most
12 um between them. The top's own logic and its four loopback memories fill a
strip along the west edge, so every wide port lands in top logic and reaches
the partitions eastwards. The regions are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Content
   * - Strip, west column
     - Pin registers of ``lpb_``, ``ref_`` and ``tex_``, at their pins.
   * - Strip, middle
     - The four loopback memories, at least 50 um apart vertically (one per
       bump row), with the streamer and the normalizer beside them.
   * - Strip, east column
     - Reference stage, stream stage and tap rounding beside each
       partition's pins.
   * - Strip, north end
     - AXI4-Lite slave, register file, reset synchronizers, scan and clock
       entry.
   * - Partition
     - Tap memories in the centre-west facing the slices, reference memory
       in the north-east beside the error unit.

All partition signal pins are on its west edge, on M4 and M6. The top pin
order is given in the Bluebill-DPD Interface Specification, section 2.
Macros keep a halo for their pin access, and the channels carry soft
placement blockages.

10.2 Sizes
----------

Each partition is square with side s at 53% utilization, counting standard
cells (with tap cells) and macros against the core area.

    s = sqrt((A_cells + A_macros) / 0.53)

    A_macros = 2 x 6.08 x 16.80 + 16.72 x 42.00 = 906.5 um2

The column and the die follow from s, with channel c = 12 um and edge margin
e between the column and the north and south die edges.

    H = 4 s + 3 c + 2 e,    W = H / 2

The number of taps updated per cycle, P, is 4 by the following derivation.
The throughput target is one adaptation of all 512 taps per 44 cycles, and a
sample takes ceil(128 / P) + 12 cycles, so P must be at least 4 (P = 3 gives
43 + 12 = 55 cycles). Each tap-state memory is a 32x46 register file with
one read and one write port, and a word holds two 23-bit taps, so one
memory supplies two taps per cycle and the two memories four. The 128 taps
of a lane fill exactly the 32 words of the two memories at P = 4, one word of
each per cycle. P = 5 or 6 would need a third memory, leave 128 / P
fractional so that the last cycle of each pass runs part empty, and need
five or six tap slices, each with its own update and filter multipliers, for
38 or 34 cycles that no requirement asks for. P = 4 is the smallest value in the
accepted range of 3 to 6 that meets the target, and the only one that
matches the memories' ports with no idle slot.

At the planned 24,000 cells of 0.145 um2 each, s is about 91 um and the die
about 205 um by 410 um. The first synthesis gives 9,800 cells per partition,
well below that estimate, with 1,460.5 um2 of standard cells once every flop
is counted at its scan-flop size, and 36.1 um2 of tap cells. So
s = sqrt((1,460.5 + 36.1 + 906.5) / 0.53) = 67.3 um, which the floorplan
rounds to a core of 66.96 um on the row and track grid (a die of 69.12 um
with its edge margin). The column pitch is then 81.02 um, with channels of
11.90 um, and the die is 158.76 um by 317.52 um. The planned partition size
is corrected to about 10,000 cells, and the top's own logic to about 17,800
cells. Function was
neither added nor removed to reach either figure.

The requirements' figure of about 112,000 placed cells follows from the
planned 24,000 per partition. The partition's size is set by the four taps
it updates in each cycle (P = 4, four update and four filter multipliers)
and by its tap state, which lies in the two 32x46 memories rather than in
flops. At that P the routed run of commit 203c819 places 73,074 cells in
all (4 x 11,638 in the partitions and 26,522 in the top's own logic), and
the design is neither padded nor cut to come nearer the estimate. The die area joins the
sign-off limits at RTL freeze.

10.3 Layers, Power Grid and IR Drop
-----------------------------------

Partitions route on M1 to M6 and have their supply pins on M6 straps. The top
routes signals on M1 to M7, its grid reaches the partitions' M6 through M7
straps, and M8 and M9 carry power only. The supply is fed from the die's bump
array, modelled as each rail's bumps on a 50 um grid with 16 um pads on M9.
The IR sources are points on the M9 straps under each pad's footprint. The
static IR limit of 3% per rail is split as 0.5% inside a partition and 2.5%
at the top, because the drops of the two levels add.

The sign-off power check adds the power table of the limits (6 mW per
256x64, 3 mW per 32x46) to each memory's own Liberty power, so the drop that
it reports is on the high side. In the partition's run of commit 203c819 each
32x46 counts 8.6 mW (5.6 mW from Liberty) and the 256x64 8.9 mW (2.9 mW), so
the memories make 26.1 mW of the partition's 31.6 mW. The top counts each
partition at its own run's power, and its macros at 161.4 mW of 167.3 mW.

10.4 Clock Trees
----------------

The ``clk`` tree starts at the north edge, runs as a trunk down the strip
and drops to each partition's clock pin and to the top's register groups.
The top tree is balanced against the partition insertion delay that the
partition's timing views report. The ``axi_clk`` tree is matched to the
``clk`` insertion delay at the top's registers (section 7).

The tree targets are given in the following table. They hold at SS, TT and
FF on the routed trees. The partition's register arrival is its clock pin's
latency at the top plus the mean insertion that its timing view gives. The
30 ps windows keep the hold repair on the paths between the trees small, and
50 ps is about 5% of the ``clk`` period.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Figure
     - Target
   * - Spread of ``clk`` arrival over the top's registers
     - <= 50 ps
   * - Spread of ``clk`` arrival over the partition's registers
     - <= 50 ps
   * - Mean ``axi_clk`` arrival against mean ``clk`` arrival at the top's
       registers
     - within 30 ps
   * - Each partition's mean register arrival against the top's mean ``clk``
       arrival
     - within 30 ps

``scripts/clock_check.py`` holds the routed trees to these targets (``make
clock-check``).

11 Timing, Cells and Vt
=======================

Every path is closed at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup
uncertainty, and hold is closed at SS and FF with 10 ps. Ports count from the
mean clock arrival at their registers. The port budgets of the top and of the
partition boundary are given in the Bluebill-DPD Interface Specification,
sections 1.4 and 8.4. An input from the abutting DSP leaves 564.6 ps inside
the block, so every wide port is registered at its pin.

The cell list is built by a Python script from the installed Liberty and LEF
files. It only removes cells, and feeds every synthesis and repair step as
dont-use. It excludes full-adder, half-adder and majority cells, AOI, OAI, AO
and OA gates with a three-input group or three or more groups, and every
logic cell with drive below x1. No netlist may contain an excluded cell,
including clock, hold and ECO buffers. Hold is repaired with x1 or stronger
buffers, because the kit's hold cells are below x1. LVT is the base flavour,
SLVT is used on critical paths at no more than 28% of each level's cells, and
RVT may be used anywhere.

After detailed routing, an ECO stage of each level times the routed database
on its own extraction at SS, TT and FF and repairs what remains under 10 ps
of setup at SS, under 15 ps of hold at SS or FF, and any slew or capacitance
violation, with cells of the list only. It places only new and resized
cells and routes the touched nets again. The 15 ps of hold cover the few ps
that flat timing of the top loses against a partition's own figures.

12 Verification Plan
====================

12.1 Model
----------

The bit-exact Python model (``model/dpd_model.py``) implements sections 2
and 3, the bus maps and the export. Its self-test checks every rounding and
saturation rule at its edges, the step rule's corner cases and that each bus
map is one-to-one on bits 0 to 255. A closed-loop run (``model/closed_loop.py``)
trains over four windows against a driver model with gain, IQ skew and
two-tap dispersion, and its residual error must fall in each window. The
generator ``model/gen_cases.py`` writes the stimulus and expected data of
both testbenches to ``tests/cases/``.

12.2 Partition Testbench
------------------------

The partition testbench is self-checking and reads generated cases. Its runs
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Check
   * - ``test=basic``
     - One window, errors and final taps against the model.
   * - ``test=delay0``, ``test=delay40``
     - First statistics pass at N0 = 31 and N0 = 40.
   * - ``test=saturate``
     - Taps at both limits, with x = -128 driving the tap add past them.
   * - ``test=bigstep``
     - Largest step, errors at both 12-bit limits, two windows in a row,
       then two passes of a further window in the next pass slot, whose
       beats before its start are not zero. Every tap must keep the value
       that the first windows left.
   * - ``test=random_start``
     - The ``delay40`` case from a random start state.
   * - ``test=rounding``
     - Taps on a grid of 2^16 LSB with a zero step, so that about half of
       the errors lie exactly on a rounding edge, each error worked out by
       the bench.
   * - ``test=reset_mid``
     - Reset in the middle of a pass, then a window from the same taps.
   * - ``test=tap_port``
     - Tap read latency, write-to-read order and clear timing.

12.3 Top Testbench
------------------

The top testbench is self-checking, is written from this specification and
the Bluebill-DPD Interface Specification by someone other than the RTL's
author, and reaches the design only through its ports. Every reset it applies
has exactly the minimum length of section 8.3. Its runs are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Check
   * - ``test=workload``
     - The closed-loop case ``window`` against the model, with the
       throughput figure and the activity for power, then requests during
       an export stalled at transfer 10.
   * - ``test=twowindow``
     - Two closed-loop windows in continuous mode against the model (POWER,
       STEP, MSE, taps, export).
   * - ``test=export_sat``
     - Taps at both limits through the export, and TAP_DATA writes of the
       rounding and saturation codes.
   * - ``test=busmap``
     - One-hot codes on every sample bit, checking lane, memory word and
       bit, and the taps through the export and the register port.
   * - ``test=export``
     - A distinct code in every export field, then a core reset at each of
       the 32 transfers with ``tex_ready`` held low or toggling, each
       followed by a whole export.
   * - ``test=refusals``
     - Every request in every phase, including a clear and an export
       stalled at transfer 10, with the refusal status and unchanged taps.
       A STOP inside a refused command of several bits, and bit 1 written
       to other registers, leave STOP_PENDING clear.
   * - ``test=axi``
     - Reset values, every access type, SLVERR cases, write-one-to-clear and
       ``irq``, address and data in either order, one access at a time,
       write first.
   * - ``test=capture``
     - Arming between and in the middle of snapshots, reference offsets 0
       and 255, reference late, missing or early, valid falling early.
   * - ``test=resets``
     - Each reset alone and both together in mid-traffic: adaptation,
       AXI4-Lite write and read, stalled export, capture, tap read in
       flight.
   * - ``test=sweep``
     - Each reset alone and both together asserted at every ``clk`` cycle of
       a register write, a register read, a tap read and a tap write, with
       an access in the first cycle after the reset.
   * - ``test=random``
     - Reset values from a random start state, each reset alone and both
       together, then an export and a capture.

The release 1.1 bench is this bench with ``eco/eco1/tb.patch`` applied. It
keeps the twelve runs, which is the most that sign-off takes, and adds the
STOP parts of the following table, each of which prints its checks, errors
and cycles. Every STOP is placed by the register port's latency against a
pin cycle (Bluebill-DPD Interface Specification, sections 4.1 and 6.1). The
last window of ``test=twowindow`` and ``test=busmap`` is stopped after its
snapshot has started, and the STOP of ``test=capture`` with no loopback
expects the cancel.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Parts added in release 1.1
   * - ``test=capture``
     - STOP while armed and waiting, in single and continuous mode. STOP one
       cycle before, in and after the snapshot's start. The same three
       cycles around a failed capture in continuous mode. STATUS read in
       every cycle around a window's end, an export's end and a failed
       capture's end with a stop pending.
   * - ``test=export``
     - STOP one cycle before, in and after the last cycle of an automatic
       export and of PHASE 4, and in the last cycle of PHASE 4 with
       AUTO_EXPORT, each checking WINDOWS, ``tex_valid`` and PHASE. STOP
       during a started capture, and STATUS read around a window's end.
   * - ``test=refusals``
     - START, EXPORT and CLEAR written straight after the response of a STOP
       that cancelled a capture.
   * - ``test=resets``
     - ``rst_n`` alone and ``axi_rst_n`` alone during a cancel, each followed
       by an access.

``make eco1-bench-record`` runs the patched bench on the released RTL as
well. Every part of changed behaviour fails there and every other part
passes on both, as ``runs/eco1-bench.rst`` records.

A second bench patch, ``eco/eco1/tb_cases.patch``, lets the bench take the
folder of its test cases as ``+cases=FOLDER``; without it the bench opens
``tests/cases/top`` from the folder the simulator runs in, as the released
bench does. The copy's design description adds the copy's own case folder to
every run, so that a case patched by an ECO reaches the bench.
``make eco1-cases-selftest`` runs ``test=workload`` with the copy's cases
(pass), with a copy in which one expected POWER word is one higher (fail)
and with an empty folder (fail).

The bench of release 1.6 adds the capture mend's parts of section 18.3 to
``test=capture``.

The workload run reads PASSES twice while a window adapts, at two ``clk``
cycle counts far apart, and prints the cycles divided by the difference in
passes, rounded. The sign-off goal holds this figure to 44 or fewer.

12.4 Own Checks
---------------

The project's own scripts cover the scan shift simulation through all 20
chains, a four-state reset simulation in which no control output is unknown
after reset, flat timing of the top with the four routed partitions, the Vt
mix and the excluded-cell report on every handed-off netlist, a floorplan
check of utilization, channel width, keep-outs, pin sides, macro
orientation, chains and routing layers, and the clock tree check of section
10.4. ``make signoff`` runs them after the sign-off command at each level
of the current release. The low-power derivative adds the memory clock
targets of section 17.3, the memory gate enables in the four-state run and
the access comparison of section 17.2. Release 1.6 adds the capture bench
check of section 18.3.

12.5 Mutants
------------

Sign-off draws its mutants at each level with the default seed, and the
draw with seed 1 (``--seed 1``) is judged as well. The figures of the
benches on the released RTL are given in the following table as caught of
drawn. The bars are 26 of 30 over all modules and 14 of 20 in control
logic.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Seed
     - All modules
     - Control logic
   * - ``dpd_lane``
     - default
     - 30 of 30
     - 14 of 20
   * - ``dpd_lane``
     - 1
     - 30 of 30
     - 17 of 20
   * - ``dpd_ident``
     - default
     - 26 of 30
     - 15 of 20
   * - ``dpd_ident``
     - 1
     - 28 of 30
     - 17 of 20

The mutants that the benches first missed and that a later test catches are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 8 20 32 30

   * - Level
     - Seed
     - Mutant
     - Change
     - Test
   * - ``dpd_lane``
     - default
     - 26, ``lane_ctrl.sv`` line 105
     - ``update_enable`` stuck at 1, so every pass writes its tap words
       back.
     - ``test=bigstep``. The first window is followed in the next pass slot
       by two passes of another window, whose beats from before its start
       are not zero, and every tap must keep the value that the first
       window left.
   * - ``dpd_lane``
     - 1
     - 22, ``booth_multiplier.sv`` line 63 (slice 3, filter multiplier)
     - Bit 1 of the single multiple of Booth digit 2 inverted, so every
       filter product of input YQ is off by 2^5 LSB.
     - ``test=rounding``. Taps on a grid of 2^16 LSB put about half of the
       statistics passes exactly on a rounding edge of the error, where
       such an offset moves the error by one.
   * - ``dpd_ident``
     - 1
     - 96, ``reg_file.sv`` line 272
     - The STOP decode matches every address, so a write of any register
       whose data bits 3 to 0 are 0010 acts as a STOP.
     - ``test=refusals``. During adaptation, a refused CMD write of STOP
       with EXPORT and writes of 0x2 to TAP_ADDR and 0x4002 to MU must
       leave STOP_PENDING at 0.

The mutants that no port can show while the stream and control rules of the
Bluebill-DPD Interface Specification, section 8.2, are kept are listed in
the following table, each with its reason. Which of them are drawn can
change from run to run, because a mutant is replaced only when its proof of
no effect ends in time. Mutants marked as set aside were replaced by the
sign-off rule for memory pins without a proof.

.. list-table::
   :header-rows: 1
   :widths: 10 8 20 30 32

   * - Level
     - Seed
     - Mutant
     - Change
     - Reason
   * - ``dpd_lane``
     - default
     - 100, ``lane_ctrl.sv`` line 122
     - ``update_enable`` follows ``statistics`` in every cycle, so the taps
       are also written in pass N0.
     - The scaled error used in pass N0 comes from pass N0 - 1, which has
       no error, so it is zero and every word is written back unchanged. A
       single-tap write that the engine write would block cannot come while
       a pass runs (rule 6).
   * - ``dpd_lane``
     - default
     - 104 and 106, ``tap_port.sv`` line 78
     - The pending tap index and data are loaded at every edge of the port
       clock, not only with a write request.
     - They are used only in the cycle after a request, when they hold
       that request's values in both versions. In other cycles they reach
       only the tap memory's address and data while its write enable is
       low.
   * - ``dpd_lane``
     - default
     - 107, ``lane_ctrl.sv`` line 112
     - The first statistics pass is taken from ``ctl_ref_delay`` in every
       cycle, not only at ``ctl_start``.
     - ``ctl_ref_delay`` is stable from ``ctl_start`` to the end of the
       window (rule 2), so every pass start sees the value taken at
       ``ctl_start``.
   * - ``dpd_lane``
     - default
     - 109, ``lane_ctrl.sv`` line 66
     - The phase resets to 32, so after a reset the control runs phases 33
       to 47 of a pass that never started.
     - These phases read no tap and no reference. Their tap writes need
       ``update_enable`` and their error needs ``statistics``, which the
       same reset clears. A new pass restarts the phase at 1.
   * - ``dpd_lane``
     - default
     - 110, ``tap_port.sv`` line 100
     - ``tap_rd_data`` is loaded from the tap memory in every cycle, not
       only before ``tap_rd_valid``.
     - Both versions load the same word for the ``tap_rd_valid`` cycle, and
       ``tap_rd_data`` is specified in that cycle only (section 8.3 of the
       Interface Specification).
   * - ``dpd_lane``
     - 1
     - 94, ``ref_store.sv`` line 44
     - ``read_pending`` loses its reset.
     - The reset opens the store's clock gate, and ``read_pending`` copies
       ``ref_read``, which the same reset clears, so it is 0 from the
       second reset edge. A reference loaded during the reset is replaced
       by the next pass's own read before the error stage uses it.
   * - ``dpd_lane``
     - 1
     - 96, ``error_unit.sv`` line 107
     - ``carry_save_valid`` loses its reset.
     - It copies ``error_stage_valid``, which the reset clears, so it is 0
       from the second reset edge, and the stages after it keep their own
       reset.
   * - ``dpd_lane``
     - 1
     - 103, ``ref_store.sv`` line 46
     - ``read_pending`` is set in every clocked cycle without a reference
       write, so the reference register reloads from the memory output.
     - The memory output changes only with an access. Reference writes
       come only while no pass runs (rule 6), and every pass reads its own
       word before its error stage, so the value used is the same.
   * - ``dpd_lane``
     - 1
     - 102, ``ref_store.sv`` line 36 (set aside)
     - The reference memory is enabled in every cycle.
     - The extra reads take the word that the pass reads anyway, and the
       reference register loads only after the pass's own read.
   * - ``dpd_ident``
     - default
     - 6, ``lane_ctrl.sv`` line 92 (``u_lane_yq``)
     - ``ref_read`` is asserted in every cycle except the one in which the
       pass reads the reference.
     - The reference register is reloaded from the same word until the
       error stage uses it, and the reference memory is written only during
       a capture, while no pass runs.
   * - ``dpd_ident``
     - default
     - 98, ``lane_ctrl.sv`` line 75 (``u_lane_xi``)
     - ``ref_read`` inverted.
     - As mutant 6. The extra reads during a reset are not kept.
   * - ``dpd_ident``
     - default
     - 10, ``sample_streamer.sv`` line 221
     - ``smp_valid`` of lane YI stuck at 1, which also holds the streamer's
       clock gate open.
     - A partition starts a pass only on ``smp_valid`` and ``smp_first``
       together, and ``smp_first`` is 1 only on a valid beat. The
       streamer's registers reload their idle values, and ``smp_data`` is
       used only in a pass.
   * - ``dpd_ident``
     - default
     - 109, ``dpd_lane.sv`` line 68 (``u_lane_xi``, set aside)
     - The registered ``smp_valid`` of the partition stuck at 1.
     - As mutant 10. The top sends ``smp_first`` only on a valid beat.
   * - ``dpd_ident``
     - default
     - 12, ``row_sum.sv`` line 78 (``u_lane_yq``)
     - ``row_sum_valid`` resets to 1, so the error stages run once after
       every reset.
     - The same reset clears ``statistics``, so no error is output and the
       scaled error stays zero.
   * - ``dpd_ident``
     - default
     - 27, ``tap_exporter.sv`` line 85
     - The export tap read request is 1 during a core reset and in the
       cycle after it.
     - The request is 1 only in cycles in which every partition's ``rst_n``
       is low, and a partition takes no tap request then.
   * - ``dpd_ident``
     - default
     - 96, ``capture_ctrl.sv`` line 237
     - ``ctl_step_shift`` loads the normalizer's shift in every cycle, not
       only when the step phase ends.
     - The normalizer changes its shift only with ``step_done``, so both
       versions hold the same value in every cycle.
   * - ``dpd_ident``
     - default
     - 101, ``lane_ctrl.sv`` line 72 (``u_lane_yi``)
     - The tap engine's clock gate stays closed in the first cycle of a pass
       that starts from idle, so the filter of group 0 misses beat 0.
     - Passes are 44 cycles apart and the phase runs to 47, so only pass 0
       of a window starts from idle. Pass 0 has no error output, because
       N0 is at least 31, and updates no tap.
   * - ``dpd_ident``
     - default
     - 110, ``ref_distributor.sv`` line 70
     - The reference word counter resets to 1.
     - A capture sets the counter to 0 before its first write, so the reset
       value reaches the partitions only while ``ref_wen`` is low.
   * - ``dpd_ident``
     - default
     - 112, ``clock_gate.sv`` line 15 (``u_lane_xq``, tap engine)
     - The tap engine's clock gate, in front of the beat delay line and the
       scaled error register, stays open.
     - In a window the gate is open from the first pass start to the end of
       the last pass in both versions. Outside it the delay line takes idle
       beats, which every pass replaces before its first filter product,
       and the scaled error register loads only with ``scaled_error_valid``,
       at the end of a pass, and is cleared by ``ctl_start``.
   * - ``dpd_ident``
     - 1
     - 4, ``lane_ctrl.sv`` line 75 (``u_lane_yq``)
     - ``accumulate`` stuck at 1, so the row accumulator adds in every
       cycle.
     - The first product cycle of every pass clears the accumulator's
       feedback, and the resolve takes the sum at the end of the last
       product cycle, before any extra addition.
   * - ``dpd_ident``
     - 1
     - 31, ``sample_streamer.sv`` line 222
     - ``smp_valid`` resets to 1.
     - ``smp_valid`` is 1 only during the core reset and its first cycle
       out, while every partition's registered ``rst_n`` is still low, and
       ``smp_first`` stays 0, as for mutant 10.
   * - ``dpd_ident``
     - 1
     - 93, ``capture_writer.sv`` line 43
     - ``cap_begin`` inverted in the capture writer's clock gate enable, so
       the gate is open in every cycle but those of ``cap_begin``.
     - ``cap_begin`` is 1 only in capture cycles, in which ``cap_arm`` keeps
       the gate open. The extra cycles reload the writer's idle state and
       change the loopback memories' write data and the writer's address
       while its write enable is low, and the memories take that address
       only with the enable.
   * - ``dpd_ident``
     - 1
     - 97, ``lane_ctrl.sv`` line 122 (``u_lane_xi``)
     - ``update_enable`` follows ``statistics`` in every cycle but a pass
       start, so the taps are also written in pass N0.
     - As partition mutant 100.
   * - ``dpd_ident``
     - 1
     - 106, ``capture_ctrl.sv`` line 176
     - A window that follows its adaptation in continuous mode without
       AUTO_EXPORT keeps the loopback-complete flag of the window before.
     - The reference snapshot starts no earlier than the loopback snapshot
       and is as long (Interface Specification, section 4, rule 3), so it
       never completes first, and a failed snapshot ends the capture no
       later, because a failure takes priority. The stale flag never
       decides when a capture ends.

13 Sign-off by Level
====================

Each level is signed off by its own configuration, as given in the following
table. The partition is signed off first, and the top accepts its abstracts.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Level
     - Command
     - Level limits
   * - ``dpd_lane``
     - ``signoff run signoff/dpd_lane.toml``
     - IR 0.5%, routing to M6, port budgets of the partition boundary.
   * - ``dpd_ident``
     - ``signoff run signoff/dpd_ident.toml``
     - IR 2.5%, signals to M7 and supply to M9, top port budgets,
       ``cycles_per_update`` at most 44.
   * - ``dpd_ident_eco1``
     - ``signoff run signoff/dpd_ident_eco1.toml``
     - The top's limits, unchanged, with the ECO's frozen table and size
       goals (section 13.2).

Both levels share the clocks, corners, uncertainty, Vt mix and cell list of
section 11. The checks cover the testbench on RTL and netlists, coverage and
mutants, equivalence, clock-domain crossings, setup and hold in both modes at
the slow and fast corners with extracted parasitics, port budgets and skew,
electrical rules, placement, routing, antennas, the power grid, static IR
drop, DRC and LVS. Every landing runs ``signoff run --only lock,design,bench``
with mutants, the early check of each level, and the flow through global
placement of the partition with an equivalence proof of its netlist. A full
build from a clean checkout runs every check at every level. The design is
signed off when that run gives SIGNOFF PASS at both levels and the own
checks of section 12.4 pass.

13.1 RTL Freeze
---------------

The RTL was frozen at commit ca79bf0, after both levels had reached GDS and a
whole sign-off run each. A later RTL change needs a reason from a report, a
review or a failing test. The outline that follows from the frozen RTL is the
die of section 10.2, 158.76 um by 317.52 um (50,409 um2), with partitions of
69.12 um square.

13.2 ECO1 (Release 1.1)
-----------------------

Release 1.1 is a functional ECO on release 1.0's routed top. The released
RTL, flow and constraints stay as they are, so ``make`` still rebuilds
release 1.0's databases. ``make eco1-source`` applies the patches of
``eco/eco1`` to a copy of the sources under ``build/eco1/src``, the copy is
synthesized with the released settings, and the stage
``flow/dpd_ident/eco1.tcl`` patches release 1.0's final database. It finds
the registers whose next state changed by evaluating every endpoint of both
synthesized netlists over the same random leaf values, copies their fan-in
cones from the new netlist, sweeps the gates that lose their last load,
places only the new cells with all others held, routes only the touched
nets, traces the scan chains against the start's, and then runs release
1.0's timing ECO with its margins (10 ps setup, 15 ps hold). From release
1.6 the 130 GBd top is laid out afresh (section 18.2), and this stage and
its targets run at commit 7068d33. The four
partitions are reused with their released views.

A register that only the patched netlist has is made as the scan twin of
its master and placed with the new cells. It takes the clock net and the
scan enable net of its nearest clock sibling (a register on the same
clock net of the patched netlist), and goes into that sibling's scan chain
next to it: after it, or before it where the sibling ends its chain. Each
clock gate group thus stays together in its chain, as the stitching of
section 9 orders it, and no chain changes its ends. The stage then checks
that every chain is the start's with the new registers in their places. A
register that only the released netlist has stops the stage, which does not
take registers out. ECO1 adds and removes no register, so this is run on a
test patch (``make eco-stitch-test``, ``runs/eco-new-registers.rst``).

The changed registers are ``u_capture_ctrl.state[0]`` and
``u_capture_ctrl.stop_pending``. Every new transition leads to IDLE (code 0)
from CAPTURE (code 1) or from a later phase's end, which changes only bit 0
of the state. The size goals of the ECO's configuration follow from the
cones, as given in the following table. Fill is not counted in these
figures.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - <= 101
     - The patched cone has 66 cells over 33 leaves, all register outputs.
       Every new cell is a cone cell, and the timing ECO may add at most one
       buffer on each net at the cone's edge (33 leaves and 2 endpoints).
   * - ``cells_removed``
     - <= 47
     - Only cells of the released cone (47 cells over 28 leaves) can be
       left without a load.
   * - ``nets_rerouted``
     - <= 310
     - The new cone's nets and leaves (66 + 33), the released cone's nets
       and leaves (47 + 28), both nets of each allowed buffer (2 x 35), and
       at most one neighbour that the router moves for each new cell (66).

The ``[frozen]`` table starts from release 1.0's final DEF and keeps ports,
pins, pin order, outline, placement and clock tree. Its exceptions are the
nine removed gates of the released next-state logic, named with their
reason. ``runs/eco1-layout.rst`` records the figures of the ECO.

14 Speed Grade 140 GBd (Release 1.2)
====================================

Release 1.2 is the block of release 1.1 for a 140 GBd carrier. With 128
samples per cycle the core clock becomes 140/128 = 1.09375 GHz, a period of
914.2 ps (rounded down), and ``axi_clk`` stays ``clk`` divided by two with
rising edges aligned. The grade is a new implementation of release 1.1's
function, not an ECO. The partition is built from the released RTL and the
top from the copy with the ECO1 patches that ``make eco1-source`` writes,
each with its own synthesis, floorplan, clock tree and route. No RTL or
testbench file changes. The throughput in cycles is that of section 5.3, so
a window's adaptation takes 90,112 cycles, or 82.4 us at the grade.

14.1 Levels, Clocks and Modes
-----------------------------

The grade adds the two levels of the following table. Their ports,
instances, resets and scan chains are those of the released levels.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Level
     - Module
     - Source
   * - ``dpd_lane_140gbd``
     - ``dpd_lane``
     - Released RTL.
   * - ``dpd_ident_140gbd``
     - ``dpd_ident``
     - RTL of release 1.1 (ECO1 applied), over four instances of
       ``dpd_lane_140gbd``.

Release 1.3 builds the same two levels with the spare cells of section 15,
whose flops lengthen the scan chains.

The modes and their clocks are given in the following table. The two
clocks are timed together as in section 7.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 25 30

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``axi_clk``
   * - ``func``
     - 0
     - 0
     - 914.2 ps
     - 1,828.4 ps
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns

14.2 Build
----------

The grade is a parameter of the constraints and the flow, and the released
grade's numbers and settings keep their values, so releases 1.0 and 1.1
rebuild from the same files to the same final DEF and GDS.
``constraints/grades.tcl`` holds the one table of each grade's clock periods
and partition boundary budgets. Every SDC of both levels sources it and
takes the grade from the environment variable ``GRADE``. An unset or empty
``GRADE`` selects the released 130 GBd grade.

The layout settings that depend on the grade are placed in each block's
``config.mk`` under ``GRADE`` = ``140gbd``. Both levels take release 1.1's
die size (``DIE_SIZE``) instead of deriving it from utilization, and the top
takes the memory power of section 14.6. Each grade level is built in its own
folder (``build/dpd_lane_140gbd``, ``build/dpd_ident_140gbd``), and the top
reads the abstract of its own grade's partition.

``scripts/grade_design.py`` writes the grade's design descriptions
(``make grade-140gbd-source``) from those of the partition and of the ECO1
top, with the grade's periods and ``+period_ns=0.9142`` on every bench run.
The benches count every delay and reset length in cycles or in fractions
of the period, so they run unchanged at the new clock. Each level is signed off by its own
configuration, ``signoff/dpd_lane_140gbd.toml`` and
``signoff/dpd_ident_140gbd.toml``. Their limits are the released ones
except for the periods, the memory power and the die area goals, which hold
each level to release 1.1's outline from below and above.

14.3 Port and Boundary Budgets
------------------------------

The budgets are derived as in section 11, at SS with 5% OCV and 30 ps setup
uncertainty, and count from the mean clock arrival at the port registers.
They are given in the following table beside those of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 34 20 16 30

   * - Path
     - Outside
     - 130 GBd inside
     - 140 GBd inside
   * - Wide port (``lpb_``, ``ref_``, ``tex_``), registered at the pin
     - 390 ps
     - 564.6 ps
     - 914.2 - 390 - 30 = 494.2 ps
   * - AXI4-Lite (``s_axi_``, ``irq``), one ``axi_clk`` period
     - 1,080 ps
     - 859.2 ps
     - 1,828.4 - 1,080 - 30 = 718.4 ps
   * - Partition input, registered at the pin
     - 600 ps after the edge
     - 354.6 ps
     - 914.2 - 30 - 600 = 284.2 ps
   * - Partition output, from a flop
     - 650 ps (130 GBd) or 580 ps (140 GBd) before the next edge
     - 304.6 ps
     - 914.2 - 30 - 580 = 304.2 ps
   * - Reset ports to the synchronizers (``rst_n``, ``axi_rst_n``)
     - 0 ps
     - 984.6 ps
     - 914.2 ps (one ``clk`` period)

The top's share of a partition input stays at 600 ps, because it covers the
flop beside the partition and the wire across the channel, which do not
shorten with the clock. The partition's inputs are registered at the pin and
need little of their 284.2 ps. For the outputs the whole 70.4 ps comes out
of the top's share, which falls from 650 ps to 580 ps. The partition then
keeps 304.2 ps inside against 304.6 ps in release 1.1, and its output flops
still drive the pins within 300 ps. The top keeps 914.2 - 300 - 30 =
584.2 ps from the partition pin to its capture flop, well above 300 ps.

The reset ports are bounded by one ``clk`` period because their assertion is
asynchronous. The minimum length of each reset stays 8 ``axi_clk`` periods
(16 ``clk`` cycles) by section 8.3, which is 14.63 ns at the grade against
15.75 ns in release 1.1. A reset of at least 15.75 ns therefore serves both
grades.

14.4 Tap Memory Access
----------------------

The read lead of 2 cycles and the write lag of 1 cycle (section 4.3) are in
cycles and do not change, and the error-to-tap loop of section 4.4 stays at
12 cycles. Each access keeps one whole stage of 914.2 ps. The 32x46 view
gives 218 ps from clock to output and 50 ps of setup, at typical only. Both
are taken 10% slower here, as the constraints take the memory delays. The
stages are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Access
     - Memory
     - Left in the stage
   * - Read, from the memory clock to the tap word register (cycle U + 1)
     - 239.8 ps
     - 914.2 - 30 - 239.8 = 644.4 ps for wire and register setup
   * - Write-back, from a register to the memory pins (cycle U + 3)
     - 55 ps
     - 914.2 - 30 - 55 = 829.2 ps for the register and wire

These figures rest on the typical-only view and are estimates.

14.5 Floorplan, Area and Vt
---------------------------

The grade drops into the chip in place of release 1.1. The top's outline
(158.76 um by 317.52 um), its pin positions and layers, the partitions'
outline (69.12 um square with a 66.96 um core) and their places in the top,
the bump model and the IR sources are all release 1.1's. Inside the
outlines the macro placement, the pin order within an edge group of the
partition, placement, clock tree, Vt and sizing may change.

Because the outline is fixed, utilization at the floorplan must stay at 53%
within the band of the floorplan check, and the synthesized cell area is
held near release 1.1's. At 53% the partition's core of 4,483.6 um2 holds
2,376.3 um2, of which the macros take 906.5 um2, which leaves 1,469.8 um2
for standard and tap cells. Every 1% of added cell area raises utilization
by about 0.33 points. Timing is therefore won by the following means, in
this order:

1. Vt swaps to SLVT on the critical cones, which keep the footprint, at no
   more than 28% of each level's cells (release 1.1 routed at 0.84% in the
   partition and 3.32% at the top).
2. Upsizing, paid for by area recovery on paths with time to spare.
3. Placement of each critical cone's registers and logic together, such as
   the normalizer beside its squarers and the loopback memories.
4. Clock skew, only where a proof of hold at FF backs it.

The grade met this expectation. Synthesis at 914.2 ps gives 9,803 cells
and 2,198.0 um2 against release 1.1's 9,791 cells and 2,195.8 um2, and the
floorplan's utilization is the released 53.5% of the 66.96 um core. No Vt
swap, sizing or placement change was needed beyond the flow's repair. The
sign-off figures of both levels (run c7) are given in the following table.
They rest on the typical-only memory views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dpd_lane_140gbd``
     - ``dpd_ident_140gbd``
   * - Setup slack at SS, ``func``
     - +19.5 ps
     - +43.3 ps
   * - Hold slack at FF
     - +15.8 ps
     - +18.1 ps
   * - Routed cells
     - 11,556
     - 26,030
   * - Cell area
     - 1,625.0 um2
     - 3,954.9 um2
   * - SLVT share, routed
     - 1.77%
     - 4.58%

14.6 Power and IR Drop
----------------------

Memory power rises with the access rate. For IR analysis each macro draws
140/130 of the figure of section 6, rounded up, as given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Macro
     - 130 GBd
     - 140 GBd
   * - ``fakeram_256x64``
     - 6 mW
     - 6.5 mW
   * - ``fakeregfile_32x46``
     - 3 mW
     - 3.25 mW

Scaled with the clock, the static drops of release 1.1 (run c2) give the
expectations of the following table against each level's share of the 3%
limit. The top's grid therefore keeps its straps, and SLVT is spent only
where a path needs it, because it adds leakage. The grade's own sign-off
measures the drop.

.. list-table::
   :header-rows: 1
   :widths: 25 20 25 30

   * - Level
     - Share
     - Release 1.1 (run c2)
     - 140 GBd, expected
   * - ``dpd_lane_140gbd``
     - 0.5%
     - 0.27%
     - About 0.29%
   * - ``dpd_ident_140gbd``
     - 2.5%
     - 2.15%
     - About 2.32%

14.7 Timing Closure
-------------------

A path captured on ``clk``, or crossing between the clocks, loses 70.4 ps at
the grade. A path from ``axi_clk`` to ``axi_clk`` and every AXI4-Lite port
path lose 140.8 ps, because the whole ``axi_clk`` period shrinks. Before any
fix the gap list is built from release 1.1's routed partition and top by
capture clock, with the thresholds of the following table, and gives each
listed path its cause and fix.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Paths
     - Loss
     - Listed below, at 130 GBd
   * - Captured on ``clk`` at the top, crossings, every partition path
     - 70.4 ps
     - +70.4 ps
   * - ``axi_clk`` to ``axi_clk``, ``s_axi_`` and ``irq`` ports
     - 140.8 ps
     - +140.8 ps

The means of section 14.5 are the only ones, and the RTL is not changed for
the grade. A path that three well-founded implementation attempts leave
short stays pending with its best figure. Hold targets, corners, the cell
list, the Vt rule, layers, channel width and the clock tree targets of
section 10.4 are those of the released grade.

The gap list of release 1.1 (run g0) holds 65 partition endpoints, in six
causes led by the tap update of the error-to-tap loop (-32.6 ps at the
grade), and 4 top endpoints of the normalizer's total sum (-51.0 ps). No
``axi_clk``, crossing or AXI4-Lite path is in it. The grade's own synthesis
and repair at 914.2 ps closed every listed cause at both levels, so none
stays pending.

The grade's partition has a clock tree about 25 ps shorter than the
released one, and the tree builder, which balances each partition pin by
its view's insertion, left three partitions' registers up to 47 ps ahead of
the top's at SS, outside the 30 ps window of section 10.4. The grade's top
therefore trims each early partition after the tree
(``PARTITION_CLOCK_TRIM``): buffers in front of its clock pin bring the mean
arrival at its registers to within half a buffer, about 13 ps, of the top's.

15 Spare Cells (Release 1.3)
============================

Release 1.3 is the 140 GBd grade of section 14 with groups of spare cells in
the base layers of both levels, so that a later change of function or timing
can be made on metal and via layers alone. Everything else is release 1.2's:
the RTL, testbenches, limits, levels (``dpd_lane_140gbd`` and
``dpd_ident_140gbd``), outlines, pins, layers, macro places and partition
places. No spare is in the RTL. The layout flow inserts the groups after the
floorplan and before global placement (``flow/common/spares.tcl``, with the
settings under "Spare cells" in each block's ``config.mk``), and a spare has
no function until a change connects it.

Release 1.2 stays buildable. With ``SPARES=off`` both grade levels are built
from the grade's synthesized netlists in folders of their own
(``build/dpd_lane_140gbd_release_1.2`` and
``build/dpd_ident_140gbd_release_1.2``), so that no database of one release
is reused for the other. ``make release-layouts-check`` holds their final DEF
and GDS to the checksums of the layouts that release 1.2 signed off with, and
release 1.2 is not signed off again.

15.1 Group
----------

A group is 16 cells abutted in one row, in the order of the following table
from west to east. The masters are the LVT cells (suffix ``_ASAP7_75t_L``).

.. list-table::
   :header-rows: 1
   :widths: 20 14 12 54

   * - Cells
     - Master
     - Width (um)
     - Use in a change
   * - ``inv0``, ``inv1``
     - INVx2
     - 0.216 each
     - Inversion. Two in series make a small delay.
   * - ``buf0``
     - BUFx4
     - 0.378
     - Drive for a long or heavily loaded net, and delay for a hold fix.
   * - ``nand0``, ``nand1``
     - NAND2x1
     - 0.324 each
     - Inverting two-input logic, from which with the NORs and inverters
       any small function can be built.
   * - ``nor0``, ``nor1``
     - NOR2x1
     - 0.324 each
     - As the NANDs.
   * - ``tielo0``
     - TIELOx1
     - 0.162
     - Holds the group's low inputs, and gives a change a constant 0.
   * - ``tiehi0``
     - TIEHIx1
     - 0.162
     - Holds the group's high inputs, and gives a change a constant 1.
   * - ``and0``
     - AND2x2
     - 0.324
     - An enable or a synchronous reset term without an inverter.
   * - ``or0``
     - OR2x2
     - 0.324
     - A merge or set term without an inverter.
   * - ``xor0``
     - XOR2x1
     - 0.648
     - Controlled inversion, or one bit of a compare.
   * - ``ao0``
     - AO22x1
     - 0.486
     - Two-way multiplexer, with an inverter for the select.
   * - ``oa0``
     - OA22x2
     - 0.540
     - Two OR terms into an AND in one gate, such as an enable from either
       of two requests, qualified.
   * - ``sdf0``, ``sdf1``
     - SDFHx1
     - 1.350 each
     - A new register or pipeline stage, scannable in its chain.

The group is 7.452 um long, 138 sites of 0.054 um, and takes 2.012 um2 at the
row height of 0.27 um. The tie cells stand in the middle, so that no tie wire
is longer than half the group. Each gate is the smallest size of its function
that the cell list of section 11 keeps, except the inverters (x2) and the
buffer (x4), which are larger so that they can drive a repaired net. AO22 and
OA22 have two groups of two inputs, which the list allows.

Every spare is LVT and on the cell list, and the stage stops if the list bars
one. LVT is the flavour that synthesis maps first, so a spare works at the
speed of the cell that it stands in for, and a metal-only change cannot
alter a Vt implant afterwards. No spare is SLVT, so the spares can only lower
a level's SLVT share.

15.2 Grid and Count
-------------------

The groups of a level are placed on a grid over its free core. The region is
the core, and at the top only the part west of the partitions and their
halo. The columns and the rows each number ceil(extent / 20 um) in their
direction, so the pitch is the extent divided evenly and is at most 20 um.
Each site centre takes the nearest stretch of row, within half the smaller
pitch, that holds a whole group clear of the following keep-outs:

- every macro and its halo of 2.16 um
- every placement blockage, which covers the top's soft blockages in the
  channels and the partition's half-density bands at the memories' pin edges
- tap and end-cap cells
- a band of 5.4 um (20 rows) along every die edge that carries pins, where
  the pin registers belong

A site with no such stretch is dropped. The grids of the two levels, derived
from their floorplans, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - ``dpd_lane_140gbd``
     - ``dpd_ident_140gbd``
   * - Region (um)
     - The core, 1.08 to 68.04 in x and y
     - 2.16 to 85.32 in x, 2.16 to 315.36 in y
   * - Extent (um)
     - 66.96 x 66.96
     - 83.16 x 313.20
   * - Columns x rows
     - 4 x 4 (66.96 / 20 = 3.35)
     - 5 x 16 (83.16 / 20 = 4.16, 313.20 / 20 = 15.66)
   * - Pitch (um)
     - 16.74 x 16.74
     - 16.63 x 19.57
   * - Groups placed
     - 12
     - 72
   * - Sites dropped
     - 4, two over the tap memories and two over the reference memory
     - 8, all over the four loopback memories in column 2
   * - Spare cells
     - 192
     - 1,152
   * - Spare flops
     - 24 on ``clk``
     - 142 on ``clk``, 2 on ``axi_clk``
   * - Spare area
     - 24.14 um2
     - 144.87 um2
   * - Core area
     - 4,483.6 um2
     - 48,370.6 um2
   * - Utilization added
     - 0.54 points
     - 0.30 points

The die holds 4 x 12 + 72 = 120 groups, 1,920 spare cells and 241.4 um2 of
spares. The partition's utilization at the floorplan rises from release 1.2's
53.5% to about 54.0%, inside the band of the floorplan check (51.5% to 60%).

Groups are numbered from 0 in the order of their sites, row by row from the
south and from west to east within a row. At the top, group 67 is at site
(0, 15) with its lower-left corner at (7.56, 305.37) um, at the north end of
the strip beside the register port's logic.

The floorplan check holds every placed gate to within 25 um of a group centre.
On a whole grid a point lies at most half a pitch diagonal from a site centre
(11.8 um in the partition, 12.8 um at the top), and a group may stand half the
smaller pitch (8.4 um and 8.3 um) from its site. The grid alone therefore
bounds the distance only at 20.2 um and 21.1 um, and at more beside a dropped
site. The top's channels between the partitions lie outside its grid, and the
repair places buffers there. The figure of 25 um covers both cases and was
set after the first top layout with spares (run v1), which gave 21.8 um for a
repair inverter 11.6 um into the channel between ``u_lane_xq`` and
``u_lane_xi`` and 13.1 um at worst inside the strip. The partition gave
14.4 um. Gates deeper in a channel are held by the measured figure only.

15.3 Connections
----------------

Every spare gate input and the D input of each spare flop are tied to their
own group's tie cells by short wires that a change can cut, as given in the
following table. No spare gate output has a load. A NAND2, AND2 or XOR2 with
one input cut from its high tie, or a NOR2 or OR2 with one input cut from its
low tie, works as an inverter or buffer of the signal on that input, so a
change can use half a gate and leave the other input tied.

.. list-table::
   :header-rows: 1
   :widths: 26 14 46 14

   * - Net
     - Driver
     - Inputs
     - Pins
   * - ``spare_g<N>_low``
     - ``tielo0``
     - INVx2, BUFx4, NOR2x1, OR2x2 and AO22x1 inputs, D of both flops
     - 15
   * - ``spare_g<N>_high``
     - ``tiehi0``
     - NAND2x1, AND2x2, XOR2x1 and OA22x2 inputs
     - 12

The spare flops are scan flops like every other register of the level, and
are connected as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Pin
     - Connection
   * - CLK
     - The net of the level's clock port, ``clk``, or ``axi_clk`` in the
       top's group 67, connected before the clock tree is built, so that the
       tree balances the spare flops with the other registers of their clock.
   * - D
     - ``spare_g<N>_low``.
   * - SE
     - ``scan_en``.
   * - SI
     - QN of the flop before it in its chain, or ``scan_in``.
   * - QN
     - SI of the next flop in its chain, or ``scan_out``, and nothing else.

SE is not tied, because a flop with SE tied low would load its constant D in
shift as well. The next flop of its chain would then see a constant, and
nothing shifted in ahead of the spare would reach ``scan_out``.

The spare flops of a group share its clock. The top's groups take ``axi_clk``
in proportion to that clock's registers, with at least one group. The top
has 5,884 registers on ``clk`` and 105 on ``axi_clk``, so 72 x 105 / 5,989 =
1.3 rounds to one group, the northernmost. Every other group is on ``clk``.
The stitcher of global placement links the spare flops by location into a
chain of their own clock, so that no chain mixes clocks. It keeps the flops
behind one clock gate together and the spares are on the ungated clock, so
they fall into one chain of their clock: chain 3 in the partition, chain 1
of ``clk`` and chain 3 of ``axi_clk`` at the top. The chains are then cut to
equal lengths. Each of the partition's four chains grows from 402 to 408
flops, and the top's chains 0 to 3 hold 2,004, 2,005, 2,005 and 103.

15.4 Protection, Names and Sign-off
-----------------------------------

The spares are placed FIRM before global placement, and they and their tie
nets are marked dont_touch. Placement, repair, buffer removal, resizing and
filler placement therefore leave them where and as they are, and no repair
uses them. The scan stitcher lifts the mark of a spare flop only while it
connects SI and QN. Configurations and scripts find the spares by their
names, which are given in the following table, with N the group and k the
number of the cell of its type within the group.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Object
     - Name
     - Example
   * - Spare cell
     - ``spare_g<N>_<cell><k>``
     - ``spare_g7_nand1``
   * - Low tie net
     - ``spare_g<N>_low``
     - ``spare_g7_low``
   * - High tie net
     - ``spare_g<N>_high``
     - ``spare_g7_high``

The floorplan check (section 12.4) reads the record of the inserted spares and
fails a placed or routed level unless the following hold:

- every group is complete, all LVT, fixed at its recorded place and
  orientation, and abutted in one row
- every spare input is tied to its own group's tie cells, and the tie nets
  reach no other pin
- no spare gate output has a load
- every spare flop takes its recorded clock from the clock port through
  buffers only, takes SE from ``scan_en``, drives only the next scan input
  from QN, and lies in a chain of its own clock
- every placed gate lies within 25 um of a group centre

Sign-off treats the spares as ordinary cells. They count in cell area,
utilization, the Vt share, power and IR drop, the excluded-cell check, DRC and
LVS. Equivalence and the structure checks see them as logic that nothing
observes, and an entry that a sign-off configuration needs for them names the
``spare_g`` prefix with its reason, never a design signal. Timing sees no new
path other than the spare flops' clock pins and scan links. The tied data
pins stay constant, and no exception is written for them.

15.5 Metal-Only Changes
-----------------------

A change made on release 1.3 (ECO2 and later) alters only the level's own
wiring and vias on the layers of the metal-only set below. Within that rule a
change can do the following:

- Connect spares of any group, with the cell types and sizes of section 15.1
  only, after cutting the tie wires of the inputs that it uses.
- Reconnect the pins of base cells, for example to swap inputs or to take a
  gate out of a path. A base cell taken out of use keeps every input on a
  driven net or a tie, so that no input floats.
- Add a register, but only from a spare flop, which keeps its clock, SE and
  place in its chain. Every register of the block resets synchronously
  (section 8), so a new register that needs a reset takes it through a spare
  gate in front of D.
- Fix hold, with spare buffers and longer wire only.

A change cannot alter the Vt or the size of a base cell, because both are
drawn in the base layers. It cannot add, move or remove a cell, a filler or a
tap cell, and it cannot make a register or a scan chain from anything but
the spare flops.

The layers come from the kit's layer map (the KLayout layer properties of the
ASAP7 platform, which match the PDK's own layer map). The map names datatype
0 drawing, 2 label, 3 net, 4 blockage and 251 pin, and each rule below covers
a layer at every datatype that it has. The base layers, which a metal-only
change must leave as release 1.3 draws them, are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 16 10 30 44

   * - Layer
     - GDS
     - Datatypes in the map
     - Drawn here by
   * - well
     - 1
     - 0, 251
     - Cells, fillers and taps
   * - fin
     - 2
     - 0
     - Cells, fillers and taps
   * - P_SUB
     - 3
     - 251
     - Cells and fillers
   * - Gate
     - 7
     - 0, 2, 3, 251
     - Cells, fillers and taps
   * - Dummy
     - 8
     - 0
     - No cell of this design
   * - GCut
     - 10
     - 0
     - Cells, fillers and taps
   * - Active
     - 11
     - 0
     - Cells and taps
   * - Nselect
     - 12
     - 0
     - Cells, fillers and taps
   * - Pselect
     - 13
     - 0
     - Cells, fillers and taps
   * - LIG
     - 16
     - 0, 2, 3, 4, 251
     - Cells, fillers and taps
   * - LISD
     - 17
     - 0, 2, 3, 4, 251
     - Cells and taps
   * - V0
     - 18
     - 0, 4, 251
     - Cells, taps and the larger filler
   * - M1
     - 19
     - 0, 2, 3, 4, 251
     - Cells, fillers and taps, and the level's supply rails and V1 landing
       pads
   * - SDT
     - 88
     - 0, 4
     - Cells and taps
   * - SLVT
     - 97
     - 0
     - SLVT cells
   * - LVT
     - 98
     - 0
     - LVT cells, the spares among them. RVT cells draw no Vt layer.
   * - SRAMDRC
     - 99
     - 0
     - No cell of this design
   * - SRAMVT
     - 110
     - 0
     - No cell of this design
   * - BOUNDARY
     - 100
     - 0
     - Cell outlines
   * - TEXT
     - 101
     - 0
     - Nothing
   * - Die Area
     - 235
     - 0, 5
     - The level's outline

The base is therefore every front-end layer, the local interconnect (LIG,
LISD), the cells' contact V0, and all of M1. It includes every shape of the
kit's cells, the memories, the filler and tap cells, whatever the layer. Fill
consists of filler cells only, and the flow draws no metal fill.

M1 and V0 stay whole in ASAP7 because they are the cells' own layers. V0
joins LIG and LISD to M1, and M1 holds the cells' pins, internal wiring and
supply rails. Routing starts at M2, so the router draws no M1 wire. The only
M1 shapes of the level's own wiring are the supply rails over the rows and
the 0.018 by 0.022 um pads of V1 vias, which lie inside the cells' M1 pins,
themselves 0.018 um wide. A new V1 via must land in the same way, with its
pad wholly inside an M1 pin shape, so that the M1 mask is unchanged.

The metal-only set, which a change may alter in the level's own wiring, is
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 10 30 44

   * - Layer
     - GDS
     - Datatypes in the map
     - Used here for
   * - V1
     - 21
     - 0, 4, 251
     - Vias from M1 to M2. Also drawn inside some cells.
   * - M2
     - 20
     - 0, 2, 3, 4, 251
     - Signal wiring and supply rails. Also drawn inside some cells.
   * - V2
     - 25
     - 0, 4, 251
     - Both levels
   * - M3
     - 30
     - 0, 2, 3, 4, 251
     - Signal wiring at both levels
   * - V3
     - 35
     - 0, 4, 251
     - Both levels
   * - M4
     - 40
     - 0, 2, 3, 4, 251
     - Signal wiring, the partition's pins and the top's west pins
   * - V4
     - 45
     - 0, 4, 251
     - Both levels
   * - M5
     - 50
     - 0, 2, 3, 4, 251
     - Signal wiring and grid, the top's north pins
   * - V5
     - 55
     - 0, 4, 251
     - Both levels
   * - M6
     - 60
     - 0, 2, 3, 4, 251
     - Signal wiring and grid, the partition's pins and supply pins
   * - V6
     - 65
     - 0, 4, 251
     - The top
   * - M7
     - 70
     - 0, 2, 3, 4, 251
     - The top's signal wiring and grid
   * - V7
     - 75
     - 0, 4, 251
     - The top
   * - M8
     - 80
     - 0, 2, 3, 4, 251
     - The top's grid
   * - V8
     - 85
     - 0, 4, 251
     - The top
   * - M9
     - 90
     - 0, 2, 3, 4, 251
     - The top's grid and supply pins
   * - V9
     - 95
     - 0, 4, 251
     - Nothing in the block

V1 and M2 belong to the metal-only set, but 38 cells of each Vt flavour in
the kit draw their own V1 and M2 shapes: the flops, latches and clock gates,
the full adder, NAND3x2, NOR3x2, XOR2x1 and XNOR2x1. In the spare group the
D, SE and SI pins of SDFHx1 and the A and B pins of XOR2x1 are M2 shapes.
These shapes belong to the cells and stay. A change may wire to such a pin
but alters only the level's own wiring on these layers.

A change therefore keeps the merged shapes of every base layer equal to
release 1.3's final GDS, and keeps every cell structure of that GDS as it is.
Its sign-off configuration starts its ``[frozen]`` table from release 1.3's
final DEF and keeps ``base_layers`` (the same cells in the same places, fill
included).

16 Metal-Only ECO2 (Release 1.4)
================================

Release 1.4 gives a cancelled capture an interrupt event of its own:
IRQ_STATUS bit 4 CANCELLED and IRQ_ENABLE bit 4 (Bluebill-DPD Interface
Specification, sections 4.1 and 7). It is ECO2, made on release 1.3's routed
140 GBd top on metal and via layers alone, from the spare cells of section
15. The four ``dpd_lane_140gbd`` partitions of release 1.3, the 130 GBd
releases, every other register, the ports, pins, outline and limits are
unchanged. The level is ``dpd_ident_140gbd_eco2`` (module ``dpd_ident``), and
its start is the final database of ``dpd_ident_140gbd``, whose DEF and GDS
are held to run c9's checksums before the stage reads it.

As with ECO1, the frozen design's RTL and scripts stay as they are. The RTL
and testbench changes are patches in ``eco/eco2`` that ``make eco2-source``
applies to a copy of the ECO1 source, and the layout change is the stage
``flow/dpd_ident/eco2.tcl`` with the connection list
``flow/dpd_ident/eco2_connections.txt``. The stage and the targets of this
section are outside the build from release 1.6 and run at commit 7068d33.

16.1 New Logic
--------------

The patch writes the two new bits as the spares build them: on the
free-running ``clk``, with a synchronous core reset and an explicit hold,
because a spare flop sits on the ungated clock and has no reset pin. The
cancel event is a new one-cycle signal of ``capture_ctrl``, high in the cycle
in which the sequencer takes the cancel branch of ECO1. The logic is given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Signal
     - Function (registers at the start of the cycle)
   * - ``capture_cancel``
     - ``cap_arm & ~capture_failed & ~capture_complete & stop_cancel``,
       where ``stop_cancel = cmd_stop & lpb_waiting`` is ECO1's term
   * - ``status_write``
     - ``act & req_write & (word == IRQ_STATUS)``
   * - ``enable_write``
     - ``act & req_write & (word == IRQ_ENABLE)``
   * - ``cancelled`` (next)
     - 0 in core reset, else
       ``capture_cancel | (cancelled & ~(status_write & req_wdata[4]))``
   * - ``cancel_enable`` (next)
     - 0 in core reset, else ``req_wdata[4]`` when ``enable_write``, else
       held
   * - ``irq_level``
     - ``|(irq_status & irq_enable) | (cancelled & cancel_enable)``
   * - ``read_value[4]``
     - ``cancelled`` for IRQ_STATUS, ``cancel_enable`` for IRQ_ENABLE

A set wins over a clear, as for bits 0 to 3. The two cannot meet, because
the set comes two cycles after the STOP write is acted on and the port takes
no further write until that write's response has been taken, so the
assertion ``a_cancel_clear_apart`` in ``reg_file`` checks that they never
meet and ``a_cancel_wins`` holds the priority. ``ack_rdata`` loads
``read_value`` as before, so a register reset or a held answer loads exactly
what it did in release 1.3.

16.2 Spare Choice
-----------------

Flops are chosen by clock first. Both new bits are ``clk`` registers, so
only ``clk`` spare flops qualify, and group 67, whose two flops are the top's
only ``axi_clk`` spares, gives gates only. The stage stops if a used flop's
clock in the insertion record is not its register's. The groups are then
chosen by distance from the placed cells that the logic connects, which sit
in two clusters: the sequencer's state decode near (64, 186 to 197) um and
the register decode near (68 to 78, 197 to 211) um. The chosen groups are
given in the following table. No new wire is longer than about 40 um, two
grid pitches.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Group
     - Place (um)
     - Use
   * - 44
     - 73.3, 188.2
     - Cancel event, beside the sequencer's decode
   * - 48
     - 73.3, 207.6
     - Both flops, the CANCELLED and enable logic, and the irq term, beside
       the register decode and between the irq level's gates at (73.0,
       201.7) and the ``irq`` flop's reset gate at (71.7, 215.5)
   * - 47
     - 56.6, 207.6
     - Read answer bit 4, 9 um from ``ack_rdata[4]``

Unused cells of a used group stay tied. 16 spares are used, 14 gates and
2 flops, and 1,136 spares of the top remain for later changes. A first
version of the list built the irq term after the old reset gate, in group 53,
and moved the ``irq`` flop's D. Its OR took the flop's reset ``rst_axi``
again, whose net runs 70 um to the reset synchronizer, so that net and the
old D net were routed again (39 nets). The term now enters ahead of the
reset gate, which keeps that net's wiring (37 nets, three groups).

16.3 Connection List
--------------------

SDFHx1 has only QN, and every flop of the block holds its register's value
and drives its complement on QN, so the new logic takes ``~cancelled`` and
``~cancel_enable`` from the spare flops and absorbs the inversions in NOR,
AO22 and OA22 gates. The existing nets that the list names are found in the
start database by their function. ``make eco2-nets-check`` proves each one
on release 1.3's final netlist against the function that its line states,
over every value of its support (``scripts/net_function.py``), and its
self-test fails on a changed function. The existing nets are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Net
     - Function
   * - ``_10262_``
     - ``capture_failed`` (``lpb_error | ref_error``)
   * - ``_09555_``
     - ``capture_complete``
   * - ``_09525_``
     - ``~stop_cancel``
   * - ``_09013_``
     - ``~cap_arm`` (PHASE is not 1)
   * - ``_09373_``
     - ``status_write``
   * - ``net493``, ``_09240_``
     - ``req_wdata[4]``, ``~req_wdata[4]``
   * - ``net4224``
     - ``~rst_core``
   * - ``_09517_``
     - ``~(enable_write & ~rst_core)``
   * - ``_09518_``
     - ``enable_write | rst_core``
   * - ``_08049_``, ``_08058_``
     - word is not IRQ_STATUS, word is not IRQ_ENABLE
   * - ``_08542_``
     - ``~(load & ~rst_core)``, where load is the condition under which
       ``ack_rdata`` takes ``read_value``
   * - ``_17396_``
     - ``~(irq_status[0] & irq_enable[0] | irq_status[1] & irq_enable[1])``,
       input A2 of the ``irq`` flop's reset gate ``_30001_``
   * - ``_08227_``
     - The D of ``ack_rdata[4]`` in release 1.3, found by that pin

The list also states and proves the other inputs and the output of the
reset gate ``_30001_`` (AOI21): A1 ``_18188_`` is the same term of bits 2
and 3, B ``net736`` is ``rst_axi``, and Y ``_18189_`` is the flop's D,
``~rst_axi & irq_level``. Moving A2 therefore adds the new term to
``irq_level`` behind the flop's own reset.

The connections are given in the following table, by spare cell. New nets
are named ``eco2_*``.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Spare
     - Inputs
     - Output
   * - ``spare_g44_nor0``
     - A ``_10262_``, B ``_09555_``
     - ``eco2_capture_open``
   * - ``spare_g44_nor1``
     - A ``_09525_``, B ``_09013_``
     - ``eco2_stop_armed``
   * - ``spare_g44_and0``
     - A ``eco2_capture_open``, B ``eco2_stop_armed``
     - ``eco2_capture_cancel``
   * - ``spare_g48_and0``
     - A ``_09373_``, B ``net493``
     - ``eco2_cancelled_clear``
   * - ``spare_g48_nor0``
     - A QN of ``spare_g48_sdf0``, B ``eco2_cancelled_clear``
     - ``eco2_cancelled_hold``
   * - ``spare_g48_ao0``
     - A1 ``eco2_capture_cancel``, A2 ``net4224``,
       B1 ``eco2_cancelled_hold``, B2 ``net4224``
     - ``eco2_cancelled_next``
   * - ``spare_g48_sdf0``
     - D ``eco2_cancelled_next``
     - ``cancelled``, QN on its chain net
   * - ``spare_g48_oa0``
     - A1 ``_09517_``, A2 ``_09240_``, B1 ``_09518_``,
       B2 QN of ``spare_g48_sdf1``
     - ``eco2_cancel_enable_next_n``
   * - ``spare_g48_inv0``
     - A ``eco2_cancel_enable_next_n``
     - ``eco2_cancel_enable_next``
   * - ``spare_g48_sdf1``
     - D ``eco2_cancel_enable_next``
     - ``cancel_enable``, QN on its chain net
   * - ``spare_g47_oa0``
     - A1 ``_08049_``, A2 QN of ``spare_g48_sdf0``, B1 ``_08058_``,
       B2 QN of ``spare_g48_sdf1``
     - ``eco2_read_bit4_n``
   * - ``spare_g47_nor0``
     - A ``_08542_``, B ``eco2_read_bit4_n``
     - ``eco2_read_bit4``
   * - ``spare_g47_or0``
     - A ``_08227_``, B ``eco2_read_bit4``
     - ``eco2_ack_rdata4_next``
   * - ``spare_g48_or0``
     - A QN of ``spare_g48_sdf0``, B QN of ``spare_g48_sdf1``
     - ``eco2_cancel_irq_n``
   * - ``spare_g48_nand0``
     - A ``_17396_``, B ``eco2_cancel_irq_n``
     - ``eco2_irq_level_low``
   * - ``spare_g48_inv1``
     - A ``eco2_irq_level_low``
     - ``eco2_irq_level_low_n``

A new term on a net that already has a driver would be a second driver, so
two pins of base cells move to new nets. The D of
``u_reg_file.ack_rdata[4]`` moves from ``_08227_`` to
``eco2_ack_rdata4_next``, whose read term is qualified by the existing load
condition, and input A2 of the ``irq`` flop's reset gate ``_30001_`` moves
from ``_17396_`` to ``eco2_irq_level_low_n``, so the flop's own reset still
gates the new term. The spare
flops keep SE on ``scan_en`` and their places in chain 1, and their QN nets
gain the functional loads, so all 20 chains keep their lengths and polarity.

16.4 Rerouted-Net Ceiling
-------------------------

The list touches three kinds of net: the 14 new nets, the 17 existing nets
that gain or lose a pin (the 15 nets of the first table of section 16.3 and
the QN nets of the two spare flops), and the tie nets of the three used
groups, two each. The ceiling is therefore 14 + 17 + 6 = 37 nets, and the
goal ``nets_rerouted`` holds it. Fill is not
counted. Cells added, removed, moved and resized each have a goal of 0.

16.5 Changed Layers
-------------------

``make eco2-layers`` (``scripts/gds_layers.py``) compares release 1.3's
final top GDS with ECO2's layer by layer, by the shapes of the flattened top
cell and by the area of their XOR, with the names of the kit's KLayout layer
properties. ECO2 changes the ten layers of the following table, all in the
metal-only set of section 15.5. The other 34 layers of the GDS, every
front-end and cell layer among them, are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - GDS layer
     - Name
     - Shapes, release 1.3 / ECO2
     - XOR area (um2)
   * - 20/0
     - M2
     - 857,519 / 857,583
     - 0.871
   * - 21/0
     - V1
     - 4,191,269 / 4,191,282
     - 0.046
   * - 25/0
     - V2
     - 348,897 / 348,933
     - 0.057
   * - 30/0
     - M3
     - 604,526 / 604,698
     - 2.414
   * - 35/0
     - V3
     - 136,781 / 136,851
     - 0.051
   * - 40/0
     - M4
     - 237,537 / 237,662
     - 3.684
   * - 45/0
     - V4
     - 111,965 / 111,976
     - 0.020
   * - 50/0
     - M5
     - 126,424 / 126,456
     - 2.691
   * - 55/0
     - V5
     - 26,951 / 26,957
     - 0.005
   * - 60/0
     - M6
     - 34,277 / 34,286
     - 0.089

M1 (19/0) gains 13 shapes, where the router drew pin access inside M1 that
is already there, so its XOR is empty and its mask is release 1.3's. V6 to
V8, M7 to M9 and every label and pin layer are unchanged. The comparison
fails if any layer outside the metal-only set changes.

16.6 Layout and Sign-off
------------------------

The stage reads the connection list and the insertion record, and stops if
a used spare is not as inserted (an input off its group's tie nets, or a
gate output with a load) or if a used flop's recorded clock is not its
register's. It lifts each spare's dont_touch mark only while one of its pins
changes, cuts each used input from its tie net, connects every listed pin,
moves the listed base-cell pins, destroys the wires of every touched net,
and routes them again incrementally, first global and then detailed. No
cell is added, removed, moved or resized, fill included, and the flow's
timing ECO, which inserts cells, does not run. The stage writes the final
database, DEF and netlist, and the grade top's rules write the GDS with the
partition's own layout, the timing reports and the pictures. It runs with
the flow's pinned thread count, so it repeats exactly.

``signoff/dpd_ident_140gbd_eco2.toml`` includes the locked limits of the
level, which are those of ``dpd_ident_140gbd``. ``files.synth`` is the
patched RTL synthesized as the grade's top, so equivalence proves the ECO's
netlist against it, and the ``[frozen]`` table starts from release 1.3's
final DEF and keeps ports, pins, pin order, outline, clock tree and base
layers. The goals hold cells added, removed, moved and resized at 0 and the
rerouted nets at 37. No ``[[allow]]`` or ``[[inserted]]`` entry is needed
for the spares. The DRC draws must cover every window that holds a used
spare, a moved pin's cell or a rerouted net, and ``make
drc-coverage-dpd_ident_140gbd_eco2`` names those windows and the draws that
checked them.

17 Low-Power Derivative (Release 1.5)
=====================================

Release 1.4 clocks every memory on the free-running ``clk``, and the
memories' Liberty views charge their clock-pin energy on every edge whether
the macro is enabled or not. That energy is most of the block's
activity-dependent power, while the macros idle much of the time. Release
1.5 is a derivative of release 1.4 in which each memory clock pin is driven
by a clock gate of its own, enabled by that pin's access. Function, ports,
pins, outlines and limits are release 1.4's, and the Bluebill-DPD Interface
Specification does not change.

The derivative adds the two levels of the following table. The change is
not an ECO, so its RTL is the patch ``low_power/rtl.patch``, which ``make
low-power-source`` applies to a copy of release 1.4's source (the ECO2 copy
of section 16). ``rtl/`` and the released patches stay as they are, and
every earlier release still rebuilds to its checksums.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Level
     - Module
     - Source
   * - ``dpd_lane_140gbd_lp``
     - ``dpd_lane``
     - Release 1.4's partition RTL with the gated memory wrappers.
   * - ``dpd_ident_140gbd_lp``
     - ``dpd_ident``
     - Release 1.4's top RTL (ECO1 and ECO2) with the gated memory
       wrappers, over four instances of ``dpd_lane_140gbd_lp``.

17.1 Memory Clock Gates
-----------------------

The gates sit in the memory wrappers behind the ``clock_gate`` wrapper of
section 9, one for each macro clock pin, as given in the following table.
The test enable is ``scan_en``, as for every other gate, so every memory is
clocked in ``shift`` as in release 1.4. The wrapper's reset input is tied to
0, because the memories have no reset and a reset must not open their gates.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - Gate
     - Macro pin
     - Enable
     - Count
   * - ``u_ref_mem.u_gate``
     - ``clk`` of ``fakeram_256x64``
     - ``ce`` (``ref_memory_enable``)
     - 1 in each partition
   * - ``u_tap_mem0.u_read_gate``, ``u_tap_mem1.u_read_gate``
     - ``rclk`` of ``fakeregfile_32x46``
     - ``ren`` (``tap_read_enable``)
     - 2 in each partition
   * - ``u_tap_mem0.u_write_gate``, ``u_tap_mem1.u_write_gate``
     - ``wclk`` of ``fakeregfile_32x46``
     - ``wen`` (``tap_write_enable[0]``, ``[1]``)
     - 2 in each partition
   * - ``u_lpb_mem0.u_gate`` to ``u_lpb_mem3.u_gate``
     - ``clk`` of ``fakeram_256x64``
     - ``ce`` (``lpb_ce[0]`` to ``[3]``)
     - 4 in the top

The block therefore holds 24 new gates, five in each partition and four in
the top.

17.2 Function
-------------

The derivative is cycle for cycle equal to release 1.4 at every port and
register. Each macro acts on a rising clock edge only when its enable is 1,
and the gate passes exactly the edges of the cycles in which that enable is
1, so every access of release 1.4 still happens, in the same cycle and with
the same address and data. In an idle cycle both models hold their read
data, so a read result stays on ``rd_out`` or ``rdata_out`` until the next
read, as in release 1.4. The register file's rule for a read of the word
being written in the same cycle compares the write enable and addresses at
the read edge, and both clocks still rise in that cycle when both ports are
enabled. The gate's enable latch is transparent while ``clk`` is low, so
each enable must be settled one gate insertion before the registers' edge
(section 17.4).

Every enable is driven by registers that the core reset clears, so no
enable is unknown after reset. The four-state reset run of section 12.4
checks every gate's enable at both levels, and ``make
low-power-accesses`` compares each macro pin's access sequence (cycle,
address, write data and mask, read data) under every run of the partition
and top testbenches between release 1.4's source and the derivative's.

17.3 Clock Tree
---------------

The released levels detach each memory clock pin while the tree is built
and then hang it on a BUFx12 above the nearest register leaf, so that the
memory is clocked about when the registers are. In the derivative the gate
takes that place. Its clock input leaves the clock net while the tree is
built, so that the tree builder neither balances it as a sink nor builds a
tree below it, and afterwards it is joined to the net above the register
leaf whose driver stands nearest to its memory pin, which is where release
1.4 hangs the memory's buffer. A BUFx12 placed at the pin then drives the
pin from the gate, because an ICGx1 into the pin's 25 fF gives about 300 ps
of slew at SS, beyond the macros' 227 ps tables. ``rclk`` and ``wclk`` of
one register file have their own gates and buffers side by side and hang
from the same net, so both keep the same insertion, which the read-during-
write rule of the model assumes. The step runs only where
``MEMORY_CLOCK_GATES`` is on, so the released levels keep their procedure.

The gate adds one stage to the memory pin's insertion, about 30 ps at SS
into a BUFx12 (ICGx1, 20 to 40 ps input slew). Release 1.4's memory pins lie
within 30 ps of the registers' mean, so the pins of the derivative are held
to the window of the following table, whose upper bound keeps 20 ps for the
gate's wire. A gate left as an ordinary tree node would clock its pin about
150 ps after the registers at SS. The targets hold on the routed trees at
SS, TT and FF, and ``make clock-check-dpd_ident_140gbd_lp`` holds both
levels to them together with the targets of section 10.4.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Figure
     - Corner
     - Target
   * - Memory clock pin's arrival against the mean arrival at the registers
       of its level
     - SS, TT, FF
     - -30 to +80 ps
   * - ``rclk`` against ``wclk`` of each register file
     - SS
     - at most 10 ps

17.4 Enable Timing
------------------

A gate's clock input hangs one leaf buffer above the registers, so each
enable must settle about one buffer delay and the gate's setup time earlier
than a register's data. Every enable of the table in section 17.1 leaves
registers of its own level through a little logic. The reference memory's
write enable enters the partition through its ``ref_`` ports and is
registered at the partition's input first (``ref_wen_q``), and the loopback
memories' enables come from the capture writer's, normalizer's and
streamer's registers. The sign-off timing checks each
gate's enable against that gate's own clock arrival, at SS and FF in both
modes. The routed timing of each level lists them in
``5_final_gates_CORNER.txt``, and the worst figures are given in the
following table (run l1).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Setup at SS
     - Hold at FF
   * - ``dpd_lane_140gbd_lp``
     - +438.0 ps (``u_tap_mem0.u_write_gate``)
     - +85.2 ps (``u_tap_mem1.u_read_gate``)
   * - ``dpd_ident_140gbd_lp``
     - +174.3 ps (``u_lpb_mem3.u_gate``)
     - +101.6 ps (``u_lpb_mem2.u_gate``)

17.5 Power
----------

The Liberty views charge 1.345 pJ on each edge of a memory clock pin, rising
and falling, whatever the enables. At 1,093.75 MHz each pin therefore
draws 2.94 mW when it sees every edge, and 2.94 mW times its access rate
when it is gated. The rest of a memory's Liberty power, its leakage of
0.129 mW and the energy of its data pins, does not change. The fixed
figures of the limits (6.5 mW for each 256x64 and 3.25 mW for each 32x46)
are added for the static drop and stay as they are. The estimate in steady
adaptation follows from the access rates of one 44-cycle sample, as given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Pins
     - Access rate
     - Release 1.4
     - Derivative
     - Saving
   * - ``rclk`` of both register files of a partition
     - 32 of 44
     - 5.88 mW
     - 4.28 mW
     - 1.60 mW
   * - ``wclk`` of both register files of a partition
     - 32 of 44
     - 5.88 mW
     - 4.28 mW
     - 1.60 mW
   * - ``clk`` of the reference memory of a partition
     - 1 of 44
     - 2.94 mW
     - 0.07 mW
     - 2.88 mW
   * - ``clk`` of the four loopback memories
     - 1 of 44
     - 11.77 mW
     - 0.27 mW
     - 11.50 mW

A partition thus saves about 6.1 mW of 34.09 mW (18%) in steady
adaptation, and the top about 4 x 6.1 + 11.5 = 35.8 mW of 181.33 mW (20%).
The sign-off power runs on the testbenches' workloads instead, in which the
memories idle more. The partition's run is the ``basic`` run of the
partition testbench (5,811 cycles) and the top's the ``workload`` run of
the top testbench (92,704 cycles), whose access counts ``make
low-power-access`` gives. The top counts each partition at the power of the
partition's own sign-off run. The estimate on those runs is given in the
following table against the measured figures of the sign-off runs of run l1.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Access rate
     - Estimate
     - Measured
   * - Reference memory ``clk`` (partition run)
     - 377 of 5,811
     - 0.19 mW
     - -
   * - Register file ``rclk``, each (partition run)
     - 3,874 of 5,811
     - 1.96 mW
     - -
   * - Register file ``wclk``, each (partition run)
     - 2,882 of 5,811
     - 1.46 mW
     - -
   * - Partition memories, Liberty
     - -
     - 7.46 mW
     - 7.45 mW
   * - Partition total
     - -
     - 26.5 mW (-22%)
     - 26.50 mW (-22.3%)
   * - Loopback memory ``clk``, each (top run)
     - 2,562 of 92,704
     - 0.08 mW
     - -
   * - Top total
     - -
     - 139.5 mW (-23%)
     - 139.60 mW (-23.0%)

The goals of both levels' sign-off configurations are 15% below release
1.4's recorded figures on the same runs: at most 28.97 mW for the partition
and 154.1 mW for the top. The memory views are typical only, so every figure
of this section is an estimate.

17.6 Layout and Sign-off
------------------------

Both levels are laid out by the grade's flow from a fresh synthesis of the
patched copy, with the grade's constraints, outlines, pins, power grid and
spare cells of section 15, and closed at 914.2 ps and 1,828.4 ps at SS with
5% OCV and 30 ps, and for hold at SS and FF, in both modes. The only change
to the flow is the clock-tree step of section 17.3, selected by
``MEMORY_CLOCK_GATES=on`` for these two levels, and no cell is placed by
hand. ``signoff/dpd_lane_140gbd_lp.toml`` and
``signoff/dpd_ident_140gbd_lp.toml`` include the locked limits of the
levels, which are those of the grade, and add the power goals of section
17.5. Equivalence proves each netlist against the patched copy, and the
testbench, coverage and mutants run on it. The own checks of section 12.4
run at both levels, with the clock check of section 17.3 and the memory
gate enables in the four-state run. The abstract comparison holds the
partition to release 1.3's abstract and the top to release 1.4's.

18 Capture Mend (Release 1.6)
=============================

A capture is decided by its own snapshots alone (Bluebill-DPD Interface
Specification, section 4, rules 5 and 6). ``capture_writer`` and
``ref_distributor`` report the end and the failure of their snapshots to
``capture_ctrl`` as one-cycle pulses (``done`` and ``error``), each a
register loaded one cycle after the transfer that decides it. When a capture
fails in continuous mode the sequencer arms the next one at once, and the
following cycle is that capture's ``cap_begin`` cycle. A pulse of the failed
capture's other snapshot can arrive in exactly that cycle, for example when
its reference takes its last transfer one cycle after the loopback falls.
Release 1.6 lets the sequencer take the four pulses only outside the
``cap_begin`` cycle, and keeps the writer's clock gate open in the cycle
after each of its pulses. Ports, registers, pins and outlines are those of
the releases it replaces, and the partitions do not change.

18.1 Logic
----------

The change is the patch ``eco/capture/rtl.patch``, whose terms are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Function
   * - ``lpb_done_armed``, ``ref_done_armed``
     - ``lpb_done & ~cap_begin``, ``ref_done & ~cap_begin``. They set the
       snapshot flags of the CAPTURE state.
   * - ``lpb_error_armed``, ``ref_error_armed``
     - ``lpb_error & ~cap_begin``, ``ref_error & ~cap_begin``
   * - ``capture_failed``
     - ``lpb_error_armed | ref_error_armed``. The cancel term of release 1.4
       and later reads this signal, so a STOP in the ``cap_begin`` cycle
       always cancels.
   * - ``capture_complete``
     - ``(lpb_complete | lpb_done_armed) & (ref_complete | ref_done_armed)``
   * - Writer gate enable
     - ``cap_begin | cap_arm | (state != IDLE) | mem_we | done | error``

Both units take ``cap_begin`` at the edge that ends its cycle, and every
pulse is a register. A pulse seen while ``cap_begin`` is 1 was therefore
loaded at the edge that opened the cycle, for the capture before. Since a
failure is no longer taken in that cycle, ``cap_begin`` is never 1 in two
cycles in a row, and from the next cycle on every pulse belongs to the armed
capture.

The writer clears its pulses at the next edge of its gated clock. When the
sequencer left CAPTURE at the edge at which the writer raised ``error``,
which happens when the reference failed one cycle earlier, the enable fell
with the pulse still set, and the pulse stayed until the next START opened
the gate. The ``done | error`` term holds the gate open for the one cycle
that clears the pulse. The reference distributor runs on the free clock and
needs no such term.

18.2 Levels and Layout
----------------------

The patch is applied by ``make capture-source`` to the source of each
delivered top that carries the fault, as given in the following table. The
level names are those of the tops they replace, so the locked limits of
those names apply.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Level
     - Grade
     - Source
   * - ``dpd_ident_eco1``
     - 130 GBd
     - The ECO1 copy (release 1.1) with the patch, over four ``dpd_lane``
       of release 1.0
   * - ``dpd_ident_140gbd_lp``
     - 140 GBd
     - The low-power copy (release 1.5) with the patch, over four
       ``dpd_lane_140gbd_lp`` of release 1.5

Each top is laid out afresh by its grade's flow from a fresh synthesis, with
the grade's constraints, outline, pins and power grid, and at 140 GBd with
the spare cells of section 15 and the memory clock gates of section 17. No
cell is placed by hand. The 130 GBd top was release 1.0's database patched
by the ECO1 stage in release 1.1, and the 140 GBd low-power top never used
ECO2's metal-only stage. Neither stage is part of the build any more. Their
scripts stay in ``flow/dpd_ident`` and run at the commits of releases 1.1 and
1.4. The sign-off configuration of the 130 GBd top holds ports, pins, pin
order and outline to release 1.0's final layout, which release 1.1 kept,
and the abstract comparison holds both tops to the abstracts of the
releases they replace.

18.3 Testbench
--------------

``eco/capture/tb.patch`` adds the parts of the following table to
``test=capture`` of both tops' bench. Each part places its snapshots by pin
cycle with a player of its own, because the bench's capture server gives
every snapshot of a bus the same length, and checks that each pin edge fell
in its placed cycle. The part reads IRQ_ENABLE bit 4 to learn whether the
top has CANCELLED, and the check below holds that answer to the grade.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Part
     - Check
   * - ``mend_stale_done_short_loopback``
     - Continuous mode. A loopback of 254 transfers with its reference from
       c_L fails, and the next window's reference starts 100 cycles after
       its loopback. PHASE stays 1 until that reference's last transfer, and
       POWER, STEP, MSE0 to MSE3, REF_OFFSET, PASSES and 32 taps equal the
       model's on the new snapshots.
   * - ``mend_stale_done_late_reference``
     - The same with a loopback of 255 transfers and the reference from
       c_L + 1.
   * - ``mend_rearm_snapshot_loopback_first``
     - Continuous mode. The loopback falls in pin cycle p and its reference
       in p + 1, so the capture fails in F = p + 2. A loopback rising in
       F + 1 is taken (POWER and REF_OFFSET are its own).
   * - ``mend_rearm_snapshot_reference_first``
     - The same with the reference falling in p - 1 and the loopback in p,
       so F = p + 1.
   * - ``mend_rearm_stop``
     - Both orders, with a STOP acted on in F + 1. The capture being armed
       is cancelled, with CANCELLED where the top has it, later snapshots
       are ignored, and the results and taps are kept.
   * - ``mend_start_after_failure``
     - Single mode. A reference that falls one cycle before its 40-transfer
       loopback fails the capture. A START 100 and 5,000 cycles later arms
       a capture (STATUS 0x101, IRQ_STATUS 0), which a STOP then cancels.

The 140 GBd copy also takes ``eco/capture/140gbd/tb_cancel.patch``, which
changes the last point of release 1.4's part
``cancelled_none_failed_capture``, a STOP acted on in the cycle in which a
reference fails one cycle after its loopback. That cycle is the next
capture's first armed cycle, so the point now expects the cancel, with
CANCELLED set and ``irq`` raised.

``make capture-bench-check`` runs the mended bench's ``test=capture`` on the
unmended and the mended RTL of both tops. Every part must fail on the
unmended RTL and every part and whole run must pass on the mended RTL, but
``mend_rearm_stop`` must pass on both 130 GBd RTLs: without CANCELLED, a
cancel and a second failure of the new capture leave the same registers and
pins, because CAPTURE_ERROR is already set by the real failure.
``make capture-bench-record`` writes the table of every part on all four
runs.
