====================================
Bluebill-DPD Interface Specification
====================================

1 Ports of ``dpd_ident``
========================

The identifier ``dpd_ident`` receives the loopback and reference captures of
one optical carrier and returns trained taps to the transmit predistorter, all
on its west edge and on ``clk``. Software controls it through an AXI4-Lite
register port on ``axi_clk`` at the north edge, where the clocks, resets and
scan ports also enter. Every port is sampled or driven at the rising edge of
its clock. The algorithm, number formats and resets are described in the
Bluebill-DPD Specification.

1.1 Clocks, Resets and Scan
---------------------------

The clock, reset and scan ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 12 57

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 984.6 ps.
   * - ``axi_clk``
     - in
     - 1
     -
     - Register clock, ``clk`` divided by two outside the block, with its
       rising edges aligned to rising edges of ``clk``.
   * - ``rst_n``
     - in
     - 1
     - none
     - Core reset, active low, asserted asynchronously.
   * - ``axi_rst_n``
     - in
     - 1
     - none
     - Register reset, active low, asserted asynchronously.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode.
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional mode. It bypasses the reset synchronizers.
   * - ``scan_in``
     - in
     - 20
     - ``clk``, ``axi_clk``
     - Scan chain inputs. Chains 0 to 2 are the top's ``clk`` chains and
       chain 3 its ``axi_clk`` chain. Chains 4 to 19 belong to the
       partitions XI, XQ, YI and YQ, four each in that order.
   * - ``scan_out``
     - out
     - 20
     - ``clk``, ``axi_clk``
     - Scan chain outputs, numbered as ``scan_in``.

1.2 Capture and Export
----------------------

