{
  "top": "dpd_lane",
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
    "rtl/lane/tap_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9846,
      "target_ns": 0.9846
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dpd_lane_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_L.v",
      "tb/lane/dpd_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=delay0",
      "+test=delay40",
      "+test=saturate",
      "+test=bigstep",
      "+test=tap_port",
      "+test=reset_mid",
      "+test=reset_mid +case=delay40",
      "+test=reset_edges",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+11",
      "+test=tap_port +verilator+rand+reset+2 +verilator+seed+23",
      "+test=rounding"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpd_lane/config.mk",
    "sdc": [
      "constraints/dpd_lane/flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
