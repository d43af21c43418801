==============================
Bluebill-DPD Integration Notes
==============================

1 Design
========

Bluebill-DPD is delivered as one hard block, ``dpd_ident``, in ASAP7. It
holds four instances of the hardened partition ``dpd_lane`` (one per output
lane), four loopback memories and the top's own logic. The block abuts the
transmit DSP on its west edge, where all wide ports lie, and takes its
register port, clocks, resets and scan on the north edge. The south and east
edges carry no pins. Its function, clocks and resets are given in the
Bluebill-DPD Specification, and its ports and registers in the
Bluebill-DPD Interface Specification.

Coordinates are in microns from the south-west corner of the level named.
Outline, pins and placements are read from the routed DEF of each level in
the release run and from the partition's abstract. A measured figure names
its source in brackets, and the sources are listed in section 12.

2 Outline and Placement
=======================

2.1 Outline
-----------

Both levels are rectangles with their origin at the south-west corner. The
abstracts of both levels have ``FOREIGN`` at (0, 0) and ``CLASS BLOCK`` [H].
The outlines are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - Level
     - Die (um)
     - Core (um)
     - Orientation
     - Long edge
   * - ``dpd_ident``
     - 158.76 x 317.52
     - 2.16, 2.16 to 156.60, 315.36
     - R0
     - West (2:1)
   * - ``dpd_lane``
     - 69.12 x 69.12
     - 1.08, 1.08 to 68.04, 68.04
     - R0 in the top
     - Square

The block must be placed R0, with its west edge facing the transmit DSP.
Its pins and supply straps are drawn for that orientation only.

2.2 Partitions and Memories
---------------------------

The four partitions stand in one column along the east side of the core,
with channels of 11.90 um between them. The loopback memories lie in the
middle of the west strip, one beside each partition. Their placements are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 22 22 14 16

   * - Instance
     - Master
     - Origin (um)
     - Orientation
     - Lane
   * - ``u_lane_xi``
     - ``dpd_lane``
     - 87.480, 245.376
     - R0
     - XI
   * - ``u_lane_xq``
     - ``dpd_lane``
     - 87.480, 164.352
     - R0
     - XQ
   * - ``u_lane_yi``
     - ``dpd_lane``
     - 87.480, 83.328
     - R0
     - YI
   * - ``u_lane_yq``
     - ``dpd_lane``
     - 87.480, 2.304
     - R0
     - YQ
   * - ``u_lpb_mem0`` to ``u_lpb_mem3``
     - ``fakeram_256x64``
     - x = 35.370, y = 257.040, 177.120, 95.040 and 15.120 in turn
     - MY
     - XI to YQ

2.3 Layers and Keep-outs
------------------------

The partitions use M1 to M6, with signals routed on M2 to M6 and their supply
pins on M6. The top routes signals on M2 to M7, and M8 and M9 carry power
only. M1 carries cell pins and rails at both levels.

Each abstract blocks every layer that its level uses over its whole outline.
The top's abstract therefore blocks M1 to M9, and a chip can route no wire
across the block. The partition's abstract blocks M1 to M6, which leaves M7
and above to the top. Pins sit at the die edge and reach 0.084 um into the
outline. The block needs no halo of its own at the chip level, because its
rows end at the core margin of 2.16 um inside the die edge.

Inside the top, each partition and memory keeps a halo of 2.16 um, and the
channels between partitions carry soft placement blockages. These keep-outs
belong to the block and need no action from the integrator.

3 Pins
======

3.1 West Edge
-------------

The 772 west pins are on M4, each 0.084 um deep and 0.024 um wide, at a pitch
of 0.384 um (eight M4 tracks). Slot p has its centre at y = 10.716 + 0.384 p.
The buses ``lpb_data``, ``ref_data`` and ``tex_data`` are interleaved bit by
bit in that order from the south, so bit 0 of each is at the south end. The
valid and ready pins are placed in the middle of the edge, between bits 127
and 128. The slot rule is defined in the Bluebill-DPD Interface
Specification, section 2.1, and is repeated in the following table, with bus
k = 0 for ``lpb_data``, 1 for ``ref_data`` and 2 for ``tex_data``.

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Pins
     - Slot p
     - Centre y (um)
   * - Bit b of bus k, b = 0 to 127
     - 3b + k
     - 10.716 to 157.788
   * - ``lpb_valid``, ``ref_valid``, ``tex_valid``, ``tex_ready``
     - 384 to 387
     - 158.172 to 159.324
   * - Bit b of bus k, b = 128 to 255
     - 3b + k + 4
     - 159.708 to 306.780

The bit order within each bus is the transmit DSP's (lane-interleaved,
sample-major). Bit 32s + 8l + b of ``lpb_data`` and ``ref_data`` is bit b of
sample s of lane l, and bit 64i + 16l + b of ``tex_data`` is bit b of the tap
of lane l for input i, as the Bluebill-DPD Interface Specification, section
3, defines.

3.2 North Edge
--------------

The 159 north pins are on M5, each 0.024 um wide and 0.084 um deep. Within a
group they stand 0.864 um or 0.912 um apart (0.896 um on average), each on
the nearest M5 track, and the end pins of adjacent groups are 4.896 um apart.
Bit 0 of each bus is at its west end. The placement rule is defined in the
Bluebill-DPD Interface Specification, section 2.2. The groups are given from
west to east in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Group
     - Pins, west to east
     - Centre x (um)
   * - Register port
     - ``irq``, ``s_axi_araddr``, ``s_axi_arprot``, ``s_axi_arready``,
       ``s_axi_arvalid``, ``s_axi_awaddr``, ``s_axi_awprot``,
       ``s_axi_awready``, ``s_axi_awvalid``, ``s_axi_bready``,
       ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_rdata``, ``s_axi_rready``,
       ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_wdata``, ``s_axi_wready``,
       ``s_axi_wstrb``, ``s_axi_wvalid`` (113 pins)
     - 4.620 to 104.940
   * - Clocks and resets
     - ``axi_clk``, ``axi_rst_n``, ``clk``, ``rst_n``
     - 109.836, 110.748, 111.612, 112.524
   * - Test
     - ``scan_en``, ``test_mode``, then ``scan_in[c]`` and ``scan_out[c]``
       in turn for c = 0 to 19 (42 pins)
     - 117.420 to 154.140

The register port group holds its buses in name order. Within it
``s_axi_rdata`` spans 39.564 to 67.308 um and ``s_axi_wdata`` 71.820 to
99.564 um.

3.3 Partition Pins
------------------

All 296 signal pins of ``dpd_lane`` are on its west edge. Within each group
they alternate between M4 (0.084 um by 0.024 um) and M6 (0.070 um by
0.032 um), starting with M4, at an average pitch of 0.199 um on the tracks of
each layer. A further 1.0 um is added between groups, which are given from
the south in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Group
     - Pins
     - Centre y (um)
   * - Scan
     - ``scan_en``, ``scan_in[0:3]``, ``scan_out[0:3]``, ``test_mode``
     - 2.172 to 3.984
   * - Stream
     - ``smp_data[0:31]``, ``smp_first``, ``smp_valid``
     - 5.148 to 11.728
   * - Tap port
     - ``tap_rd_data[0:91]``, ``tap_rd_group``, ``tap_rd_req``,
       ``tap_rd_valid``, ``tap_wr_data``, ``tap_wr_en``, ``tap_wr_index``
     - 12.924 to 38.608
   * - Clock and reset
     - ``clk``, ``rst_n``
     - 39.852, 40.016
   * - Control
     - ``ctl_clear``, ``ctl_ref_delay``, ``ctl_start``, ``ctl_step_mant``,
       ``ctl_step_shift``
     - 41.244 to 47.824
   * - Error
     - ``err_data``, ``err_valid``
     - 49.020 to 51.420
   * - Reference
     - ``ref_addr``, ``ref_wdata``, ``ref_wen``
     - 52.620 to 66.924

4 Power
=======

4.1 Supply Pins
---------------