The capture and export ports are listed in the following table. Their bit
maps are given in section 3.

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 12 57

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``lpb_valid``
     - in
     - 1
     - ``clk``
     - Loopback snapshot transfer valid.
   * - ``lpb_data``
     - in
     - 256
     - ``clk``
     - Loopback samples (the modulator driver's output), eight per lane.
   * - ``ref_valid``
     - in
     - 1
     - ``clk``
     - Reference snapshot transfer valid.
   * - ``ref_data``
     - in
     - 256
     - ``clk``
     - Reference samples (the predistorter's output, which is the driver's
       input), eight per lane.
   * - ``tex_valid``
     - out
     - 1
     - ``clk``
     - Tap export transfer valid.
   * - ``tex_ready``
     - in
     - 1
     - ``clk``
     - The predistorter takes the transfer.
   * - ``tex_data``
     - out
     - 256
     - ``clk``
     - Exported taps of one delay, sixteen 16-bit codes.

1.3 AXI4-Lite
-------------

The register port is listed in the following table. Its behaviour is given in
section 6.

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 12 57

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``axi_clk``
     - Write address valid.
   * - ``s_axi_awready``
     - out
     - 1
     - ``axi_clk``
     - Write address ready.
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``axi_clk``
     - Write byte address.
   * - ``s_axi_awprot``
     - in
     - 3
     - ``axi_clk``
     - Ignored.
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``axi_clk``
     - Write data valid.
   * - ``s_axi_wready``
     - out
     - 1
     - ``axi_clk``
     - Write data ready.
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - Write data.
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - Ignored. Every write writes all 32 bits.
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``axi_clk``
     - Write response valid.
   * - ``s_axi_bready``
     - in
     - 1
     - ``axi_clk``
     - Write response ready.
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - Write response, OKAY (0) or SLVERR (2).
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``axi_clk``
     - Read address valid.
   * - ``s_axi_arready``
     - out
     - 1
     - ``axi_clk``
     - Read address ready.
   * - ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - Read byte address.
   * - ``s_axi_arprot``
     - in
     - 3
     - ``axi_clk``
     - Ignored.
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``axi_clk``
     - Read data valid.
   * - ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - Read data ready.
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - Read data.
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - Read response, OKAY (0) or SLVERR (2).
   * - ``irq``
     - out
     - 1
     - ``axi_clk``
     - Interrupt, active high level, driven by an ``axi_clk`` flop.

1.4 Port Budgets
----------------

The delays outside the block are given in the following table. They count
from the mean clock arrival at the port registers, and apply to inputs and
outputs alike.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Ports
     - Mode
     - Outside delay
     - Time left inside for setup
   * - ``lpb_*``, ``ref_*``, ``tex_*``
     - func
     - 390 ps
     - 984.6 - 390 - 30 = 564.6 ps
   * - ``s_axi_*``, ``irq``
     - func
     - 1,080 ps
     - 1,969.2 - 1,080 - 30 = 859.2 ps
   * - ``scan_in``, ``scan_out``
     - shift
     - 4 ns
     - 10 - 4 - 0.03 = 5.97 ns

Every ``lpb_``, ``ref_`` and ``tex_`` bit is registered at its pin, and every
AXI4-Lite output and ``irq`` is driven by an ``axi_clk`` flop.

2 Pin Placement
===============

2.1 West Edge
-------------

The three wide buses are interleaved bit by bit in the order ``lpb_data``,
``ref_data``, ``tex_data``, with bit 0 of each at the south end of the west
edge. Within each bus the bits follow the transmit DSP's order
(lane-interleaved, sample-major) given in section 3. The valid and ready pins
are placed in the middle of the edge, between bits 127 and 128, where they
are nearest on average to the pin registers of their buses.

All 772 west-edge pins are on M4 and occupy slots p = 0 to 771 from the south.
The centre of slot p lies at y = 10.716 + 0.384 p um above the south-west
corner, so the pitch is 0.384 um (eight M4 tracks) and every pin lies on an
M4 track. The pitch is the largest whole number of tracks at which the row
fits the core height less 1 um at each end (311.2 um over 771 pitches). The
row is centred on the core and then moved 0.012 um south onto the track grid,
so its middle lies at 158.748 um against the core's 158.760 um.

The slots are assigned as in the following table, with bus k = 0 for
``lpb_data``, 1 for ``ref_data`` and 2 for ``tex_data``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Pins
     - Slot p
     - Centre y (um)
   * - Bit b of bus k, b = 0 to 127
     - 3b + k
     - 10.716 to 157.788
   * - ``lpb_valid``
     - 384
     - 158.172
   * - ``ref_valid``
     - 385
     - 158.556
   * - ``tex_valid``
     - 386
     - 158.940
   * - ``tex_ready``
     - 387
     - 159.324
   * - Bit b of bus k, b = 128 to 255
     - 3b + k + 4
     - 159.708 to 306.780

For example, ``ref_data[128]`` is in slot 389 at y = 160.092 um. Because the
bit order interleaves lanes, every partition draws its reference and tap bits
from the whole length of the edge.

2.2 North Edge
--------------

The 159 north-edge pins are on M5, in three groups from west to east. The
register port lies over the north end of the strip, the clocks and resets
at the head of the clock trunk, and the test group over the partition column,
from which the partitions' chains run down to their west edges. The groups
and their order are given in the following table. The register port group
holds its ports in name order, with bit 0 first within each bus.

.. list-table::
   :header-rows: 1
   :widths: 20 50 8 22

   * - Group
     - Pins, west to east
     - Count
     - Centre x (um)
   * - Register port
     - ``irq``, ``s_axi_araddr``, ``s_axi_arprot``, ``s_axi_arready``,
       ``s_axi_arvalid``, ``s_axi_awaddr``, ``s_axi_awprot``,
       ``s_axi_awready``, ``s_axi_awvalid``, ``s_axi_bready``,
       ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_rdata``, ``s_axi_rready``,
       ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_wdata``, ``s_axi_wready``,
       ``s_axi_wstrb``, ``s_axi_wvalid``
     - 113
     - 4.620 to 104.940
   * - Clocks and resets
     - ``axi_clk``, ``axi_rst_n``, ``clk``, ``rst_n``
     - 4
     - 109.836, 110.748, 111.612, 112.524
   * - Test
     - ``scan_en``, ``test_mode``, then ``scan_in[c]`` and ``scan_out[c]``
       in turn for c = 0 to 19
     - 42
     - 117.420 to 154.140

The pins are spread over x = 4.16 to 154.60 um, which is the core width less
2 um at each end, with 4.0 um added between groups. Pin n (n = 0 to 158,
counted from the west) of group g (g = 0 to 2, in the order of the table) has
the nominal centre

    x = 4.16 + (n + 0.5) P + 4.0 g,    P = 142.44 / 159 um (about 0.896 um)

This centre is rounded to the 1 nm database unit and then moved to the
nearest M5 track (x = 0.012 + 0.048 m), or to the east track where it lies
exactly halfway, which happens for ``s_axi_wdata[3]`` and ``s_axi_wdata[6]``.
Neighbouring pins of a group therefore stand 0.864 um or 0.912 um apart, and
the end pins of adjacent groups 4.896 um apart.

The south and east edges carry no pins.

3 Wide-Bus Bit Maps
===================

Lanes and inputs are numbered in the same order: XI = 0, XQ = 1, YI = 2 and
YQ = 3. A window holds samples m = 0 to 2,047 of each lane, in time order.

The bit maps of the three buses are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Bus
     - Bit
     - Content
   * - ``lpb_data``
     - 32s + 8l + b (s = 0 to 7, b = 0 to 7)
     - Bit b of loopback sample s of lane l. Sample 0 is the earliest.
   * - ``ref_data``
     - 32s + 8l + b
     - Bit b of reference sample s of lane l.
   * - ``tex_data``
     - 64i + 16l + b (b = 0 to 15)
     - Bit b of the exported tap of lane l for input i, at the delay t of
       the transfer.

Transfer t (t = 0 to 255) of a snapshot carries samples m = 8t + s. Samples
are signed Q0.7 and exported taps signed Q2.13, in two's complement.

The stored words are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Memory
     - Word
     - Bits [8s+7:8s]
   * - ``u_lpb_mem0`` to ``u_lpb_mem3`` (lane l in ``u_lpb_mem`` l)
     - t
     - loopback sample 8t + s of lane l
   * - ``u_ref_mem`` of partition l
     - t
     - reference sample 8t + s of lane l

A few bits are listed in the following table as examples.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bit
     - ``lpb_data`` and ``ref_data``, and ``tex_data``
   * - 0
     - Bit 0 of sample 0 of XI. Bit 0 of tap XI input XI.
   * - 8
     - Bit 0 of sample 0 of XQ. Bit 8 of tap XI input XI.
   * - 16
     - Bit 0 of sample 0 of YI. Bit 0 of tap XQ input XI.
   * - 32
     - Bit 0 of sample 1 of XI. Bit 0 of tap YI input XI.
   * - 64
     - Bit 0 of sample 2 of XI. Bit 0 of tap XI input XQ.
   * - 255
     - Bit 7 of sample 7 of YQ. Bit 15 of tap YQ input YQ.

4 Capture Framing
=================

The transmit DSP delivers each bus as stored snapshots of 256 consecutive
transfers. A snapshot starts in a cycle in which valid is 1 after a cycle in
which it was 0 (a rising valid), and valid stays 1 for exactly 256 cycles.
Valid and data are sampled in the same cycle.

A capture follows these rules.

1. The capture is armed in the cycle after the ``clk`` side accepts START, or
   after the previous window ends in continuous mode (PHASE becomes 1).
2. The loopback snapshot starts in the first armed cycle c_L with a rising
   ``lpb_valid``. The cycle before may lie before arming. A window opened in
   the middle of a snapshot therefore waits for the next one.
3. The reference snapshot starts in the first cycle c_R with a rising
   ``ref_valid`` such that 0 <= c_R - c_L <= 255. A rising ``ref_valid``
   before c_L is ignored.
4. Transfer t of each snapshot is written to word t of its memories
   (section 3). REF_OFFSET receives c_R - c_L.
5. The capture ends when both of its snapshots have 256 transfers, and the
   window goes on to its power phase.
6. The capture fails when ``lpb_valid`` or ``ref_valid`` is 0 in any of the
   255 cycles after the start of its own snapshot, or when no reference
   snapshot starts by c_L + 255, and in no other case.
   IRQ_STATUS.CAPTURE_ERROR is then set and no adaptation runs. PHASE
   returns to 0, or a new capture is armed at once in continuous mode when
   no stop is pending. The memories hold a partly written window, and
   POWER, STEP, MSE0 to MSE3 and WINDOWS keep their values.
7. Valid and data outside an armed capture are ignored, without error.
8. In release 1.1, a STOP acted on while the capture is armed and the
   loopback snapshot has not started cancels the capture (section 4.1).

The block pairs loopback sample m with reference sample m of the stored
snapshots. REF_OFFSET tells software how far apart the two snapshots were, so
that it can choose the reference delay D (REF_DELAY) for the next window.

4.1 Stop Before the Snapshot
----------------------------

In release 1.1 a STOP is decided in the ``clk`` cycle in which it is acted
on (section 6.1). If PHASE is then 1 and the loopback snapshot has not
started, because the capture still waits for a rising ``lpb_valid`` or is
being armed in that cycle, the capture is cancelled. PHASE returns to 0,
STOP_PENDING reads 0, no CAPTURE_ERROR is set and nothing is written to the
memories. POWER, STEP, MSE0 to MSE3, WINDOWS and the taps keep their values.
This holds in single and in continuous mode, and nothing from an earlier
capture decides it.

The outcome against the cycle c_L of rule 2, in which ``lpb_valid`` is 1 at
the pin after a cycle at 0, is given in the following table. The pin
register delays the rising ``lpb_valid`` by one cycle, so the block starts
writing the snapshot in cycle c_L + 1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cycle in which the STOP is acted on
     - Outcome
   * - c_L or earlier, while PHASE is 1
     - The capture is cancelled.
   * - c_L + 1 or later
     - The snapshot has started. STOP_PENDING is set, and the window and
       its export complete.

A STOP that is acted on in the last cycle of PHASE 4 or 5, or in the cycle
in which a capture fails, ends the loop of continuous mode, so PHASE returns
to 0 when that window (and its automatic export) ends and no further window
is armed. A STOP acted on one cycle later finds the next capture being armed
and cancels it.

The cycles named above are placed against the ports by the latencies of the
following table, which hold in every release.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Cycle
     - Place at the ports
   * - Last cycle of PHASE 4 with CTRL.AUTO_EXPORT at 1
     - 9 cycles before the first cycle with ``tex_valid`` at 1
   * - Last cycle of PHASE 5
     - Begins at the edge that takes transfer 31
   * - Cycle in which a capture fails because ``lpb_valid`` fell
     - 2 cycles after the first pin cycle with ``lpb_valid`` at 0
   * - Cycle in which a reference snapshot fails because ``ref_valid`` fell
     - 2 cycles after the first pin cycle with ``ref_valid`` at 0
   * - Cycle in which a capture fails because no reference snapshot started
     - c_L + 257

Release 1.4 is release 1.3's 140 GBd top after ECO2. In it the cancel also
sets IRQ_STATUS.CANCELLED (section 7.4), and nothing else sets that bit. A
capture that fails or completes in the cycle in which the STOP is acted on is
not cancelled. It goes on to its power phase or fails as rules 5 and 6 of
section 4 state, with the STOP handled as above, and CANCELLED is not set.
In releases up to 1.3 a cancel sets no IRQ_STATUS bit.

In release 1.0 a STOP while PHASE is 1 only sets STOP_PENDING, whether the
snapshot has started or not. The capture then stays armed until a rising
``lpb_valid`` arrives, so a loopback that never delivers keeps PHASE at 1
until a reset. The same holds for a capture that continuous mode armed in
the cycle before the STOP was acted on.

5 Export Framing
================

An export sends the 512 taps, rounded to 16 bits, as one unbroken burst of 32
transfers. It starts with the EXPORT command while PHASE is 0, or after a
window's adaptation when CTRL.AUTO_EXPORT is 1, and PHASE is 5 while it runs.
An export follows these rules.

1. Transfer t carries delay t of every lane and input (section 3), for t = 0
   to 31 in order.
2. ``tex_valid`` rises with transfer 0 and stays 1 until transfer 31 is
   taken. A transfer is taken at a rising ``clk`` edge with both
   ``tex_valid`` and ``tex_ready`` at 1.
3. ``tex_data`` is stable while ``tex_valid`` is 1 and ``tex_ready`` is 0.
   ``tex_ready`` may change in any cycle.
4. With ``tex_ready`` held at 1, the 32 transfers are taken in 32
   consecutive cycles.
5. After transfer 31 is taken, ``tex_valid`` is 0 for at least one cycle,
   so the receiver restarts its count at each rising ``tex_valid``.
6. IRQ_STATUS.EXPORT_DONE is set when transfer 31 is taken.
7. No tap can change during an export, because every request that changes
   taps is refused until PHASE returns to 0 (section 7.3).
8. The delay from the command or the end of adaptation to transfer 0 is not
   specified.

6 Register Port
===============

The AXI4-Lite slave runs on ``axi_clk`` and passes every access once to the
register file on ``clk``. Addresses are byte addresses, and bits [1:0] of
``s_axi_awaddr`` and ``s_axi_araddr`` are ignored. The protection inputs and
the write strobes are ignored, so every write writes all 32 bits.

The slave holds at most one access at a time. While it is idle, all three
ready outputs are 1. Once a write address or write data is taken, the slave
still takes the other half of that write, and takes nothing else until the
write's response has been taken. Once a read address is taken alone, the
slave takes nothing else until the read's response has been taken. A read
address taken in the same cycle as a write address or write data is held,
the write is served first, and the read is served after the write's response
has been taken. The response is held until the master takes it.

Responses are OKAY (0) or SLVERR (2), and read data is 0 with SLVERR. The
cases of SLVERR are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Effect
   * - Unmapped address (0x050 to 0xFFC)
     - A write has no effect. A read returns 0.
   * - TAP_DATA read or write while PHASE is not 0
     - Refused (section 7.3). The tap is unchanged.
   * - An accepted access meets a core reset before its answer reaches the
       slave
     - Section 10.2.

A write to a read-only register is ignored and answered OKAY.

6.1 Latency
-----------

The latency of an access through the idle port is given in the following
table, counted in ``clk`` periods from the rising edge E at which the later
of the write's AW and W handshakes (or the read's AR handshake) completes. E
is an ``axi_clk`` edge and also a ``clk`` edge. The figures hold in every
release for every register but a TAP_DATA read, whose answer waits for the
partition.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Event
     - Time after E
   * - The register file acts on the request
     - Cycle that begins at E + 2
   * - The sequencer acts on a START, STOP, EXPORT or CLEAR command
     - Cycle that begins at E + 3
   * - PHASE takes its new value, and ``s_axi_bvalid`` or ``s_axi_rvalid``
       rises
     - Edge E + 4
   * - A STOP that cancels a capture sets IRQ_STATUS.CANCELLED (release 1.4)
     - Edge E + 4

