// ============================================================================
// top_xcheck_tb.sv : top outputs and register defaults after reset
// ============================================================================
`timescale 1ns/1ps

module top_xcheck_tb;

  localparam real PERIOD         = 0.9846;
  localparam int  RESET_PERIODS  = 8;
  localparam int  ACCESS_TIMEOUT = 200;

  // ==========================================================================
  // Register defaults
  // ==========================================================================
  // TAP_DATA has no reset value, so only its response is checked
  localparam int REGISTERS = 20;

  typedef struct {
    logic [11:0] address;
    string       name;
    logic [31:0] value;
    bit          has_value;
  } register_t;

  register_t registers [REGISTERS] = '{
    '{12'h000, "ID",         32'h4450_4431, 1'b1},
    '{12'h004, "CTRL",       32'h0000_0000, 1'b1},
    '{12'h008, "CMD",        32'h0000_0000, 1'b1},
    '{12'h00C, "STATUS",     32'h0000_0000, 1'b1},
    '{12'h010, "IRQ_STATUS", 32'h0000_0000, 1'b1},
    '{12'h014, "IRQ_ENABLE", 32'h0000_0000, 1'b1},
    '{12'h018, "REFUSED",    32'h0000_0000, 1'b1},
    '{12'h01C, "MU",         32'h0000_4000, 1'b1},
    '{12'h020, "REF_DELAY",  32'h0000_0010, 1'b1},
    '{12'h024, "STEP",       32'h0000_0000, 1'b1},
    '{12'h028, "POWER",      32'h0000_0000, 1'b1},
    '{12'h02C, "WINDOWS",    32'h0000_0000, 1'b1},
    '{12'h030, "REF_OFFSET", 32'h0000_0000, 1'b1},
    '{12'h034, "TAP_ADDR",   32'h0000_0000, 1'b1},
    '{12'h038, "TAP_DATA",   32'h0000_0000, 1'b0},
    '{12'h03C, "PASSES",     32'h0000_0000, 1'b1},
    '{12'h040, "MSE0",       32'h0000_0000, 1'b1},
    '{12'h044, "MSE1",       32'h0000_0000, 1'b1},
    '{12'h048, "MSE2",       32'h0000_0000, 1'b1},
    '{12'h04C, "MSE3",       32'h0000_0000, 1'b1}
  };

  localparam logic [11:0] UNMAPPED = 12'h050;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  // ==========================================================================
  // Design, idle but for register reads
  // ==========================================================================
  logic clk       = 1'b0;
  logic axi_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic axi_rst_n = 1'b0;

  logic        s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr  = '0;
  logic        s_axi_rready  = 1'b0;

  wire [19:0]  scan_out;
  wire         tex_valid;
  wire [255:0] tex_data;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire [1:0]   s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;
  wire         irq;

  dpd_ident dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out),
    .lpb_valid     (1'b0),
    .lpb_data      (256'd0),
    .ref_valid     (1'b0),
    .ref_data      (256'd0),
    .tex_valid     (tex_valid),
    .tex_ready     (1'b0),
    .tex_data      (tex_data),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq)
  );

  // axi_clk is clk divided by two with rising edges aligned. Both change in
  // one process, so that no delta cycle separates the two domains.
  initial begin
    forever begin
      #(PERIOD / 2);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD / 2);
      clk     = 1'b0;
    end
  end

  // ==========================================================================
  // Control outputs, every clk cycle from the release on
  // ==========================================================================
  bit          released;
  int unsigned failures;
  int unsigned unknown_cycles;

  task automatic fail(string text);
    failures++;
    if (failures <= 20) begin
      $display("%0.0f ps: %s", $realtime * 1000.0, text);
    end
  endtask

  always @(negedge clk) begin
    if (released) begin
      if ($isunknown({tex_valid, irq, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                      s_axi_rvalid, s_axi_bresp, s_axi_rresp})) begin
        unknown_cycles++;
        fail($sformatf("unknown control output: tex_valid %b irq %b awready %b wready %b arready %b bvalid %b rvalid %b bresp %b rresp %b",
                       tex_valid, irq, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                       s_axi_rvalid, s_axi_bresp, s_axi_rresp));
      end
      if (tex_valid !== 1'b0) begin
        fail($sformatf("tex_valid is %b with no export", tex_valid));
      end
      if (irq !== 1'b0) begin
        fail($sformatf("irq is %b with no interrupt enabled", irq));
      end
    end
  end

  // ==========================================================================
  // Register read
  // ==========================================================================
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response, output bit answered);
    int unsigned waited;

    answered = 1'b0;
    @(negedge axi_clk);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;

    // Address taken at the rising edge after a cycle with arready high
    waited = 0;
    #(PERIOD / 4);
    while (s_axi_arready !== 1'b1) begin
      if (++waited > ACCESS_TIMEOUT) begin
        s_axi_arvalid = 1'b0;
        return;
      end
      @(negedge axi_clk);
      #(PERIOD / 4);
    end
    @(posedge axi_clk);
    #(PERIOD / 4);
    s_axi_arvalid = 1'b0;

    waited = 0;
    while (s_axi_rvalid !== 1'b1) begin
      if (++waited > ACCESS_TIMEOUT) begin
        return;
      end
      @(negedge axi_clk);
    end
    data     = s_axi_rdata;
    response = s_axi_rresp;
    answered = 1'b1;
    @(posedge axi_clk);
    #(PERIOD / 4);
    s_axi_rready = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    bit          answered;

    // Both resets at their minimum length, released together mid-cycle
    repeat (RESET_PERIODS) @(posedge axi_clk);
    #(PERIOD / 4);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    released  = 1'b1;

    foreach (registers[index]) begin
      axi_read(registers[index].address, data, response, answered);
      if (!answered) begin
        fail($sformatf("%s (0x%03h): no answer", registers[index].name, registers[index].address));
      end else if (response !== OKAY) begin
        fail($sformatf("%s (0x%03h): response %b", registers[index].name, registers[index].address,
                       response));
      end else if (registers[index].has_value && data !== registers[index].value) begin
        fail($sformatf("%s (0x%03h): read 0x%08h, reset value 0x%08h", registers[index].name,
                       registers[index].address, data, registers[index].value));
      end else begin
        $display("%s 0x%03h: 0x%08h", registers[index].name, registers[index].address, data);
      end
    end

    axi_read(UNMAPPED, data, response, answered);
    if (!answered || response !== SLVERR || data !== 32'd0) begin
      fail($sformatf("unmapped 0x%03h: answered %b, response %b, data 0x%08h", UNMAPPED, answered,
                     response, data));
    end

    repeat (16) @(posedge clk);
    $display("%0d axi_clk periods of reset, %0d registers read, %0d cycles with unknown outputs",
             RESET_PERIODS, REGISTERS, unknown_cycles);
    if (failures != 0) begin
      $error("%0d failures after reset", failures);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(200_000 * PERIOD);
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