The block has one supply, VDD, and one ground, VSS. The supply pins of each
level are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 38

   * - Level
     - Layer
     - VDD
     - VSS
   * - ``dpd_ident``
     - M9
     - 25 straps, 2.0 um wide, centres at x = 7.32 + 6k (k = 0 to 24),
       from y = 2.151 to 315.369
     - 26 straps, 2.0 um wide, centres at x = 4.32 + 6k (k = 0 to 25),
       over the same span
   * - ``dpd_lane``
     - M6
     - 16 straps, 0.288 um wide, lower edges at y = 2.400 + 4.32k, from
       x = 1.08 to 68.04
     - 16 straps, 0.288 um wide, lower edges at y = 2.016 + 4.32k, over the
       same span

The M9 straps run north-south with VDD and VSS alternating every 3 um, so a
pad of 16 um covers two or three straps of its rail. Inside the top, M8
straps of the same pitch join M9 to the M7 straps, which run north-south
over the whole core (0.544 um wide, 8.64 um pitch) and meet the partitions'
M6 straps through via arrays at a cut pitch of 0.078 um. The chip's supply
must reach the M9 straps from above, because the abstract blocks every layer
up to M9 over the outline.

4.2 Bumps and IR Drop
---------------------

The static IR limit of 3% per rail is split between the levels, because
their drops add. A partition may drop 0.5% and the top 2.5%. The top's
figure assumes the bump array that the sign-off configuration models:

- each rail's bumps on a 50 um grid, VDD pad centres at
  (25 + 50i, 25 + 50j) and VSS pad centres at (50 + 50i, 50 + 50j), 18 pads
  a rail within the outline
- 16 um square pads on M9
- an ideal source every 2 um along each M9 strap of the pad's rail under the
  pad's footprint, 378 points a rail
- 6 mW for each ``fakeram_256x64`` and 3 mW for each ``fakeregfile_32x46``,
  as the specification's power tables give them, added to each memory's own
  Liberty power

The measured drops are given in the following table. The sum of both levels
is taken rail by rail, since the drops add.

.. list-table::
   :header-rows: 1
   :widths: 26 12 24 24 14

   * - Level
     - Share
     - VDD
     - VSS
     - Source
   * - ``dpd_lane``
     - 0.5%
     - 0.250% (1.75 mV)
     - 0.270% (1.89 mV)
     - [R]
   * - ``dpd_ident``
     - 2.5%
     - 1.689% (11.8 mV)
     - 2.148% (15.0 mV)
     - [R]
   * - Both levels
     - 3%
     - 1.939%
     - 2.418%
     - [R]

The top's worst points lie over the partitions, on VDD over ``u_lane_xi``
at (122.04, 280.32) and on VSS over ``u_lane_yq`` at (122.04, 36.864).

A chip whose bumps are sparser, offset from this grid or not over these
straps does not have this figure. Its drop must be analysed again with the
chip's own bump map. The source points are written by
``scripts/bump_sources.py``, which takes the pitch and pad size as options.

5 Clocks
========

5.1 Clock Pins
--------------

The block has two clocks, given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Requirement at the pin
   * - ``clk``
     - 984.6 ps
     - 10 ns
     - Driven as by a ``BUFx4_ASAP7_75t_L``.
   * - ``axi_clk``
     - 1,969.2 ps
     - 10 ns
     - ``clk`` divided by two outside the block, with its rising edges
       aligned to rising edges of ``clk`` at the pins. Driven as by a
       ``BUFx4_ASAP7_75t_L``.

Both clocks are timed as one synchronous pair, with no clock groups and no
offset between the pins. An offset at the pins comes straight off the margin
of the paths between the two clocks. The worst hold slack of the level at FF
is 18.1 ps [R], which bounds the margin of those paths.

5.2 Insertion Delay and Skew
----------------------------

Port budgets count from the mean clock arrival at a level's registers, so the
chip's tree sees the insertion delay below at each clock pin. The port skew
is the largest difference between a port register's arrival and that mean.
The figures of the clocks check are given in the following table, in ps at
SS, TT and FF.

.. list-table::
   :header-rows: 1
   :widths: 26 14 22 24 14

   * - Clock
     - Port registers
     - Mean arrival
     - Port skew
     - Source
   * - ``clk`` at the top
     - 807
     - 317.1, 241.6, 198.9
     - 18.8, 15.7, 13.1
     - [R]
   * - ``axi_clk`` at the top
     - 89
     - 327.2, 240.7, 189.7
     - 0.7, 0.7, 0.9
     - [R]
   * - ``clk`` in a partition, from its pin
     - 293
     - 136.0, 100.9, 81.0
     - 13.4, 8.6, 5.5
     - [R]

The top's ``clk`` tree is balanced against the insertion delay that the
partition's timing views report. The partitions' registers see ``clk`` 15.8
to 23.2 ps at SS, 10.5 to 18.2 ps at TT and 8.5 to 16.3 ps at FF before the
mean of the top's own registers, as the flow's clock reports give them [R].

6 Resets
========

Both resets are active low and asserted asynchronously. Each is synchronized
inside the block into both clock domains, so its release needs no timing
from the chip. Every flop other than the synchronizers is reset
synchronously, so both clocks must run while a reset is low. The resets are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 20 26 40

   * - Pin
     - Minimum length
     - Clears
     - Ports blocked while active
   * - ``rst_n``
     - 8 ``axi_clk`` periods (16 ``clk`` cycles)
     - All ``clk`` control state and registers, and the partitions. Taps,
       memory contents and the AXI4-Lite slave are kept.
     - Capture and export ports, and AXI4-Lite requests.
   * - ``axi_rst_n``
     - 8 ``axi_clk`` periods (16 ``clk`` cycles)
     - The AXI4-Lite slave and ``irq``. The ``clk`` side of the register
       crossing is aborted.
     - AXI4-Lite requests and responses.

The length counts from the pin falling and covers every stage, handshake and
pipeline that the reset clears, as derived in the Bluebill-DPD Specification,
section 8.3. A partition enters and leaves reset 2 ``clk`` cycles after the
top's ``clk`` logic. The constraints bound the path from each reset pin to its
synchronizers to one ``clk`` period (984.6 ps) and check no hold or removal at
the pins. With ``test_mode`` high the synchronizers are bypassed and the pins
reset the logic directly, so the tester must hold both resets high while it
shifts.

7 Port Budgets
==============

The constraints of each mode give the delays outside the block as below,
counted from the mean clock arrival at the port registers (section 5.2).
Every minimum delay is 0, so hold is met with an input that changes at the
clock edge. The budgets are given by interface in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 12 10 16 16 20

   * - Ports
     - Clock
     - Mode
     - Outside delay
     - Load, driver
     - Time left inside
   * - ``lpb_*``, ``ref_*``, ``tex_*``
     - ``clk``
     - both
     - 390 ps
     - 4 fF, BUFx2
     - 564.6 ps
   * - ``s_axi_*``, ``irq``
     - ``axi_clk``
     - both
     - 1,080 ps
     - 10 fF, BUFx2
     - 859.2 ps
   * - ``scan_in``, ``scan_out``, chains 0 to 2 and 4 to 19
     - ``clk``
     - ``shift``
     - 4 ns
     - 10 fF, BUFx2
     - 5.97 ns
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``axi_clk``
     - ``shift``
     - 4 ns
     - 10 fF, BUFx2
     - 5.97 ns
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - both
     - 390 ps
     - BUFx2
     - Constant in each mode

Every wide port is registered at its pin, and every AXI4-Lite output and
``irq`` is driven by an ``axi_clk`` flop. In ``func`` the scan ports are idle
and are timed at 390 ps (``clk`` chains) or 1,080 ps (chain 3). Inside the
block, the partition boundary has its own budgets of 600 ps for inputs and
650 ps for outputs, which the Bluebill-DPD Interface Specification, section
8.4, derives.

8 Scan
======

