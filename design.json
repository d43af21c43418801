{
  "top": "dpd_ident",
  "files": [
    "rtl/common/dpd_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x64_1rw.sv",
    "rtl/common/sram_32x46_1r1w.sv",
    "rtl/lane/booth_multiplier.sv",
    "rtl/lane/carry_save_adder.sv",
    "rtl/lane/compressor_tree.sv",
    "rtl/lane/dpd_lane.sv",
    "rtl/lane/error_unit.sv",
    "rtl/lane/lane_ctrl.sv",
    "rtl/lane/prefix_adder.sv",
    "rtl/lane/ref_store.sv",
    "rtl/lane/row_sum.sv",
    "rtl/lane/tap_engine.sv",
    "rtl/lane/tap_port.sv",
    "rtl/lane/tap_slice.sv",
    "rtl/top/axi_slave.sv",
    "rtl/top/capture_ctrl.sv",
    "rtl/top/capture_writer.sv",
    "rtl/top/convergence_monitor.sv",
    "rtl/top/dpd_ident.sv",
    "rtl/top/normalizer.sv",
    "rtl/top/ref_distributor.sv",
    "rtl/top/reg_file.sv",
    "rtl/top/sample_streamer.sv",
    "rtl/top/tap_exporter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9846,
      "target_ns": 0.9846
    },
    {
      "port": "axi_clk",
      "period_ns": 1.9692,
      "target_ns": 1.9692
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpd_ident_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_L.v",
      "tb/top/dpd_ident_tb_pkg.sv",
      "tb/top/dpd_ident_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=twowindow",
      "+test=export_sat",
      "+test=busmap",
      "+test=export",
      "+test=refusals",
      "+test=axi",
      "+test=capture",
      "+test=resets",
      "+test=sweep",
      "+test=random +verilator+rand+reset+2 +verilator+seed+5",
      "+test=random +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46",
    "dpd_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpd_ident/config.mk",
    "sdc": [
      "constraints/dpd_ident/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_update",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