So a STOP that cancels a capture has set PHASE to 0, and in release 1.4
CANCELLED to 1, at the edge at which its write response is offered.

7 Registers
===========

7.1 Register Map
----------------

The registers are listed in the following table. Every register is 32 bits
wide and lives in the ``clk`` domain. Reset values are set by the core reset.
The register reset changes no register.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 16 44

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x44504431
     - Block identifier.
   * - 0x004
     - CTRL
     - RW
     - 0x00000000
     - Window loop and export control.
   * - 0x008
     - CMD
     - WO
     - 0x00000000
     - Commands. Reads return 0.
   * - 0x00C
     - STATUS
     - RO
     - 0x00000000
     - Window phase.
   * - 0x010
     - IRQ_STATUS
     - RW1C
     - 0x00000000
     - Interrupt events.
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0x00000000
     - Interrupt enables, bits as IRQ_STATUS.
   * - 0x018
     - REFUSED
     - RW1C
     - 0x00000000
     - Refused requests.
   * - 0x01C
     - MU
     - RW
     - 0x00004000
     - Step size scale.
   * - 0x020
     - REF_DELAY
     - RW
     - 0x00000010
     - Reference delay D.
   * - 0x024
     - STEP
     - RO
     - 0x00000000
     - Step size of the last window.
   * - 0x028
     - POWER
     - RO
     - 0x00000000
     - Window power of the last window.
   * - 0x02C
     - WINDOWS
     - RO
     - 0x00000000
     - Windows completed.
   * - 0x030
     - REF_OFFSET
     - RO
     - 0x00000000
     - Distance of the reference snapshot.
   * - 0x034
     - TAP_ADDR
     - RW
     - 0x00000000
     - Tap selected for TAP_DATA.
   * - 0x038
     - TAP_DATA
     - RW
     - tap value
     - Selected tap.
   * - 0x03C
     - PASSES
     - RO
     - 0x00000000
     - Adaptation progress.
   * - 0x040, 0x044, 0x048, 0x04C
     - MSE0 to MSE3
     - RO
     - 0x00000000
     - Mean-square error of lanes XI, XQ, YI, YQ in the last window.