Scan shift is its own mode, ``shift``, with ``scan_en`` and ``test_mode``
both high and both clocks at 10 ns. In ``func`` both are low. Every flop but
the two stages of each reset synchronizer is an SDFH scan flop, which passes
its state on from its QN output, so each flop inverts. No chain mixes clocks,
so no lockup latch is needed. The chains are given in the following table,
where the polarity tells whether ``scan_out`` shows the value shifted in or
its complement.

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 16 20

   * - Chains
     - Level
     - Clock
     - Flops
     - Polarity
   * - 0, 1
     - ``dpd_ident``
     - ``clk``
     - 1,957 each
     - inverted
   * - 2
     - ``dpd_ident``
     - ``clk``
     - 1,958
     - true
   * - 3
     - ``dpd_ident``
     - ``axi_clk``
     - 101
     - inverted
   * - 4 to 7
     - ``u_lane_xi``
     - ``clk``
     - 402 each
     - true
   * - 8 to 11
     - ``u_lane_xq``
     - ``clk``
     - 402 each
     - true
   * - 12 to 15
     - ``u_lane_yi``
     - ``clk``
     - 402 each
     - true
   * - 16 to 19
     - ``u_lane_yq``
     - ``clk``
     - 402 each
     - true

The longest chain takes 1,958 shift cycles, 19.58 us at 10 ns. Lengths and
polarities are those traced by the scan shift check, which shifted a pattern
through all 20 chains of the routed netlists, 12,405 flops in all [R].

9 Hand-off Views
================

9.1 Releases
------------

Release 1.0 is commit a5896ec. Release 1.1 is the top after ECO1, in
which a STOP cancels an armed capture whose loopback snapshot has not
started. It is commit 851d84c, signed off by the whole run c2 of that
commit. Its layout is an ECO on the routed top of release 1.0, and it holds
the partition of release 1.0 unchanged. The commits and sign-off runs of
every release are given in section 18. The current release is collected by

    make handoff

after ``make signoff``. An earlier release's target, ``make
handoff-release-R``, also needs the sign-off runs of its levels. The
command builds no layout. It writes each top's abstract and its timing
views at SS, TT and FF from the routed database, one corner a session,
writes the self-contained constraints of section 9.3, and copies every view
into one folder a design, as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Release
     - Partition
     - Top
   * - 1.0
     - ``build/handoff/release-1.0/dpd_lane``
     - ``build/handoff/release-1.0/dpd_ident``
   * - 1.1
     - ``build/handoff/release-1.1/dpd_lane``, the same files as release
       1.0's, written at commit 851d84c to 7068d33
     - ``build/handoff/release-1.1/dpd_ident``, the top after ECO1, written
       at commit 851d84c to 7068d33
   * - 1.2
     - ``build/handoff/release-1.2/dpd_lane``, the 140 GBd partition, written
       at commit 21803f0 only
     - ``build/handoff/release-1.2/dpd_ident``, the 140 GBd top (section 13),
       written at commit 21803f0 only
   * - 1.3
     - ``build/handoff/release-1.3/dpd_lane``, the 140 GBd partition with
       spare cells
     - ``build/handoff/release-1.3/dpd_ident``, the 140 GBd top with spare
       cells (section 14)
   * - 1.4
     - ``build/handoff/release-1.4/dpd_lane``, the same files as release
       1.3's, written at commit 0ece439 to 7068d33
     - ``build/handoff/release-1.4/dpd_ident``, the 140 GBd top after ECO2
       (section 15), written at commit 0ece439 to 7068d33
   * - 1.5
     - ``build/handoff/release-1.5/dpd_lane``, the low-power partition,
       written at commit 7068d33
     - ``build/handoff/release-1.5/dpd_ident``, the low-power top (section
       16), written at commit 7068d33
   * - 1.6
     - ``build/handoff/release-1.6/130gbd/dpd_lane``, release 1.0's
       partition, and ``build/handoff/release-1.6/140gbd/dpd_lane``, release
       1.5's low-power partition
     - ``build/handoff/release-1.6/130gbd/dpd_ident`` and
       ``build/handoff/release-1.6/140gbd/dpd_ident``, the two tops with the
       capture mend (section 17)

The design keeps its name, ``dpd_ident``, in every release, so the views of
a release replace those of the release before at the chip without a change
of instance or cell name.

9.2 Files
---------

The files of each folder are given in the following table, with BLOCK the
design's name.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``BLOCK.gds``
     - Final layout. The top's holds the four partitions' layouts. The
       register files carry their LEF pins as M4 shapes, and the 256x64
       memories are empty cells.
   * - ``BLOCK.lef``
     - Abstract.
   * - ``BLOCK_SS.lib``, ``BLOCK_TT.lib``, ``BLOCK_FF.lib``
     - Timing views. The partition's are the ones each top was placed and
       signed off with.
   * - ``BLOCK.v``
     - Final netlist.
   * - ``BLOCK_synthesis.v``, ``BLOCK_placed.v``, ``BLOCK_eco.v``
     - Netlists of synthesis, detailed placement and the ECO stage. The top
       of release 1.1 has ``BLOCK_synthesis.v`` only, synthesized from the
       patched RTL, because its layout starts from the routed database.
   * - ``BLOCK_SS.spef``, ``BLOCK_TT.spef``, ``BLOCK_FF.spef``
     - Parasitics of the final layout from its sign-off run.
   * - ``BLOCK_func.sdc``, ``BLOCK_shift.sdc``
     - Self-contained constraints of each mode, times in ps (section 9.3).
   * - ``cell_list_report.txt``
     - Excluded instances in each netlist above, and the cells that the
       list removes from the kit, by rule.
   * - ``manifest.txt``, ``SHA256SUMS``
     - Size, checksum and source of each file, and the sign-off runs that
       read the same file. ``sha256sum -c SHA256SUMS`` checks a copy.

The collection stops, and leaves no folder, when a view is missing or empty
or names another design, when a GDS has a cell with no shapes other than
the 256x64 memory (which the kit has without a layout) or the wrong number
of partitions or memories, when a view differs from the file that a sign-off
run read, when a netlist is missing or holds an excluded cell, when an SDC
fails its read (section 9.3), or when a file of the partition differs from
the one of the same name in release 1.0.

In the release run of release 1.0 the first collection stopped at the
partition, because the check then refused every empty cell::

    handoff dpd_lane: build/dpd_lane/flow/5_final.gds has cells with no shapes under dpd_lane: fakeram_256x64

The check now allows that memory as a black box and names it in each
manifest, and the second collection on the same files wrote 15 files for
each level, whose checksums ``sha256sum -c`` confirmed [H]. The integrator
merges the 256x64 memory's own GDS over its LEF outline at both levels.

9.3 Self-contained Constraints
------------------------------

The constraints in the repository take their port delays from the mean
clock arrival at the level's registers through a procedure of the sign-off
command's installation, which a chip's timer does not have. The handed-off
SDCs carry no such call. ``scripts/handoff_sdc.tcl`` times the routed level
at SS, TT and FF together with the sign-off parasitics, takes for each clock
the register whose clock pin lies nearest the mean arrival at every corner,
and writes a copy of each mode's SDC in which that pin stands as the
``-reference_pin`` of every port delay on the clock. The first lines of each
copy name the generator and its inputs. Both modes use the same pins, since
the tree is the same in each.

Each copy is then read by OpenSTA with the level's final netlist and the
kit's, memories' and partition's Liberty views. Any warning or error of the
read, such as an object that matches nothing or an unknown command, and any
file that the SDC sources stop the collection. ``make handoff-sdc-selftest``
shows that a misspelled pin, a kept source line of the procedure and a call
of it left in each fail the read.

The reference registers of release 1.0 are given in the following table,
with the distance of each register's arrival from the mean at SS, TT and FF
[S]. The top of release 1.1 picks its own from its own layout, and in run
c2 it picked the same two registers as release 1.0's top.

