.. ============================================================================
.. eco-new-registers.rst : the ECO stage on a test patch with new registers
.. ============================================================================

===========================================================
2026-12-23: ECO Stage on a Test Patch with New Registers
===========================================================

ECO1 adds no register, so the part of the ECO stage
(``flow/dpd_ident/eco1.tcl``) that makes a new register, clocks it and puts
it into a scan chain was not run by release 1.1. The stage first only
stopped and named such a register. Commit 359c775 adds that part, and this
record gives its first runs on a test patch. The test patch is not a
release, and nothing of it is signed off.

The Test
========

``eco/tests/stitch.patch`` changes two lines of the released RTL:

- ``irq_level`` of the register file is registered on the register file's
  gated clock (a new register on ``clk``).
- The interrupt output of the AXI4-Lite slave gets a second stage on
  ``axi_clk`` (a new register ``irq_stage``, and a changed ``irq``).

``make eco-stitch-test`` copies the files that git tracks to
``build/eco_stitch_test``, rebuilds release 1.0 there from the RTL, and runs
the ECO flow of ``mk/eco.mk`` with ``ECO1_PATCHES=eco/tests/stitch.patch``:
the patched copy's synthesis, the endpoint comparison, the ECO stage, the
released timing ECO and the finish. It then runs the scan shift simulation
of all 20 chains and the equivalence proof of the final netlist against the
patched RTL, and checks that the stage's report puts the ``clk`` register in
one of chains 0 to 2 and the ``axi_clk`` register in chain 3. CI runs it on
every landing, in about five minutes.

Run at Commit 148432b
=====================

The run started from an empty ``build/eco_stitch_test`` and took 4 minutes
44 seconds. The endpoint comparison found one changed and two new
endpoints::

    changed {u_axi_slave.irq$_DFF_P_/D}
    new {u_axi_slave.irq_stage$_DFF_P_/D}
    new {u_reg_file.irq_level$_DFF_P_/D}

The stage's report (``build/dpd_ident_eco1/reports/eco1.txt`` of the copy)
gives the following::

    eco1: 3 endpoints, patched cone 6 cells and 11 leaves, routed cone 6 cells, 2 new registers
    eco1: 6 cells added, 3 cells of the old cones removed
    eco1: 2 new registers put into their chains
    eco1: 24 nets touched, wires of 16 removed for the router

    new registers
      u_axi_slave.irq_stage$_DFF_P_   SDFHx1_ASAP7_75t_R  chain 3 position 52, clock from u_axi_slave.req_wdata\[22\]$_DFFE_PP_
      u_reg_file.irq_level$_DFF_P_    SDFHx1_ASAP7_75t_R  chain 0 position 16, clock from u_reg_file.tap_wr_data\[4\]$_SDFFE_PP0P_

Both registers are scan twins (SDFH) of the synthesized DFFHQN. Each took
the leaf clock net and the scan enable net of the nearest register on its
clock net in the patched netlist, and went into the chain right after that
register. The 24 routed nets include both leaf clock nets that gained a
register. Detailed routing left 0 markers at the ECO stage and at the
finish. The chains after the stage are the released ones with one register
more in chains 0 and 3, with the same ends::

    chain  0  clk       1958 flops  u_reg_file.tap_wr_data\[19\]$_SDFFE_PP0P_ ... u_sample_streamer.smp_data\[31\]$_DFF_P_
    chain  1  clk       1957 flops  u_sample_streamer.smp_data\[34\]$_DFF_P_ ... u_capture_writer.data_q\[159\]$_DFF_P_
    chain  2  clk       1958 flops  u_capture_writer.data_q\[184\]$_DFF_P_ ... u_tap_exporter.g_entry\[3\].entry_q\[206\]$_DFF_P_
    chain  3  axi_clk    102 flops  u_rst_core_axi_sync.rst$_DFF_P_ ... u_axi_slave.rdata_q\[5\]$_DFFE_PP_

The scan shift simulation of the final netlist passed with all 20 chains
(12,407 flops, two more than release 1.0), and the equivalence proof of the
final netlist against the patched RTL gave EQUIVALENT.

The released timing ECO found nothing to repair. In the function mode its
worst slacks were those of release 1.0's top, setup +13.9 ps at SS and hold
+18.3 ps at FF. In the shift mode setup at SS was +739.7 ps, against
+738.9 ps in release 1.0, and hold at FF +18.3 ps as in release 1.0. The
new registers' own paths were not reported one by one.

A Broken Insertion
==================

To see the chain check fail, the scratch copy's ``eco1.tcl`` was changed
once by hand so that the register after the insertion point kept the old
scan net instead of taking the new register's output, and the stage was
run again with the test patch. It stopped with::

    Error: eco1.tcl, 536 eco1: scan chain 0 breaks after 17 flops

This was run once, outside make, and the change was not kept.

What Was Not Run
================

- The timing ECO's repair branch after a functional patch of the top:
  nothing missed its margins here or in ECO1. The same stage
  (``flow/dpd_ident/eco.tcl``, procedures in ``flow/common/eco.tcl``)
  repaired hold on the released top's own layout (2,164 nets touched,
  ``runs/closure-eco.rst``) and in the partition (587 nets); its setup and
  slew/capacitance branches have not run at any level.
- A new register whose clock net in the patched netlist carries no
  register of the released one (a new clock gate): the stage stops and
  names it, and no test patch makes one.
- A register that only the released netlist has: the stage stops and names
  it; no test patch removes one.
- Sign-off of the test's database: it is not a release.