7.2 Fields
----------

The fields are listed in the following table. Bits that are not listed read
0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 9 16 9 10 42

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ID
     - [31:0]
     - ID
     - RO
     - 0x44504431
     - Constant.
   * - CTRL
     - [0]
     - CONTINUOUS
     - RW
     - 0
     - 1 starts the next window when a window (and its export) ends, until
       a stop.
   * - CTRL
     - [1]
     - AUTO_EXPORT
     - RW
     - 0
     - 1 exports the taps after each window's adaptation.
   * - CMD
     - [0]
     - START
     - WO
     - 0
     - Write 1 to start a window.
   * - CMD
     - [1]
     - STOP
     - WO
     - 0
     - Write 1 to end continuous mode after the current window and its
       export. In release 1.1 it cancels a capture whose loopback snapshot
       has not started (section 4.1).
   * - CMD
     - [2]
     - EXPORT
     - WO
     - 0
     - Write 1 to export the taps.
   * - CMD
     - [3]
     - CLEAR
     - WO
     - 0
     - Write 1 to set all 512 taps to zero (PHASE 6 for 40 cycles).
   * - STATUS
     - [2:0]
     - PHASE
     - RO
     - 0
     - 0 idle, 1 capture, 2 power, 3 step, 4 adapt, 5 export, 6 clear.
   * - STATUS
     - [8]
     - BUSY
     - RO
     - 0
     - 1 while PHASE is not 0.
   * - STATUS
     - [9]
     - STOP_PENDING
     - RO
     - 0
     - 1 from an accepted STOP while PHASE is not 0 until PHASE returns
       to 0. In release 1.1 it clears at the same edge as PHASE, so no read
       returns PHASE 0 with STOP_PENDING 1, and a cancelled capture never
       sets it. In release 1.0 it clears one cycle after PHASE returns to
       0.
   * - IRQ_STATUS
     - [0]
     - WINDOW_DONE
     - RW1C
     - 0
     - A window's adaptation ended and MSE0 to MSE3 and WINDOWS were
       updated.
   * - IRQ_STATUS
     - [1]
     - EXPORT_DONE
     - RW1C
     - 0
     - Transfer 31 of an export was taken.
   * - IRQ_STATUS
     - [2]
     - CAPTURE_ERROR
     - RW1C
     - 0
     - A capture failed (section 4).
   * - IRQ_STATUS
     - [3]
     - REFUSED
     - RW1C
     - 0
     - A request was refused, and a bit of REFUSED was set.
   * - IRQ_STATUS
     - [4]
     - CANCELLED
     - RW1C
     - 0
     - A STOP cancelled a capture (section 4.1). The 140 GBd top from
       release 1.4 on.
   * - IRQ_ENABLE
     - [3:0]
     - as IRQ_STATUS
     - RW
     - 0
     - 1 lets the event drive ``irq``.
   * - IRQ_ENABLE
     - [4]
     - CANCELLED
     - RW
     - 0
     - 1 lets CANCELLED drive ``irq``. The 140 GBd top from release 1.4
       on.
   * - REFUSED
     - [0]
     - START
     - RW1C
     - 0
     - A START command was refused.
   * - REFUSED
     - [1]
     - EXPORT
     - RW1C
     - 0
     - An EXPORT command was refused.
   * - REFUSED
     - [2]
     - CLEAR
     - RW1C
     - 0
     - A CLEAR command was refused.
   * - REFUSED
     - [3]
     - TAP_READ
     - RW1C
     - 0
     - A TAP_DATA read was refused.
   * - REFUSED
     - [4]
     - TAP_WRITE
     - RW1C
     - 0
     - A TAP_DATA write was refused.
   * - REFUSED
     - [5]
     - CMD
     - RW1C
     - 0
     - A CMD write with more than one of bits [3:0] set was refused.
   * - MU
     - [15:0]
     - MU
     - RW
     - 0x4000
     - Step scale, unsigned Q0.16 (0x4000 = 0.25).
   * - REF_DELAY
     - [10:0]
     - D
     - RW
     - 16
     - Reference delay in samples, 0 to 2,047.
   * - STEP
     - [15:0]
     - M
     - RO
     - 0
     - Step mantissa m of the last window.
   * - STEP
     - [20:16]
     - SH
     - RO
     - 0
     - Step shift sh of the last window.
   * - POWER
     - [27:0]
     - S
     - RO
     - 0
     - Sum of x squared over the 8,192 loopback samples of the last window.
   * - WINDOWS
     - [31:0]
     - COUNT
     - RO
     - 0
     - Adaptations completed since the core reset, modulo 2^32.
   * - REF_OFFSET
     - [7:0]
     - OFFSET
     - RO
     - 0
     - c_R - c_L of the latest reference snapshot start, in cycles.
   * - TAP_ADDR
     - [6:0]
     - INDEX
     - RW
     - 0
     - Tap index 4g + i (delay g, input i).
   * - TAP_ADDR
     - [9:8]
     - LANE
     - RW
     - 0
     - Lane l.
   * - TAP_DATA
     - [31:0]
     - TAP
     - RW
     - tap value
     - Read: tap w_l[i][g] (Q2.20), sign-extended to 32 bits. Write: bits
       [22:0] as a signed 23-bit value, with the code -2^22 stored as
       -(2^22 - 1). Bits [31:23] of a write are ignored.
   * - PASSES
     - [11:0]
     - COUNT
     - RO
     - 0
     - Passes started in the current or last window's adaptation, 0 to
       2,048. It returns to 0 when an adaptation starts.
   * - PASSES
     - [16]
     - ADAPTING
     - RO
     - 0
     - 1 while PHASE is 4.
   * - MSE0 to MSE3
     - [31:0]
     - MSE
     - RO
     - 0
     - Saturating sum of e squared over the statistics passes of the last
       window.