.. list-table::
   :header-rows: 1
   :widths: 14 12 46 28

   * - Level
     - Clock
     - Reference register clock pin
     - From the mean (ps)
   * - ``dpd_lane``
     - ``clk``
     - ``u_tap_engine.g_slice[0].u_tap_slice.u_filter_multiplier.product[2]$_DFF_P_/CLK``
     - -0.29, -0.03, +0.32
   * - ``dpd_ident``
     - ``clk``
     - ``u_tap_exporter.g_entry[4].entry_q[41]$_DFF_P_/CLK``
     - +0.07, -0.01, -0.05
   * - ``dpd_ident``
     - ``axi_clk``
     - ``u_axi_slave.rdata_q[2]$_DFFE_PP_/CLK``
     - -0.01, -0.01, +0.01

Sign-off reads one corner a session and so takes, at each corner, the
register nearest that corner's mean, which is a different register from the
one above. The difference is small. Timed at SS and FF with the sign-off
parasitics, the worst setup and hold paths from ``lpb_data[0]``,
``s_axi_wdata[0]`` and to ``tex_data[0]``, ``s_axi_rdata[0]`` of the top
had slacks within 0.46 ps of those under the repository's constraints (at SS
from ``lpb_data[0]``, setup 301.6 ps against 302.1 ps). In the partition,
paths from ``smp_data[0]`` and ``ctl_start`` and to ``err_data[0]`` and
``tap_rd_valid`` at SS were within 0.31 ps for setup and 0.89 ps for hold
[S].

10 Estimates
============

The memories' Liberty views are typical only, and the constraints derate
their cell delays by 10% either way at every corner. These figures rest on
them and are estimates:

- the setup and hold slack of paths that start or end at a memory, and so
  each level's worst slack [R]
- power (167.6 mW for the top on the workload at TT, and 31.6 mW for each
  partition [R]) and the static IR drops of section 4.2
- the clock arrival at the memories' clock pins, which the register figures
  of section 5.2 leave out

The arcs of the timing views start or end at flops, because every
functional input is registered at its pin and every output is driven by a
flop. No arc passes through a memory, so the views do not rest on the memory
views.

11 Open Items
=============

Every level of every release passed sign-off with SIGNOFF PASS in the runs
that section 18 names. The points that remain open are given in section
18.8, each with its figures and the releases that it concerns.

12 Sources of Figures
=====================

The measured figures of this document come from the runs of the following
table. Those tagged [R] and [H] were made on a clean checkout of commit
8943034 on 2026-12-23, in one build folder. The release runs judged the same
routed layouts as run c1, since the layout files and their checksums in the
release reports are the ones that run c1 built. The runs tagged [S] read a
build of release 1.0 with the same layouts, and the draws [D] read layout
files with the same checksums.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Tag
     - Run
     - Record
   * - [R]
     - Run c1, ``make signoff SIGNOFF_ARGS=--record``, which rebuilt both
       levels to GDS and ran the sign-off command and the project's own
       checks. Then the release runs ``signoff run --release
       signoff/dpd_lane.toml`` and ``signoff run --release
       signoff/dpd_ident.toml``.
     - ``build/signoff_steps/``, ``build/flat/summary.txt``,
       ``build/BLOCK/reports/``, ``build/BLOCK/scan_shift/``,
       ``build/signoff/BLOCK/report.json``
   * - [H]
     - ``make handoff`` after the release runs, run twice: the first
       collection stopped on the empty memory cell, the second, with the
       memory allowed as a black box, wrote both folders
     - ``build/handoff/BLOCK/manifest.txt``, ``build/handoff/reports/``
       (now ``build/handoff/release-1.0/BLOCK/``)
   * - [S]
     - ``make handoff-sdc-dpd_lane`` and ``make handoff-sdc-dpd_ident`` on
       the routed layouts of release 1.0, with the parasitics of new
       sign-off runs of both levels (SIGNOFF PASS), and the ports' worst
       paths timed in OpenROAD under each SDC, one corner a session
     - ``build/handoff/sdc/``, ``build/handoff/logs/``
   * - [D]
     - The top's DRC alone, ``signoff run signoff/dpd_ident.toml --only
       drc --seed N`` for N = 1 to 3, on the routed top of release 1.0
       (``make drc-draw-N``)
     - ``build/drc_seedN/markers.txt``, ``runs/excerpts/drc_seedN_markers.txt``
   * - [E]
     - DRC alone on other draws, in the build of run c8 (commit 33e43ed,
       layouts byte for byte those of run c7 and, for releases 1.0 and
       1.1, of their sign-off): ``make drc-draw-N
       DRC_CONFIG=signoff/dpd_ident_140gbd.toml`` for N = 1 to 5, and
       ``signoff/dpd_lane.toml`` and ``signoff/dpd_lane_140gbd.toml`` for
       N = 1 to 5; windows counted by ``make drc-coverage``
     - ``runs/drc-draws.rst``, ``runs/excerpts/drc_140gbd_seedN_markers.txt``,
       ``runs/excerpts/drc_*coverage.txt``

13 Speed Grade 140 GBd (Release 1.2)
====================================

13.1 What Changes at the Chip
-----------------------------

Release 1.2 is the block of release 1.1 for a 140 GBd carrier. Its
function, registers, ports, pin positions and layers, outlines, partition
places and bump model are release 1.1's, so it replaces release 1.1 at the
chip without a floorplan change. The design keeps its names, ``dpd_ident``
and ``dpd_lane``. The clocks are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Clock
     - Release 1.1
     - Release 1.2
   * - ``clk``
     - 984.6 ps (1.0156 GHz)
     - 914.2 ps (1.09375 GHz)
   * - ``axi_clk``, ``clk`` divided by two, rising edges aligned
     - 1,969.2 ps
     - 1,828.4 ps
   * - Scan shift, both clocks
     - 10 ns
     - 10 ns

An integrator swaps every view of both levels, as given in the following
table. Each file lies in ``build/handoff/release-1.2/DESIGN/`` under the
names of section 9.2.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Files
     - Change against release 1.1
   * - GDS, netlists, SPEF
     - New layouts of both levels, built afresh for the clock.
   * - LEF
     - The same outline, pin names, layers and positions at both levels
       (``make compare-abstracts-LEVEL``) [G]. The partition's LEF is the
       released one byte for byte.
   * - Liberty, SS, TT and FF
     - New arcs of both levels at the new clock. The partition's clock
       insertion is about 25 ps shorter at SS.
   * - Self-contained SDCs
     - The grade's periods, the reset bound of one ``clk`` period
       (914.2 ps) and the partition output budget of 580 ps.

The port budgets are those of section 7 with the shorter periods. A wide
port keeps 494.2 ps inside the block and an AXI4-Lite port 718.4 ps
(Bluebill-DPD Interface Specification, section 11). The minimum reset
length stays 16 ``clk`` cycles, 14.63 ns at the new clock.

13.2 Power and IR Drop
----------------------

The memories draw 6.5 mW for each ``fakeram_256x64`` and 3.25 mW for each
``fakeregfile_32x46`` in the IR analysis, 140/130 of the figures of
section 4.2. The sign-off figures of the grade are given in the following
table. They rest on the memories' typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``dpd_lane``
     - ``dpd_ident``
     - Source
   * - Power, workload at TT
     - 33.9 mW
     - 180.3 mW
     - [G]
   * - Static IR drop, worst rail (share)
     - 0.29% (0.5%)
     - 2.31% (2.5%)
     - [G]
   * - Both levels (limit 3%)
     - 2.60%
     -
     - [G]

The bump model of section 4.2 is unchanged, so a chip that meets it for
release 1.1 meets it for release 1.2 with the figures above.

13.3 Sources
------------

The figures tagged [G] come from run c7, ``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout of commit 21803f0, which built
and signed off all five levels, and from ``make handoff`` on its build
(``runs/release-1.2.rst``).

14 Spare Cells (Release 1.3)
============================

14.1 What Changes at the Chip
-----------------------------

