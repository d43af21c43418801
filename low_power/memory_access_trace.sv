// ============================================================================
// memory_access_trace.sv : access record of every memory macro pin
// ============================================================================

// Bench top, whose clk is the core clock
`ifndef BENCH_MODULE
  `define BENCH_MODULE dpd_lane_tb
`endif

// ============================================================================
// Run clock and trace file
// ============================================================================
module memory_access_trace;

  int     handle;
  longint cycle        = 0;
  longint rising_edges = 0;

  initial begin
    string path;

    if (!$value$plusargs("memory_trace=%s", path)) begin
      $fatal(1, "memory_access_trace: no +memory_trace=FILE");
    end
    handle = $fopen(path, "w");
    if (handle == 0) begin
      $fatal(1, "memory_access_trace: cannot write %s", path);
    end
  end

  // The cycle number moves on the falling edge, so a macro edge that follows
  // a rising clk edge through a clock gate still reads that edge's number
  always @(posedge `BENCH_MODULE.clk) begin
    rising_edges++;
  end

  always @(negedge `BENCH_MODULE.clk) begin
    cycle = rising_edges;
  end

  final begin
    $fdisplay(handle, "cycles %0d", rising_edges);
  end

endmodule

// ============================================================================
// fakeram_256x64
// ============================================================================
module ram_access_probe (
  input wire        clk,
  input wire        ce_in,
  input wire        we_in,
  input wire [7:0]  addr_in,
  input wire [63:0] wd_in,
  input wire [63:0] rd_out
);

  string  instance_name;
  longint edges;
  bit     pending;
  longint cycle;
  string  fields;

  initial begin
    string path;
    int    last;

    path = $sformatf("%m");
    last = path.len() - 1;
    while (last > 0 && path[last] != ".") last--;
    instance_name = path.substr(0, last - 1);
    edges         = 0;
    pending       = 1'b0;
  end

  // Inputs are taken at the edge and the read data half a cycle later
  always @(posedge clk) begin
    edges++;
    if (ce_in !== 1'b0) begin
      cycle   = memory_access_trace.cycle;
      fields  = $sformatf("en=%b addr=%h we=%b wdata=%s wmask=-", ce_in, addr_in, we_in,
                          we_in === 1'b0 ? "-" : $sformatf("%h", wd_in));
      pending = 1'b1;
    end
  end

  task automatic write_record();
    $fdisplay(memory_access_trace.handle, "%0d %s clk %s rdata=%h", cycle, instance_name, fields, rd_out);
    pending = 1'b0;
  endtask

  always @(negedge `BENCH_MODULE.clk) begin
    if (pending) write_record();
  end

  final begin
    if (pending) write_record();
    $fdisplay(memory_access_trace.handle, "edges %s clk %0d", instance_name, edges);
  end

endmodule

// ============================================================================
// fakeregfile_32x46
// ============================================================================
module register_file_access_probe (
  input wire        rclk,
  input wire        ren_in,
  input wire [4:0]  raddr_in,
  input wire [45:0] rdata_out,
  input wire        wclk,
  input wire        wen_in,
  input wire [4:0]  waddr_in,
  input wire [45:0] wdata_in,
  input wire [45:0] wmask_in
);

  string  instance_name;
  longint read_edges;
  longint write_edges;
  bit     read_pending;
  longint read_cycle;
  string  read_fields;

  initial begin
    string path;
    int    last;

    path = $sformatf("%m");
    last = path.len() - 1;
    while (last > 0 && path[last] != ".") last--;
    instance_name = path.substr(0, last - 1);
    read_edges    = 0;
    write_edges   = 0;
    read_pending  = 1'b0;
  end

  // Read port
  always @(posedge rclk) begin
    read_edges++;
    if (ren_in !== 1'b0) begin
      read_cycle   = memory_access_trace.cycle;
      read_fields  = $sformatf("en=%b addr=%h we=- wdata=- wmask=-", ren_in, raddr_in);
      read_pending = 1'b1;
    end
  end

  task automatic write_read_record();
    $fdisplay(memory_access_trace.handle, "%0d %s rclk %s rdata=%h", read_cycle, instance_name, read_fields,
              rdata_out);
    read_pending = 1'b0;
  endtask

  always @(negedge `BENCH_MODULE.clk) begin
    if (read_pending) write_read_record();
  end

  // Write port
  always @(posedge wclk) begin
    write_edges++;
    if (wen_in !== 1'b0) begin
      $fdisplay(memory_access_trace.handle, "%0d %s wclk en=%b addr=%h we=%b wdata=%h wmask=%h rdata=-",
                memory_access_trace.cycle, instance_name, wen_in, waddr_in, wen_in, wdata_in, wmask_in);
    end
  end

  final begin
    if (read_pending) write_read_record();
    $fdisplay(memory_access_trace.handle, "edges %s rclk %0d", instance_name, read_edges);
    $fdisplay(memory_access_trace.handle, "edges %s wclk %0d", instance_name, write_edges);
  end

endmodule

// ============================================================================
// Probes in every macro
// ============================================================================
bind fakeram_256x64 ram_access_probe u_access_probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in),
  .rd_out  (rd_out)
);

bind fakeregfile_32x46 register_file_access_probe u_access_probe (
  .rclk      (rclk),
  .ren_in    (ren_in),
  .raddr_in  (raddr_in),
  .rdata_out (rdata_out),
  .wclk      (wclk),
  .wen_in    (wen_in),
  .waddr_in  (waddr_in),
  .wdata_in  (wdata_in),
  .wmask_in  (wmask_in)
);