The taps are not reset, so TAP_DATA has no reset value. A TAP_DATA access
reaches the tap selected by TAP_ADDR at the time the access is acted on.

Bit 4 of IRQ_STATUS and IRQ_ENABLE is not listed up to release 1.3, so it
reads 0 there and writes to it are ignored. From release 1.4 it is live, and
like every register bit it is cleared by the core reset and kept by the
register reset. A driver written for an earlier release that writes all
ones to IRQ_ENABLE and clears only bits 0 to 3 of IRQ_STATUS would keep
``irq`` at 1 from the first cancel on. Software must therefore write 0 to
every bit it does not use.

7.3 Refusals
------------

A request that would use a loopback memory, a reference memory or a tap
memory is refused while PHASE is not 0. This covers a window from its capture
to the end of its adaptation, an export and a clear. The refusals are listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Request while PHASE is not 0
     - Response
     - Status
   * - START, EXPORT or CLEAR command
     - Dropped, answered OKAY
     - REFUSED bit of the command and IRQ_STATUS.REFUSED
   * - TAP_DATA read
     - SLVERR, read data 0
     - REFUSED.TAP_READ and IRQ_STATUS.REFUSED
   * - TAP_DATA write
     - SLVERR, tap unchanged
     - REFUSED.TAP_WRITE and IRQ_STATUS.REFUSED