Release 1.3 is release 1.2 with groups of spare cells in the base layers of
both levels, so that a later change can be made on metal and via layers
alone. Nothing changes at the boundary. The ports, pin positions and layers,
outlines, partition places, bump model, clocks and port budgets are those of
release 1.2 (section 13), and the design keeps its names, ``dpd_ident`` and
``dpd_lane``. The abstracts of both levels are equal to release 1.1's, which
``make compare-abstracts-LEVEL`` checks for each level. Release 1.3
supersedes release 1.2 at the same grade. Release 1.2's hand-off stays at
its own commit, 21803f0, and later commits hand off release 1.3 in its place.

An integrator swaps every view of both levels, as given in the following
table. Each file lies in ``build/handoff/release-1.3/DESIGN/`` under the
names of section 9.2.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Files
     - Change against release 1.2
   * - GDS, netlists, SPEF
     - New layouts of both levels with the spare cells.
   * - LEF
     - The same outline, pin names, layers and positions as release 1.1's at
       both levels.
   * - Liberty, SS, TT and FF
     - New arcs from the new layouts, at the clocks of release 1.2.
   * - Self-contained SDCs
     - The clocks, budgets and reset bound of release 1.2, with reference
       registers picked from the new layouts (section 9.3).
   * - Spare report
     - New (section 14.2).

14.2 Spare Cells
----------------

A spare group is 16 LVT cells in one row (two INVx2, a BUFx4, two NAND2x1,
two NOR2x1, an AND2x2, an OR2x2, an XOR2x1, an AO22x1, an OA22x2, two SDFHx1,
a TIELOx1 and a TIEHIx1), 7.452 um long and 2.012 um2 in area. The groups of
each level are given in the following table. They serve no function until a
change connects them, and they count in each level's cell area,
utilization, power and IR drop.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 30 20

   * - Level
     - Groups
     - Cells
     - Spare flops
     - Area
   * - ``dpd_lane``, each instance
     - 12
     - 192
     - 24 on ``clk``
     - 24.14 um2
   * - ``dpd_ident``, own logic
     - 72
     - 1,152
     - 142 on ``clk``, 2 on ``axi_clk``
     - 144.87 um2
   * - Die
     - 120
     - 1,920
     - 238 on ``clk``, 2 on ``axi_clk``
     - 241.4 um2

The spare flops are scan flops, stitched into chains of their own clock, so
the chains of section 8 are longer. Each partition chain (4 to 19) grows from
402 to 408 flops. The top's ``clk`` chains 0, 1 and 2 grow from 1,957, 1,957
and 1,958 to 2,004, 2,005 and 2,005 flops, and chain 3 from 101 to 103.

The growth of a chain is not its spare count. The stitcher balances the
lengths of the chains of one clock, so the 142 ``clk`` spare flops of the top
lengthen chains 0 to 2 by 47, 48 and 47 flops, although all of them lie in
chain 1. Likewise each partition chain grows by 6 flops, while the
partition's 24 spare flops all lie in its chain 3. The spare flops of each chain are given in the following table, with
positions counted from ``scan_in`` and starting at 0, as the spare report of
run c9's layouts gives them.

.. list-table::
   :header-rows: 1
   :widths: 22 16 12 12 14 24

   * - Level
     - Chains
     - Clock
     - Flops
     - Spare flops
     - Spare positions
   * - ``dpd_lane``, each instance
     - 0 to 2
     - ``clk``
     - 408 each
     - 0
     - -
   * - ``dpd_lane``, each instance
     - 3 (7, 11, 15 and 19 at the top)
     - ``clk``
     - 408
     - 24
     - 58 to 387
   * - ``dpd_ident``
     - 0, 2
     - ``clk``
     - 2,004, 2,005
     - 0
     - -
   * - ``dpd_ident``
     - 1
     - ``clk``
     - 2,005
     - 142
     - 484 to 1,395
   * - ``dpd_ident``
     - 3
     - ``axi_clk``
     - 103
     - 2
     - 20, 21

The spare flops of chain 1 are spread over positions 484 to 1,395 among the
functional flops, and those of a partition over positions 58 to 387 of its
chain 3. The partition chains and chains 1 and 3 grow by an even number of
inverting flops and keep their polarity. Chains 0 and 2 grow by 47 each, so
the data that they shift out is inverted against release 1.2. The tester's
patterns must follow the new lengths and polarities.

The spare report of each level's hand-off folder lists every spare with its
group, site, place and orientation and the nets that tie its inputs, and each
spare flop's clock, chain and position from ``scan_in``. It also lists every
chain of the level with its length and its spare flops.

14.3 Metal-Only Changes at the Chip
-----------------------------------

A chip-level change that uses the spares must keep the following rules,
which the Bluebill-DPD Specification, section 15.5, gives with the kit's
layer numbers:

- The base layers stay as release 1.3 draws them: every front-end layer,
  LIG, LISD, V0 and M1, and every shape of the kit's cells, the memories and
  the filler and tap cells. Only the level's own wiring and vias from V1 and
  M2 upwards may change.
- Only spares are connected. No cell is added, moved, removed or resized, and
  no cell changes its Vt.
- The tie wires of every spare input that the change uses are cut and the
  input is reconnected. Every other spare input stays tied, and no input of
  any cell is left floating.
- A used spare flop keeps its clock, ``scan_en`` and place in its scan chain.
- No partition's base changes, whichever level the change is made at.

The four partitions are one layout placed four times, so a change inside one
partition changes all four unless that partition is given a layout of its
own. A changed level hands off its GDS, netlists, SPEF and Liberty again.
Its abstract stays valid, because a metal-only change keeps the pins and the
outline.

15 Metal-Only ECO2 (Release 1.4)
================================

15.1 What Changes at the Chip
-----------------------------

Release 1.4 is ECO2, a metal-only change of release 1.3's routed 140 GBd top,
made from its spare cells. It gives a capture that a STOP cancels an
interrupt event of its own. The level is ``dpd_ident_140gbd_eco2`` and the
design keeps its name, ``dpd_ident``. The four partitions are release 1.3's
``dpd_lane_140gbd``, unchanged, and the clocks and port budgets are those of
release 1.2 (section 13). The new register bits are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 16 8 16 10 8 42

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Function
   * - IRQ_STATUS
     - [4]
     - CANCELLED
     - RW1C
     - 0
     - Set when a STOP cancels a capture whose loopback snapshot has not
       started.
   * - IRQ_ENABLE
     - [4]
     - CANCELLED
     - RW
     - 0
     - 1 lets CANCELLED drive ``irq``.

``irq`` is 1 when any of bits 0 to 4 of IRQ_STATUS is 1 together with its
enable. Every other register and field is release 1.3's. The timing of the
set and the clear is given in the Bluebill-DPD Interface Specification,
sections 4.1, 7.2 and 7.4.

Up to release 1.3, writes to bit 4 of IRQ_ENABLE were ignored. From release
1.4 the bit is live, so software must write 0 to every bit that it does not
use. A driver that writes all ones to IRQ_ENABLE and clears only bits 0 to 3
of IRQ_STATUS would see ``irq`` stay high after the first cancel.

Nothing changes at the boundary. The ports, pin positions and layers,
outline, partition places and bump model are release 1.3's, and the top's
abstract equals release 1.3's, as run c10
checked. ECO2 changes the following mask
layers, found by comparing release 1.3's GDS with release 1.4's layer by
layer: M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0),
V4 (45/0), M5 (50/0), V5 (55/0) and M6 (60/0), with the numbers of the
kit's layer map (Bluebill-DPD Specification, section 16.5). Every front-end
and cell layer, M1, M7 to M9 and V6 to V8 are unchanged. A chip built on
release 1.3's base therefore needs new masks for these layers only.

15.2 Size of the Change
-----------------------

The change is given in the following table, against the limits of the
Bluebill-DPD Specification, section 16.4. The figures are those of run
c10.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Figure
     - ECO2
     - Limit
   * - Spare cells used
     - 16 (14 gates, 2 flops) of groups 44, 47 and 48
     - -
   * - Base-cell pins moved
     - 2 (D of ``u_reg_file.ack_rdata[4]``, A2 of the ``irq`` flop's reset
       gate ``_30001_``)
     - -
   * - Nets routed again
     - 37
     - 37
   * - Cells added, removed, moved or resized
     - 0 each
     - 0 each

