// ============================================================================
// memory_gate_xcheck.sv : memory clock gate enables known after reset
// ============================================================================
`timescale 1ns/1ps

// Bench top, with the core clock clk and the reset rst_n
`ifndef BENCH_MODULE
  `define BENCH_MODULE lane_xcheck_tb
`endif

// Memory clock gates in the design: 5 in a partition, 24 at the top
`ifndef MEMORY_GATES
  `define MEMORY_GATES 5
`endif

// ============================================================================
// Reset, gate count and verdict
// ============================================================================
module memory_gate_xcheck;

  localparam int REPORTED_FAILURES = 10;

  // Set at declaration, because the probes count in at time 0
  bit     released      = 1'b0;
  int     gates         = 0;
  int     checked_gates = 0;
  int     failures      = 0;
  longint checked_edges = 0;

  // Taken on the falling edge, so that every gate is judged from the same
  // rising edge on, the first after the bench releases rst_n
  always @(negedge `BENCH_MODULE.clk) begin
    if (`BENCH_MODULE.rst_n === 1'b1) released = 1'b1;
  end

  function automatic void unknown_enable(string gate, logic enable);
    failures++;
    if (failures <= REPORTED_FAILURES) begin
      $display("memory clock gate %s: enable is %b at %0.3f ns", gate, enable, $realtime);
    end
  endfunction

  final begin
    $display("memory clock gates: %0d found, %0d expected, %0d edges checked, %0d unknown enables",
             gates, `MEMORY_GATES, checked_edges, failures);
    if (gates != `MEMORY_GATES || checked_gates != gates || failures != 0) begin
      if (gates != `MEMORY_GATES) $display("memory clock gates: count differs from the design's");
      if (checked_gates != gates) $display("memory clock gates: %0d saw no edge after reset", gates - checked_gates);
      $error("memory clock gate check failed");
      $display("BENCH FAIL");
    end
  end

endmodule

// ============================================================================
// Probe in every clock gate cell
// ============================================================================
// Only the gates of the memory wrappers are judged. Their instance names are
// the same in the RTL and in a flattened netlist, where %m prints the escaped
// name without its backslash.
module memory_gate_probe (
  input wire clock,
  input wire enable
);

  localparam int GATE_NAMES = 9;

  localparam string MEMORY_GATE_NAMES [GATE_NAMES] = '{
    "u_ref_mem.u_gate",
    "u_tap_mem0.u_read_gate",
    "u_tap_mem0.u_write_gate",
    "u_tap_mem1.u_read_gate",
    "u_tap_mem1.u_write_gate",
    "u_lpb_mem0.u_gate",
    "u_lpb_mem1.u_gate",
    "u_lpb_mem2.u_gate",
    "u_lpb_mem3.u_gate"
  };

  string  path;
  string  gate;
  bit     memory_gate;
  longint checked_edges;

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    int last;

    path          = $sformatf("%m");
    memory_gate   = 1'b0;
    checked_edges = 0;
    foreach (MEMORY_GATE_NAMES[index]) begin
      if (contains(path, {".", MEMORY_GATE_NAMES[index], ".u_icg."})) memory_gate = 1'b1;
    end

    // Wrapper's gate instance, without the cell and the probe
    last = path.len();
    repeat (2) begin
      last--;
      while (last > 0 && path[last] != ".") last--;
    end
    gate = path.substr(0, last - 1);

    if (memory_gate) memory_gate_xcheck.gates++;
  end

  always @(posedge clock) begin
    if (memory_gate && memory_gate_xcheck.released) begin
      if (checked_edges == 0) memory_gate_xcheck.checked_gates++;
      checked_edges++;
      memory_gate_xcheck.checked_edges++;
      if (enable !== 1'b0 && enable !== 1'b1) memory_gate_xcheck.unknown_enable(gate, enable);
    end
  end

  // Self-test: +unknown_gate_enable=NAME drives that gate's enable to X from
  // the tenth edge after reset
  initial begin
    string forced;

    if ($value$plusargs("unknown_gate_enable=%s", forced)) begin
      wait (memory_gate && contains(path, {".", forced, ".u_icg."}));
      wait (checked_edges == 10);
      $display("memory clock gate %s: enable forced to X", gate);
      force ICGx1_ASAP7_75t_L.ENA = 1'bx;
    end
  end

  final begin
    if (memory_gate) $display("memory clock gate %s: %0d edges checked", gate, checked_edges);
  end

endmodule

bind ICGx1_ASAP7_75t_L memory_gate_probe u_gate_probe (
  .clock  (CLK),
  .enable (ENA)
);