A CMD write with more than one of bits [3:0] set is refused at any time. None of its
commands is executed, it is answered OKAY, and REFUSED.CMD and
IRQ_STATUS.REFUSED are set. A CMD write of 0 has no effect. STOP is never
refused.

7.4 Interrupt
-------------

``irq`` is 1 when any bit of IRQ_STATUS is 1 together with the same bit of
IRQ_ENABLE. It is driven by an ``axi_clk`` flop and follows IRQ_STATUS and
IRQ_ENABLE within one ``axi_clk`` period. The delay from an event to its
IRQ_STATUS bit is a few ``clk`` cycles and is not specified, except for
CANCELLED (section 6.1).

Up to release 1.3 a cancelled capture (section 4.1) sets no IRQ_STATUS bit,
so software that writes STOP reads STATUS after the write's response rather
than waiting for ``irq``. PHASE 0 there means that the capture was cancelled
or that the window had already ended, and STOP_PENDING 1 means that a
started window will end after its export.

In release 1.4 the cancel sets CANCELLED by the time the STOP's write
response is offered (section 6.1). Software that clears CANCELLED before it
writes STOP can therefore tell from one read after the response whether the
capture was cancelled. With IRQ_ENABLE bit 4 at 1, ``irq`` rises at edge
E + 6.

8 Partition ``dpd_lane``
========================

8.1 Ports
---------

Each partition holds one butterfly row of 128 taps. Every port is synchronous
to ``clk``. Every functional input is registered at its pin, and every
functional output is driven straight from a flop. The ports are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 8 60

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Synchronous reset from the top, active low.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable.
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode.
   * - ``scan_in``
     - in
     - 4
     - ``clk``
     - Scan chain inputs, stitched in layout.
   * - ``scan_out``
     - out
     - 4
     - ``clk``
     - Scan chain outputs, tied to 0 in the RTL and stitched in layout.
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - Stream beat valid.
   * - ``smp_first``
     - in
     - 1
     - ``clk``
     - Beat 0 of a pass, only together with ``smp_valid``.
   * - ``smp_data``
     - in
     - 32
     - ``clk``
     - Beat k of pass n. Bits [8i+7:8i] carry x_i[n-k].
   * - ``ctl_start``
     - in
     - 1
     - ``clk``
     - One-cycle pulse. A window's adaptation starts, and the pass count
       returns to 0.
   * - ``ctl_clear``
     - in
     - 1
     - ``clk``
     - One-cycle pulse. All 128 taps are set to zero.
   * - ``ctl_step_mant``
     - in
     - 16
     - ``clk``
     - Step mantissa m.
   * - ``ctl_step_shift``
     - in
     - 5
     - ``clk``
     - Step shift sh.
   * - ``ctl_ref_delay``
     - in
     - 11
     - ``clk``
     - Reference delay D.
   * - ``ref_wen``
     - in
     - 1
     - ``clk``
     - Reference memory write.
   * - ``ref_addr``
     - in
     - 8
     - ``clk``
     - Reference memory word t.
   * - ``ref_wdata``
     - in
     - 64
     - ``clk``
     - Bits [8s+7:8s] carry d[8t + s].
   * - ``tap_rd_req``
     - in
     - 1
     - ``clk``
     - Read one tap group.
   * - ``tap_rd_group``
     - in
     - 5
     - ``clk``
     - Group g, the four taps of delay g.
   * - ``tap_rd_valid``
     - out
     - 1
     - ``clk``
     - Read data valid.
   * - ``tap_rd_data``
     - out
     - 92
     - ``clk``
     - Bits [23i+22:23i] carry w[i][g], raw Q2.20.
   * - ``tap_wr_en``
     - in
     - 1
     - ``clk``
     - Write one tap.
   * - ``tap_wr_index``
     - in
     - 7
     - ``clk``
     - Tap index 4g + i.
   * - ``tap_wr_data``
     - in
     - 23
     - ``clk``
     - New tap value, within plus or minus (2^22 - 1).
   * - ``err_valid``
     - out
     - 1
     - ``clk``
     - One pulse per statistics pass (n >= N0).
   * - ``err_data``
     - out
     - 12
     - ``clk``
     - Error e[n], signed Q1.10.

All signal pins of a partition are on its west edge.

8.2 Stream and Control Timing
-----------------------------

Cycle numbers below are counted at the partition pins. The top keeps the
following rules, and the partition bench obeys them.

1. ``ctl_start`` comes at least 2 cycles before the first ``smp_first`` of a
   window. Passes are counted n = 0, 1, and so on from ``ctl_start``.
2. ``ctl_step_mant``, ``ctl_step_shift`` and ``ctl_ref_delay`` are stable
   from ``ctl_start`` to the end of the window.