The two used spare flops are ``spare_g48_sdf0`` and ``spare_g48_sdf1`` at
positions 829 and 830 of chain 1. They keep their clock, ``scan_en`` and
place in the chain, and their QN nets only gain functional loads, so all 20
chains keep the lengths and polarities of section 14.2.

15.3 Spares Left
----------------

The spares that remain for a later change are given in the following table.
The unused cells of a used group stay tied.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 16 24

   * - Level
     - Spares
     - Used by ECO2
     - Left
     - Spare flops left
   * - ``dpd_lane``, each instance
     - 192
     - 0
     - 192
     - 24 on ``clk``
   * - ``dpd_ident``, own logic
     - 1,152
     - 16
     - 1,136
     - 140 on ``clk``, 2 on ``axi_clk``

The top's 1,136 are the 69 groups that ECO2 leaves whole and the 32 unused
cells of groups 44, 47 and 48. The two ``axi_clk`` flops are those of
group 67. A later change keeps the rules of section 14.3.

15.4 Hand-off
-------------

An integrator swaps the top's views only, as given in the following table.
Each file lies in ``build/handoff/release-1.4/DESIGN/`` under the names of
section 9.2.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Files
     - Change against release 1.3
   * - Top: GDS, netlists, SPEF
     - The top after ECO2.
   * - Top: LEF
     - Equal to release 1.3's.
   * - Top: Liberty, SS, TT and FF
     - New arcs from the top after ECO2, at the clocks of release 1.2.
   * - Top: self-contained SDCs
     - The clocks, budgets and reset bound of release 1.3, with reference
       registers picked from the new layout (section 9.3).
   * - Top: spare report
     - Release 1.3's list, with each spare that ECO2 used marked.
   * - Top: changed layers
     - New. The mask layers that ECO2 changes against release 1.3.
   * - Partition, every file
     - None. The files are release 1.3's.

16 Low-Power Derivative (Release 1.5)
=====================================

16.1 What Changes at the Chip
-----------------------------

Release 1.5 is a low-power derivative of release 1.4 and drops in for it.
Each memory clock pin is driven by a clock gate of its own, opened by that
pin's access, and nothing else changes (Bluebill-DPD Specification, section
17). The levels are ``dpd_lane_140gbd_lp`` and ``dpd_ident_140gbd_lp``, and
the designs keep their names, ``dpd_lane`` and ``dpd_ident``. The function,
registers, ports, pin positions and layers, outline, partition places, bump
model, clocks and port budgets are release 1.4's, and the Bluebill-DPD
Interface Specification does not change. The partition's abstract equals
release 1.3's and the top's equals release 1.4's (outline, pins, pin order
and layers), as the abstract comparison in run l1 checked. Only the
timing views change inside, and the power and static drop fall as given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.4
     - Release 1.5
     - Change
   * - Partition power at TT, partition testbench workload
     - 34.09 mW
     - 26.50 mW
     - -22.3%
   * - Top power at TT, top testbench workload, partitions included
     - 181.33 mW
     - 139.60 mW
     - -23.0%
   * - Static drop, partition / top / combined
     - 0.29% / 2.32% / 2.61%
     - 0.21% / 1.80% / 2.02%
     - -
   * - Setup at SS, partition / top
     - +22.6 / +40.8 ps
     - +43.8 / +24.5 ps
     - -
   * - Hold at FF, partition / top
     - +15.8 / +11.6 ps
     - +15.0 / +17.4 ps
     - -

16.2 Gated Memory Clocks
------------------------

Every memory is clocked only in the cycles in which it is accessed, and
``scan_en`` opens all 24 gates. A memory test or a later memory change must
keep the following in mind.

- A memory BIST or direct-access test that drives a macro's pins must
  either raise the macro's own enable, as the functional logic does, or
  hold ``scan_en`` at 1. An edge with the enable low no longer reaches the
  macro.
- The memory clock pins hang about 15 to 57 ps after the registers of
  their level at SS (run l1), one gate later than in release 1.4. A
  timing model of a memory must keep its pin on the gate's output.
- A new memory, or a memory of another size, needs its own gate and buffer
  and the clock-tree step of the Bluebill-DPD Specification, section 17.3.
  A memory pin left on the free-running clock is no error, but it loses the
  saving.
- The Liberty views of the memories are typical only, so every power figure
  here is an estimate.

17 Capture Mend (Release 1.6)
=============================

17.1 What Changes at the Chip
-----------------------------

Release 1.6 mends the capture sequencer of both delivered tops, the 130 GBd
top of release 1.1 and the 140 GBd low-power top of release 1.5
(Bluebill-DPD Specification, section 18). A capture is now ended and failed
by its own snapshots alone, as rules 5 and 6 of the Bluebill-DPD Interface
Specification, section 4, state. In releases 1.0 to 1.5 the end or the
failure of a snapshot could be taken by the next capture in its first armed
cycle, with the effects at the ports given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - Input
     - Releases 1.0 to 1.5
     - Release 1.6
   * - Continuous mode, a capture fails and its reference takes its last
       transfer one cycle later
     - The next window's capture ends with its loopback, and the window
       adapts on up to 100 reference words of the failed capture.
     - The capture waits for its own reference.
   * - Continuous mode, a capture fails and its other snapshot falls one
       cycle later
     - A loopback snapshot rising in the first armed cycle is lost. From
       release 1.4, a STOP acted on in that cycle ends the loop without
       CANCELLED.
     - The snapshot is taken, and a STOP in that cycle cancels the capture,
       with CANCELLED at 140 GBd.
   * - A reference fails one cycle before its loopback falls, and a START
       follows at any later time
     - The new capture fails at once, with CAPTURE_ERROR.
     - The capture is armed.

Registers, ports, pin positions and layers, outlines, partition places,
bump model, clocks and port budgets are those of the releases replaced, and
the partitions are the same layouts. Each top is a new layout, so its timing
views and its figures change, as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 17 17 16 16

   * - Figure
     - Release 1.1
     - Release 1.6, 130 GBd
     - Release 1.5
     - Release 1.6, 140 GBd
   * - Setup at SS, top
     - +19.4 ps
     - +40.2 ps
     - +24.5 ps
     - +37.8 ps
   * - Hold at FF, top
     - +18.1 ps
     - +18.1 ps
     - +17.4 ps
     - +17.4 ps
   * - Flat setup at SS / hold at FF
     - +19.4 / +15.7 ps
     - +37.8 / +15.9 ps
     - +31.5 / +15.3 ps
     - +37.8 / +15.3 ps
   * - Top power at TT, top testbench workload, partitions included
     - 167.56 mW
     - 167.44 mW
     - 139.60 mW
     - 139.63 mW
   * - Static drop, top / combined
     - 2.15% / 2.42%
     - 2.15% / 2.42%
     - 1.80% / 2.02%
     - 1.80% / 2.02%
   * - Routed cells of the top's own logic
     - 26,579
     - 26,556
     - 29,600
     - 28,876