3. Pass n sends beats k = 0 to 32 in 33 consecutive cycles with
   ``smp_valid`` at 1, and beat 0 with ``smp_first`` at 1.
4. Passes start exactly 44 cycles apart, and ``smp_valid`` is 0 in the 11
   cycles between passes.
5. ``err_valid`` for pass n comes after the last beat of pass n, and before
   ``err_valid`` of pass n + 1.
6. ``ref_wen``, ``ctl_clear`` and the tap port are used only while no pass
   runs. The top refuses every request that could break this rule
   (section 7.3).

8.3 Tap Port Timing
-------------------

The tap port follows these rules.

1. If ``tap_rd_req`` is 1 at the pins in cycle c, ``tap_rd_valid`` is 1 with
   the data of group ``tap_rd_group`` in cycle c + 4, for that cycle only. A
   read may be requested in every cycle.
2. A tap read requested 4 or more cycles after a tap write of the same group
   returns the new value. A read requested earlier may return the old or the
   new value.
3. After ``ctl_clear`` at the pins in cycle c, every tap reads 0 when read
   from cycle c + 40 on. No tap access and no ``ctl_start`` comes before
   then.
4. Inside the partition the tap engine has priority, then the clear
   sequence, then a single-tap write. Because of the rules above they never
   meet.

8.4 Port Budgets
----------------

The budgets at the partition boundary are given in the following table. Both
levels apply them in their constraints from the first synthesis, the
partition as port delays and the top on its paths to and from the partition
pins.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Ports
     - Partition side
     - Top side
     - Partition constraint
   * - Functional inputs (``rst_n``, ``smp_*``, ``ctl_*``, ``ref_*``,
       ``tap_rd_req``, ``tap_rd_group``, ``tap_wr_*``)
     - Registered at the pin. Hold met with the input changing at the
       clock edge.
     - Arrives at most 600 ps after the clock edge, from a flop beside the
       partition.
     - Input delay 600 ps maximum, 0 ps minimum.
   * - Functional outputs (``tap_rd_valid``, ``tap_rd_data``,
       ``err_valid``, ``err_data``)
     - Valid at most 300 ps after the clock edge, straight from a flop.
     - Captured by a flop with 984.6 - 300 - 30 = 654.6 ps for wire and
       logic.
     - Output delay 650 ps maximum (984.6 - 30 - 650 = 304.6 ps), 0 ps
       minimum.
   * - ``scan_in``, ``scan_out``
     - Shift mode only.
     - As the top's scan ports.
     - 4 ns input and output delay in shift mode.
   * - ``scan_en``, ``test_mode``
     - Constant in each sign-off mode.
     -
     -

Times count from the mean clock arrival at the port registers of each level.

9 Requests That Meet
====================

Requests that can meet on one register, memory or port are listed in the
following table with their outcome. Where the outcome depends on which
request is acted on first, the table says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Capture transfers while no capture is armed, also during a window's
       later phases or an export
     - Ignored, without error.
   * - START, EXPORT or CLEAR while a window, an export or a clear runs
     - Refused (section 7.3). The running work is unaffected.
   * - TAP_DATA read or write while a window, an export or a clear runs
     - Refused with SLVERR. The running work is unaffected.
   * - An export and a TAP_DATA read
     - Never meet, because the read is refused while PHASE is 5.
   * - A clear and the tap engine
     - Never meet, because CLEAR is refused while PHASE is not 0.
   * - STOP while PHASE is 1 and the loopback snapshot has not started
       (release 1.1)
     - The capture is cancelled and PHASE is 0 when the write's response is
       offered (section 4.1). Up to release 1.3 no IRQ_STATUS bit is set,
       and release 1.4 sets CANCELLED.
   * - STOP acted on in cycle c_L + 1 (release 1.1)
     - The snapshot wins. STOP_PENDING is set, and the window and its
       export complete (section 4.1).
   * - STOP while PHASE is not 0 otherwise (and in release 1.0 in every
       phase)
     - Accepted. STOP_PENDING is set, the current window and its export
       complete, and no further window starts.
   * - START, EXPORT or CLEAR written right after the response of a STOP
       that cancelled a capture (release 1.1)
     - Accepted, because PHASE is already 0.
   * - STOP while PHASE is 0
     - No effect, answered OKAY.
   * - A command acted on in the cycle in which PHASE changes
     - The PHASE of the ``clk`` cycle in which the request is acted on
       decides. The order is free, and REFUSED shows the outcome.
   * - CTRL.CONTINUOUS written during a window
     - The value in the cycle in which the window (or its automatic export)
       ends decides whether the next window starts.
   * - CTRL.AUTO_EXPORT written during a window
     - The value in the cycle in which the adaptation ends decides.
   * - MU written during a window
     - The window uses the value held when its step phase starts.
   * - REF_DELAY written during a window
     - The window uses the value held when its adaptation starts.
   * - A write and a read of one register taken in the same cycle
     - The write is served first, so the read returns the written value.
   * - Reads and writes of one register in adjacent cycles
     - Served one at a time in the order of acceptance. A read accepted
       after a write's response returns the written value, also for
       TAP_DATA.
   * - An IRQ_STATUS write-one-to-clear and a new event of the same bit in
       the same cycle
     - The event wins and the bit stays 1.
   * - A write-one-to-clear of CANCELLED and a cancel (release 1.4)
     - Cannot meet. CANCELLED is set two cycles after the register file
       acts on the STOP (section 6.1), and the port takes no further write
       until the STOP's response has been taken, so the earliest clear is
       acted on in the cycle that begins six cycles after the set.
   * - A REFUSED write-one-to-clear and a new refusal
     - Cannot meet, because refusals come only from accesses and one
       access is served at a time.
   * - A TAP_ADDR write and a TAP_DATA access
     - Served in the order of acceptance.

10 Resets at the Ports
======================

10.1 Blocking and Release
-------------------------

Each reset takes effect at the first rising edge of each clock after its pin
falls, and is released at the third rising edge of that clock after its pin
rises, or the fourth when the pin rises close to an edge. The minimum length
of each reset is 8 ``axi_clk`` periods (16 ``clk`` cycles). Its derivation
and the internal behaviour are given in the Bluebill-DPD Specification,
section 8. The ports are blocked as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Port
     - Blocked by
     - While blocked
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - Either reset
     - Held at 0, so no request is taken.
   * - ``s_axi_bvalid``, ``s_axi_rvalid``
     - Register reset
     - Held at 0.
   * - ``irq``
     - Register reset
     - Held at 0 from the second rising edge of ``axi_clk`` after the pin
       falls.
   * - ``lpb_valid``, ``ref_valid``
     - Core reset
     - Ignored.
   * - ``tex_valid``
     - Core reset
     - Held at 0.

A request presented while a port is blocked waits, and is taken normally in
the first cycle after the port is released. A core reset alone clears
IRQ_STATUS, so ``irq`` falls within one ``axi_clk`` period after the reset
reaches the ``clk`` domain. Work behind a port is never requested before that
work has left reset, because the ``clk`` side and the partitions leave reset
before the AXI4-Lite slave takes its first request.

10.2 Reset During a Transfer
----------------------------

The outcome of each reset alone and of both together during each kind of
transfer is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Transfer
     - Core reset alone
     - Register reset alone
     - Both resets
   * - AXI4-Lite write taken, not yet answered
     - Answered SLVERR, or OKAY when the ``clk`` side answered before the
       reset reached the slave. Every register then holds its reset value.
       A write of which only the address or the data was taken completes
       after the reset and is answered SLVERR without effect.
     - Dropped and never answered. It took effect if the ``clk`` side acted
       on it before the abort, and had none otherwise. The order is free,
       so software reads the register back.
     - Dropped and never answered. Every register holds its reset value.
   * - AXI4-Lite read taken, not yet answered
     - Answered SLVERR with data 0, or OKAY with its data when the ``clk``
       side answered first.
     - Dropped and never answered. The next read returns its own data.
     - Dropped and never answered.
   * - TAP_DATA read in flight to a partition
     - As an AXI4-Lite read. The partition's read is dropped.
     - The returned tap data is discarded, and the read is never answered.
       The next read returns its own data.
     - Dropped, and the returned data discarded.
   * - TAP_DATA write sent to a partition
     - May still land, even when answered SLVERR. Software must rewrite the
       tap.
     - Lands. The write is never answered.
     - May still land. The write is never answered.
   * - Export
     - A transfer can be taken at the first ``clk`` edge after ``rst_n``
       falls, and none after it. The burst is abandoned, EXPORT_DONE is
       not set, and the next export starts at transfer 0 after a new
       EXPORT command.
     - Goes on. EXPORT_DONE is set when transfer 31 is taken, and ``irq``
       shows it once the register reset has ended.
     - As the core reset alone.
   * - Capture
     - The window is abandoned and PHASE returns to 0. The memories hold a
       partly written window, and no CAPTURE_ERROR is set.
     - Goes on, as does the rest of the window.
     - As the core reset alone.
   * - Adaptation or clear
     - Abandoned. Taps keep the values last written, so they may be
       partly adapted or partly cleared.
     - Goes on.
     - As the core reset alone.

The taps and the contents of the loopback and reference memories are never
cleared by a reset.

11 Speed Grade 140 GBd (Release 1.2)
====================================

The 140 GBd grade has the ports, pin placement, bit maps, registers and
framing of release 1.1, and every latency and minimum length in cycles is
unchanged. Only the clock periods and the time left inside each level
differ, as given in the following table. The outside delays and the
partition's 300 ps from clock to output are those of sections 1.4 and 8.4.
The Bluebill-DPD Specification, section 14.3, derives them.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Release 1.1
     - 140 GBd
   * - ``clk`` period in ``func``
     - 984.6 ps
     - 914.2 ps
   * - ``axi_clk`` period in ``func``
     - 1,969.2 ps
     - 1,828.4 ps
   * - Inside, ``lpb_*``, ``ref_*``, ``tex_*`` (390 ps outside)
     - 564.6 ps
     - 494.2 ps
   * - Inside, ``s_axi_*``, ``irq`` (1,080 ps outside)
     - 859.2 ps
     - 718.4 ps
   * - Partition inputs, inside the partition (600 ps at the top)
     - 354.6 ps
     - 284.2 ps
   * - Partition outputs, output delay of the partition
     - 650 ps
     - 580 ps
   * - Partition outputs, top's wire and logic to its capture flop
     - 654.6 ps
     - 584.2 ps
   * - Minimum length of each reset (8 ``axi_clk`` periods)
     - 15.75 ns
     - 14.63 ns

Scan shift keeps 10 ns clocks and 4 ns outside delays.

Release 1.3 adds spare cells to the grade and changes nothing at the ports.
Release 1.4 adds bit 4 of IRQ_STATUS and IRQ_ENABLE (sections 4.1, 7.2 and
7.4) and changes nothing else at the ports. Releases 1.5 and 1.6 keep them
at this grade, and the 130 GBd top of release 1.6 has no bit 4.