The figures of release 1.6 are those of run c13 (run record "Whole
Sign-off of Release 1.6"), whose layouts equal run m1's.

17.2 Levels
-----------

The tops keep the level names of the releases they replace,
``dpd_ident_eco1`` at 130 GBd and ``dpd_ident_140gbd_lp`` at 140 GBd, and
the design keeps its name, ``dpd_ident``. The 130 GBd top is laid out by
the released top's flow, no longer by the ECO1 stage on release 1.0's
database, so its cells are placed afresh, and it has a placed and an ECO
netlist of its own in the hand-off. Its abstract equals release 1.1's, which
is release 1.0's, and the sign-off command holds its ports, pins, pin order
and outline to release 1.0's final layout. The 140 GBd top's abstract equals
release 1.5's, which is release 1.3's. The partitions are handed off again
unchanged, and their final DEF and GDS equal those of releases 1.0 and 1.5
by the checksums that ``make signoff`` checks.

18 Releases
===========

A release is named by its commit, because a tag does not travel with the
branch. The releases are given in the following table with the runs that
signed them off.

.. list-table::
   :header-rows: 1
   :widths: 10 18 28 44

   * - Release
     - Commit
     - Sign-off
     - Levels
   * - 1.0
     - a5896ec
     - Run c1 of commit 8943034
     - ``dpd_lane`` and ``dpd_ident`` at 1.0156 GHz
   * - 1.1
     - 851d84c
     - Run c2
     - ``dpd_ident`` after ECO1, over release 1.0's ``dpd_lane``
   * - 1.2
     - 21803f0
     - Run c7, confirmed by run c8 of commit 33e43ed
     - ``dpd_lane_140gbd`` and ``dpd_ident_140gbd`` at 1.09375 GHz,
       superseded by release 1.3
   * - 1.3
     - 567b210
     - Run c9
     - ``dpd_lane_140gbd`` and ``dpd_ident_140gbd`` with spare cells
   * - 1.4
     - 0ece439
     - Run c10
     - ``dpd_ident_140gbd_eco2`` after ECO2, over release 1.3's
       ``dpd_lane_140gbd``
   * - 1.5
     - 7068d33
     - Run c11
     - ``dpd_lane_140gbd_lp`` and ``dpd_ident_140gbd_lp``, the 140 GBd
       grade with gated memory clocks
   * - 1.6
     - 7677a65
     - Run c13
     - ``dpd_ident_eco1`` over release 1.0's ``dpd_lane``, and
       ``dpd_ident_140gbd_lp`` over release 1.5's ``dpd_lane_140gbd_lp``,
       both tops with the capture mend

18.1 Release 1.0
----------------

Release 1.0 is the block at a ``clk`` period of 984.6 ps, with the levels
``dpd_lane`` and ``dpd_ident``. Its figures are those of sections 1 to 12,
from run c1 (run record "Whole Sign-off and Release Runs").

18.2 Release 1.1
----------------

Release 1.1 is release 1.0 with one functional ECO on the top (ECO1). A STOP
cancels an armed capture whose loopback snapshot has not started, and
STOP_PENDING clears at every return to PHASE 0 (Bluebill-DPD Interface
Specification, section 4.1). The change is a set of patches applied to a
copy of the source and an ECO stage on release 1.0's routed top, with a
sign-off configuration of its own. It added 66 cells, removed 9 and routed
124 nets again, against ceilings of 101, 47 and 310 (Bluebill-DPD
Specification, section 13.2), in run c2 (run record "Whole Sign-off of
Release 1.1").

18.3 Release 1.2
----------------

Release 1.2 is the 140 GBd speed grade of release 1.1's function, at a
``clk`` period of 914.2 ps (1.09375 GHz) with ``axi_clk`` at 1,828.4 ps, as
the levels ``dpd_lane_140gbd`` and ``dpd_ident_140gbd`` (section 13 and the
Bluebill-DPD Specification, section 14), and a drop-in for release 1.1. It
has release 1.1's RTL (the partition's released RTL and the top's ECO1
copy), ports, pins, outlines, layers, bump model and partition places, built
afresh from synthesis to GDS.
The grade met its period by its own synthesis and repair. The clock tree
needed a trim of the partitions' clock pins, and the top's repair a buffer at
one port (run record "Implementation of the 140 GBd Grade"). The gap list of
release 1.1 at the new period, run g0, is kept as the record of what the
grade had to close (run record "Gap List of the 140 GBd Grade").

Release 1.2 is signed off by run c7 of commit 21803f0 and confirmed by run c8
(run record "Whole Sign-off of Release 1.2"). It is superseded by release 1.3
at the same grade but stays buildable. With the spares off, both grade levels
rebuild in build folders of their own to the final DEF and GDS of runs c7 and
c8, which ``make signoff`` checks by checksum. It is not signed off again at
later commits, and its hand-off stays at its commit.

18.4 Release 1.3
----------------

Release 1.3 is release 1.2 with groups of spare cells in the base layers of
both grade levels (section 14 and the Bluebill-DPD Specification, section
15). The flow places the groups on a grid of at most 20 um pitch after the
floorplan, 12 in each partition and 72 in the top's strip, 120 groups and
1,920 cells on the die. The RTL, benches, limits, level names, outlines,
pins, layers and macro and partition places are release 1.2's.

Run c9 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit 567b210 (run record "Whole Sign-off of Release 1.3"). It rebuilt
``dpd_lane``, ``dpd_ident``, ``dpd_ident_eco1``, ``dpd_lane_140gbd`` and
``dpd_ident_140gbd`` to GDS, and release 1.2's two levels without spares. It
gave SIGNOFF PASS at each of the five levels and passed every check of the
project's own, 52 steps in all. Releases 1.0, 1.1 and 1.2 rebuilt to the
final DEF and GDS of their sign-off, ``signoff run --release`` passed on
both 140 GBd levels, and ``make handoff`` collected releases 1.0, 1.1 and
1.3. The sign-off configurations needed no entry for the spare cells,
because nothing observes them in functional mode. Runs c7 and c9 gave the
released levels the same figures.

Release 1.3 holds release 1.2's figures except those of the following table,
from runs c7 and c9. Each loss is explained in the run record "Spare Cells in
the 140 GBd Base", and every target is met.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 1.2
     - Release 1.3
     - Target
   * - Top setup at SS
     - +43.3 ps
     - +40.9 ps
     - >= 0
   * - Top hold at FF, an AXI4-Lite write-data input
     - +18.1 ps
     - +13.2 ps
     - >= 0
   * - Flat hold at FF
     - +15.7 ps
     - +9.8 ps
     - >= 0
   * - Worst ``axi_clk`` capture
     - +329.4 ps
     - +297.7 ps
     - >= 0
   * - Partition SLVT share, routed
     - 1.77%
     - 4.22%
     - <= 28%

The top views that releases 1.2 and 1.3 handed off at their commits (the
Liberty of each corner and the self-contained SDCs of
``dpd_ident_140gbd``) were written with the 130 GBd partition's timing
views, because the hand-off's view stage named the partition by the design
and not by the grade. The 140 GBd partition's views differ from them by up
to about 52 ps in a Liberty value. From release 1.4 on, ``make handoff``
times each 140 GBd top with its own grade's partition, so release 1.3's top
views collected at the head differ from those of its commit. The GDS, LEF,
netlists and SPEF are not affected. An integrator who took release 1.3's
top Liberty should take the one that ``make handoff`` writes now.

18.5 Release 1.4
----------------

Release 1.4 is ECO2 on release 1.3's routed 140 GBd top (section 15 and the
Bluebill-DPD Specification, section 16). It is commit
0ece439, signed off by run
c10. ECO2 is the first change to use the
spare cells, so the base-layer rule of the Bluebill-DPD Specification,
section 15.5, is judged for the first time at its sign-off: the sign-off
command's ``frozen`` check keeps ``base_layers`` (the same cells in the same
places, fill too) with 0 cells added, removed, moved or resized, and the
layer comparison of the Bluebill-DPD Specification, section 16.5, finds
only M2 to M6 and V1 to V5 changed. The DRC draws covered every window that
holds a used spare, a moved pin's cell or a rerouted net (run record
"Metal-Only ECO2 on the 140 GBd Top").

18.6 Release 1.5
----------------

Release 1.5 is the low-power derivative of release 1.4 (section 16 and the
Bluebill-DPD Specification, section 17). It is commit 7068d33, signed off by
run c11, one uninterrupted ``make signoff`` of that commit from a clean
checkout at all eight levels, which also checked the layouts of releases
1.0 to 1.4 by checksum (run record "Whole Sign-off of Release 1.5"). Its
levels are new layouts from a fresh synthesis, not an ECO, so no frozen
table applies, and the drop-in is held by the abstract comparison instead.

18.7 Release 1.6
----------------

Release 1.6 is the capture mend on both delivered tops (section 17 and the
Bluebill-DPD Specification, section 18). It is commit 7677a65, signed off by
run c13, one uninterrupted ``make signoff`` of that commit from a clean
checkout at its four levels, which also checked the layouts of releases 1.0,
1.2 and 1.3 and release 1.5's partition by checksum (run record "Whole
Sign-off of Release 1.6"). The tops are new layouts from a fresh synthesis.
The 130 GBd top's frozen table holds only its ports, pins, pin order and
outline to release 1.0's final layout, and the abstract comparison holds
both tops to the releases they replace. The ECO1 and ECO2 stages are no
longer built, and the tops of releases 1.1, 1.4 and 1.5 rebuild at commit
7068d33.

18.8 Open Points
----------------

The points that remain open are given in the following table, with the
releases that each concerns. The source tags are those of section 12.

.. list-table::
   :header-rows: 1
   :widths: 52 12 36

   * - Point
     - Releases
     - Figure
   * - A finished capture's done or error pulse is taken by the next capture
       in its first armed cycle (section 17.1). Release 1.6 mends the two
       delivered tops. The earlier releases keep the fault at their commits.
     - 1.0 to 1.5
     - 3 cases at the ports
   * - At 130 GBd a STOP acted on in the first armed cycle after a failure
       leaves the same registers and pins whether it cancels the capture or
       fails it a second time, because CAPTURE_ERROR is already set and the
       top has no CANCELLED. The bench part ``mend_rearm_stop`` therefore
       passes before and after the mend at that grade, and catches the
       fault only at 140 GBd. The masked failure in that cycle is caught at
       both grades by the parts that take a snapshot rising in it.
     - 1.6 at 130 GBd
     - 1 of 6 mend parts
   * - The 256x64 memories are empty cells in the GDS of every level,
       because the kit has no layout for them. The integrator merges the
       memory's own GDS over its LEF outline (section 9.2).
     - All
     - 1 in each partition, 4 in the top [H]
   * - The top's DRC checks a sample of its windows. Draws with ``--seed 1``,
       ``2`` and ``3`` on releases 1.0 and 1.1 found 42, 420 and 364 markers
       of rule M4.W.3, every one over the ``u_ref_mem`` of a partition, the
       lone via pads over the empty memory's supply bars, and none elsewhere
       (run records "Memory Shapes and Top DRC" and "DRC Draws of the Top").
       The sign-off command fills a black box with its LEF pins only at the
       level that it checks, so the partition's own run, which passes,
       stands in for its interior. A check of every window would find about
       6,160 such markers. Drawing the register files' pins in the GDS
       cleared the 216 markers of the earlier top runs. On the 140 GBd top,
       seeds 1 to 5 found 42, 420, 364, 586 and 340 such markers, all over
       the same memories and none elsewhere (runs d7 to d11). Each partition
       alone passed six draws at both grades (runs d12 and d13). Of its six windows never
       drawn, five lie mostly over the reference memory, and one over a
       register file's halo (``dpd_lane``) or over filler and 100 cells at
       the north edge (``dpd_lane_140gbd``).
     - All
     - 103 of 512 windows at the top, 36 of 49 in the partition, 0 judged
       markers in each [R]. 207 windows in four draws [D]. On the 140 GBd
       top 251 of 512 in six draws, 80 of the 256 that touch a partition.
       43 of 49 in six draws of each partition [E]
   * - The partition's control mutants are caught at exactly the bar, at
       both grades. The six survivors cannot change a port while the
       interface rules hold, so no test written from the specification can
       catch them (Bluebill-DPD Specification, section 12.5, and run record
       "Mutant Draws at the Default Seed and Seed 1").
     - All
     - 14 of 20 caught, bar 70% [R]
   * - The timing ECO stage repaired hold at every level's own layout. Its
       setup and slew and capacitance branches have never run, since nothing
       missed setup by its 10 ps margin or broke a limit. After ECO1 and in
       the ECO stage's new-register test it found nothing to repair, so no
       repair has run on a functionally patched top. The ECO stage stops on
       a register that the patch removes or that sits on a clock net with no
       released register (run records "Routed ECO and Crosstalk Buffers" and
       "ECO Stage on a Test Patch with New Registers").
     - All
     - 587 and 602 nets touched in the partitions of 130 and 140 GBd, 2,164
       and 2,311 at the tops, in run c8
   * - The spare reach figure of 25 um was set after the first top layout
       with spares, which placed a repair inverter 21.8 um from the nearest
       group, in a channel between partitions where the grid has no sites. A
       gate deeper in a channel would be held only by the measurement. The
       grid is uniform, not denser at the register port and the stream
       logic, and one group (two flops) serves ``axi_clk``, by the register
       count.
     - 1.3, 1.4
     - Worst reach 14.4 um in the partition and 21.8 um at the top, against
       25 um, in run c9
   * - The spare flops of a clock fall into one chain of that clock, because
       the stitcher keeps the flops of one clock gate together. They are in
       chain 3 of each partition and in chains 1 (``clk``) and 3
       (``axi_clk``) at the top, among the functional flops. The stitcher
       balances chain lengths by clock, so the top's chains 0 and 2 grew by
       47 flops each without holding a spare, and their shift-out data is
       inverted against release 1.2 (section 14.2).
     - 1.3, 1.4
     - Positions 58 to 387 of 408 in each partition's chain 3. At the top,
       484 to 1,395 of 2,005 in chain 1, and 20 and 21 of 103 in chain 3,
       in run c9
   * - The spare check holds each spare to the record of its insertion
       (master, place, orientation and fixed status), because the
       dont_touch mark is not written to the DEF.
     - 1.3, 1.4
     - -
   * - ECO2's cancel term carries ``~capture_complete`` as the sequencer's
       branch does, but a capture only completes after its loopback
       snapshot has started, so no port sequence reaches that term, and a
       mutant of it cannot be caught by the bench. A set and a clear of
       CANCELLED cannot meet at the ports either, so the set-over-clear
       priority is held by an RTL assertion alone (review row C3).
     - 1.4 to 1.6 at 140 GBd
     - -
   * - In a whole ``make signoff`` the ECO2 top's DRC runs on its default
       draw, which checks 13 of the 17 windows that hold the change. The
       four others were checked by draws on seeds 2 to 5 of the same layout
       (runs d14 to d17), which a later change of the ECO must draw again.
     - 1.4
     - 17 of 17 windows in five draws, 0 judged markers outside the empty
       memories
   * - The 140 GBd top's Liberty views and self-contained SDCs that releases
       1.2 and 1.3 handed off at their commits were written with the 130 GBd
       partition's timing views (section 18.4). ``make handoff`` writes them
       with the grade's own partition from release 1.4 on.
     - 1.2, 1.3
     - Up to about 52 ps in a Liberty value
   * - The self-contained hand-off SDCs of releases 1.0 and 1.1 now carry
       the grade table's numbers as plain assignments where the committed
       SDCs source that table, so their text differs from the files handed
       off before, with the same constraints.
     - 1.0, 1.1
     - -
   * - The planned 112,000 placed cells were an estimate from 24,000 cells
       a partition (Bluebill-DPD Specification, section 10.2).
     - All
     - 73,074 routed in release 1.0 [R], 72,254 in release 1.2, 75,459 with
       1,920 spares in release 1.3 (runs c7 and c9)
   * - The sign-off power of a top counts each partition at the power of
       the partition's own sign-off run, which runs on the partition
       testbench's workload, not at the partition's activity in the top's
       workload. The top's figure therefore carries the partition
       testbench's memory access rates (66.7% ``rclk``, 49.6% ``wclk``)
       where the top's run reaches 70.8% and 69.6%.
     - All
     - Release 1.6 at 140 GBd: 4 x 26.50 mW of 139.63 mW
   * - In the random-start runs of the top testbench both copies of the
       access comparison start from unknown register values, because the
       simulator ignores the random-reset option, so those two runs compare
       one start state only.
     - 1.5
     - 2 of 24 runs
