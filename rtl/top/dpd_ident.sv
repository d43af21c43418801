// ============================================================================
// dpd_ident.sv : predistortion identifier top
// ============================================================================
module dpd_ident
  import dpd_pkg::*;
(
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  // Loopback capture
  input  logic         lpb_valid,
  input  logic [255:0] lpb_data,

  // Reference capture
  input  logic         ref_valid,
  input  logic [255:0] ref_data,

  // Tap export
  output logic         tex_valid,
  input  logic         tex_ready,
  output logic [255:0] tex_data,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq
);

  // ==========================================================================
  // Signals
  // ==========================================================================
  // Resets
  logic                    rst_core;
  logic                    rst_reg;
  logic                    rst_core_axi;
  logic                    rst_axi;
  logic [3:0]              lane_rst_n;

  // Register crossing
  logic                    req;
  logic                    req_write;
  logic [11:0]             req_addr;
  logic [31:0]             req_wdata;
  logic                    ack;
  logic                    ack_error;
  logic [31:0]             ack_rdata;
  logic                    irq_level;

  // Configuration and commands
  logic                    cmd_start;
  logic                    cmd_stop;
  logic                    cmd_export;
  logic                    cmd_clear;
  logic                    continuous;
  logic                    auto_export;
  logic [15:0]             mu;
  logic [REF_DELAY_W-1:0]  ref_delay;

  // Sequencer
  logic [2:0]              phase;
  logic                    stop_pending;
  logic [31:0]             windows;
  logic                    window_done;
  logic                    export_finished;
  logic                    capture_error;
  logic                    cap_begin;
  logic                    cap_arm;
  logic                    lpb_start;
  logic                    lpb_done;
  logic                    lpb_error;
  logic                    ref_done;
  logic                    ref_error;
  logic [7:0]              ref_offset;
  logic                    power_go;
  logic                    power_done;
  logic                    step_go;
  logic                    step_done;
  logic                    adapt_go;
  logic                    adapt_done;
  logic                    export_go;
  logic                    export_done;
  logic [POWER_W-1:0]      power;
  logic [STEP_MANT_W-1:0]  step_mant;
  logic [STEP_SHIFT_W-1:0] step_shift;
  logic [11:0]             passes;
  logic [31:0]             mse [4];

  // Loopback memories
  logic [3:0]              lpb_ce;
  logic                    lpb_we;
  logic [7:0]              lpb_addr  [4];
  logic [63:0]             lpb_wdata [4];
  logic [63:0]             lpb_rdata [4];
  logic                    writer_we;
  logic [7:0]              writer_addr;
  logic [3:0]              power_ce;
  logic [7:0]              power_addr;
  logic                    stream_ce;
  logic [7:0]              stream_addr;

  // Partition ports
  logic [3:0]              smp_valid;
  logic [3:0]              smp_first;
  logic [31:0]             smp_data [4];
  logic [3:0]              ctl_start;
  logic [3:0]              ctl_clear;
  logic [STEP_MANT_W-1:0]  ctl_step_mant  [4];
  logic [STEP_SHIFT_W-1:0] ctl_step_shift [4];
  logic [REF_DELAY_W-1:0]  ctl_ref_delay  [4];
  logic [3:0]              ref_wen;
  logic [7:0]              ref_addr  [4];
  logic [63:0]             ref_wdata [4];
  logic [3:0]              tap_rd_req;
  logic [4:0]              tap_rd_group [4];
  logic [3:0]              tap_rd_valid;
  logic [91:0]             tap_rd_data [4];
  logic [3:0]              tap_wr_en;
  logic [6:0]              tap_wr_index;
  logic [TAP_W-1:0]        tap_wr_data;
  logic [3:0]              err_valid;
  logic [ERROR_W-1:0]      err_data [4];
  logic                    export_rd_req;
  logic [4:0]              export_rd_group;
  logic [3:0]              register_rd_req;
  logic [4:0]              register_rd_group;

  // ==========================================================================
  // Resets
  // ==========================================================================
  // rst_n reaches both clock domains, and axi_rst_n too, so that the clk side
  // of the register crossing can be aborted by a register-port reset alone.
  reset_sync u_rst_core_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  reset_sync u_rst_reg_sync (
    .clk       (clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst       (rst_reg)
  );

  reset_sync u_rst_core_axi_sync (
    .clk       (axi_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (rst_core_axi)
  );

  reset_sync u_rst_axi_sync (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst       (rst_axi)
  );

  // Partition resets, one register beside each partition
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    always_ff @(posedge clk) begin
      lane_rst_n[lane] <= ~rst_core;
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================
  axi_slave u_axi_slave (
    .axi_clk       (axi_clk),
    .rst_axi       (rst_axi),
    .rst_core      (rst_core_axi),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_error     (ack_error),
    .ack_rdata     (ack_rdata),
    .irq_level     (irq_level),
    .irq           (irq)
  );

  reg_file u_reg_file (
    .clk             (clk),
    .rst_core        (rst_core),
    .rst_reg         (rst_reg),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .scan_en         (scan_en),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_error       (ack_error),
    .ack_rdata       (ack_rdata),
    .irq_level       (irq_level),
    .cmd_start       (cmd_start),
    .cmd_stop        (cmd_stop),
    .cmd_export      (cmd_export),
    .cmd_clear       (cmd_clear),
    .continuous      (continuous),
    .auto_export     (auto_export),
    .mu              (mu),
    .ref_delay       (ref_delay),
    .phase           (phase),
    .stop_pending    (stop_pending),
    .step_mant       (step_mant),
    .step_shift      (step_shift),
    .power           (power),
    .windows         (windows),
    .ref_offset      (ref_offset),
    .passes          (passes),
    .mse             (mse),
    .window_done     (window_done),
    .export_finished (export_finished),
    .capture_error   (capture_error),
    .tap_rd_req      (register_rd_req),
    .tap_rd_group    (register_rd_group),
    .tap_rd_valid    (tap_rd_valid),
    .tap_rd_data     (tap_rd_data),
    .tap_wr_en       (tap_wr_en),
    .tap_wr_index    (tap_wr_index),
    .tap_wr_data     (tap_wr_data)
  );

  // ==========================================================================
  // Window sequencer
  // ==========================================================================
  capture_ctrl u_capture_ctrl (
    .clk             (clk),
    .rst             (rst_core),
    .cmd_start       (cmd_start),
    .cmd_stop        (cmd_stop),
    .cmd_export      (cmd_export),
    .cmd_clear       (cmd_clear),
    .continuous      (continuous),
    .auto_export     (auto_export),
    .cap_begin       (cap_begin),
    .cap_arm         (cap_arm),
    .lpb_done        (lpb_done),
    .lpb_error       (lpb_error),
    .ref_done        (ref_done),
    .ref_error       (ref_error),
    .power_go        (power_go),
    .power_done      (power_done),
    .step_go         (step_go),
    .step_done       (step_done),
    .step_mant       (step_mant),
    .step_shift      (step_shift),
    .ref_delay       (ref_delay),
    .adapt_go        (adapt_go),
    .adapt_done      (adapt_done),
    .export_go       (export_go),
    .export_done     (export_done),
    .ctl_clear       (ctl_clear),
    .ctl_step_mant   (ctl_step_mant),
    .ctl_step_shift  (ctl_step_shift),
    .ctl_ref_delay   (ctl_ref_delay),
    .phase           (phase),
    .stop_pending    (stop_pending),
    .windows         (windows),
    .window_done     (window_done),
    .export_finished (export_finished),
    .capture_error   (capture_error)
  );

  // ==========================================================================
  // Capture
  // ==========================================================================
  capture_writer u_capture_writer (
    .clk            (clk),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .cap_begin      (cap_begin),
    .cap_arm        (cap_arm),
    .snapshot_start (lpb_start),
    .done           (lpb_done),
    .error          (lpb_error),
    .lpb_valid      (lpb_valid),
    .lpb_data       (lpb_data),
    .mem_we         (writer_we),
    .mem_addr       (writer_addr),
    .mem_wdata      (lpb_wdata)
  );

  ref_distributor u_ref_distributor (
    .clk        (clk),
    .rst        (rst_core),
    .cap_begin  (cap_begin),
    .cap_arm    (cap_arm),
    .lpb_start  (lpb_start),
    .done       (ref_done),
    .error      (ref_error),
    .ref_offset (ref_offset),
    .ref_valid  (ref_valid),
    .ref_data   (ref_data),
    .ref_wen    (ref_wen),
    .ref_addr   (ref_addr),
    .ref_wdata  (ref_wdata)
  );

  // ==========================================================================
  // Loopback memories
  // ==========================================================================
  // The writer, the normalizer and the streamer use the memories in
  // different phases, so their ports are simply merged.
  assign lpb_we = writer_we;

  for (genvar index = 0; index < 4; index++) begin : g_lpb_port
    assign lpb_ce[index]   = writer_we | power_ce[index] | stream_ce;
    assign lpb_addr[index] = writer_we ? writer_addr : (power_ce[index] ? power_addr : stream_addr);
  end

  sram_256x64_1rw u_lpb_mem0 (
    .clk   (clk),
    .ce    (lpb_ce[0]),
    .we    (lpb_we),
    .addr  (lpb_addr[0]),
    .wdata (lpb_wdata[0]),
    .rdata (lpb_rdata[0])
  );

  sram_256x64_1rw u_lpb_mem1 (
    .clk   (clk),
    .ce    (lpb_ce[1]),
    .we    (lpb_we),
    .addr  (lpb_addr[1]),
    .wdata (lpb_wdata[1]),
    .rdata (lpb_rdata[1])
  );

  sram_256x64_1rw u_lpb_mem2 (
    .clk   (clk),
    .ce    (lpb_ce[2]),
    .we    (lpb_we),
    .addr  (lpb_addr[2]),
    .wdata (lpb_wdata[2]),
    .rdata (lpb_rdata[2])
  );

  sram_256x64_1rw u_lpb_mem3 (
    .clk   (clk),
    .ce    (lpb_ce[3]),
    .we    (lpb_we),
    .addr  (lpb_addr[3]),
    .wdata (lpb_wdata[3]),
    .rdata (lpb_rdata[3])
  );

  // ==========================================================================
  // Power, step size and stream
  // ==========================================================================
  normalizer u_normalizer (
    .clk        (clk),
    .rst        (rst_core),
    .scan_en    (scan_en),
    .power_go   (power_go),
    .power_done (power_done),
    .step_go    (step_go),
    .step_done  (step_done),
    .mu         (mu),
    .mem_ce     (power_ce),
    .mem_addr   (power_addr),
    .mem_rdata  (lpb_rdata),
    .power      (power),
    .step_mant  (step_mant),
    .step_shift (step_shift)
  );

  sample_streamer u_sample_streamer (
    .clk       (clk),
    .rst       (rst_core),
    .scan_en   (scan_en),
    .start     (adapt_go),
    .done      (adapt_done),
    .passes    (passes),
    .mem_ce    (stream_ce),
    .mem_addr  (stream_addr),
    .mem_rdata (lpb_rdata),
    .smp_valid (smp_valid),
    .smp_first (smp_first),
    .smp_data  (smp_data),
    .ctl_start (ctl_start)
  );

  convergence_monitor u_convergence_monitor (
    .clk       (clk),
    .rst       (rst_core),
    .scan_en   (scan_en),
    .adapting  (phase == 3'd4),
    .clear     (adapt_go),
    .capture   (window_done),
    .err_valid (err_valid),
    .err_data  (err_data),
    .mse       (mse)
  );

  // ==========================================================================
  // Tap export
  // ==========================================================================
  tap_exporter u_tap_exporter (
    .clk          (clk),
    .rst          (rst_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .go           (export_go),
    .done         (export_done),
    .tap_rd_req   (export_rd_req),
    .tap_rd_group (export_rd_group),
    .tap_rd_valid (tap_rd_valid),
    .tap_rd_data  (tap_rd_data),
    .tex_valid    (tex_valid),
    .tex_ready    (tex_ready),
    .tex_data     (tex_data)
  );

  // The exporter and the register file never read taps at the same time,
  // and each holds its group at zero while idle.
  for (genvar lane = 0; lane < 4; lane++) begin : g_tap_port
    assign tap_rd_req[lane]   = export_rd_req | register_rd_req[lane];
    assign tap_rd_group[lane] = export_rd_group | register_rd_group;
  end

  // ==========================================================================
  // Partitions
  // ==========================================================================

  dpd_lane u_lane_xi (
    .clk            (clk),
    .rst_n          (lane_rst_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .smp_valid      (smp_valid[0]),
    .smp_first      (smp_first[0]),
    .smp_data       (smp_data[0]),
    .ctl_start      (ctl_start[0]),
    .ctl_clear      (ctl_clear[0]),
    .ctl_step_mant  (ctl_step_mant[0]),
    .ctl_step_shift (ctl_step_shift[0]),
    .ctl_ref_delay  (ctl_ref_delay[0]),
    .ref_wen        (ref_wen[0]),
    .ref_addr       (ref_addr[0]),
    .ref_wdata      (ref_wdata[0]),
    .tap_rd_req     (tap_rd_req[0]),
    .tap_rd_group   (tap_rd_group[0]),
    .tap_rd_valid   (tap_rd_valid[0]),
    .tap_rd_data    (tap_rd_data[0]),
    .tap_wr_en      (tap_wr_en[0]),
    .tap_wr_index   (tap_wr_index),
    .tap_wr_data    (tap_wr_data),
    .err_valid      (err_valid[0]),
    .err_data       (err_data[0])
  );

  dpd_lane u_lane_xq (
    .clk            (clk),
    .rst_n          (lane_rst_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .smp_valid      (smp_valid[1]),
    .smp_first      (smp_first[1]),
    .smp_data       (smp_data[1]),
    .ctl_start      (ctl_start[1]),
    .ctl_clear      (ctl_clear[1]),
    .ctl_step_mant  (ctl_step_mant[1]),
    .ctl_step_shift (ctl_step_shift[1]),
    .ctl_ref_delay  (ctl_ref_delay[1]),
    .ref_wen        (ref_wen[1]),
    .ref_addr       (ref_addr[1]),
    .ref_wdata      (ref_wdata[1]),
    .tap_rd_req     (tap_rd_req[1]),
    .tap_rd_group   (tap_rd_group[1]),
    .tap_rd_valid   (tap_rd_valid[1]),
    .tap_rd_data    (tap_rd_data[1]),
    .tap_wr_en      (tap_wr_en[1]),
    .tap_wr_index   (tap_wr_index),
    .tap_wr_data    (tap_wr_data),
    .err_valid      (err_valid[1]),
    .err_data       (err_data[1])
  );

  dpd_lane u_lane_yi (
    .clk            (clk),
    .rst_n          (lane_rst_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .smp_valid      (smp_valid[2]),
    .smp_first      (smp_first[2]),
    .smp_data       (smp_data[2]),
    .ctl_start      (ctl_start[2]),
    .ctl_clear      (ctl_clear[2]),
    .ctl_step_mant  (ctl_step_mant[2]),
    .ctl_step_shift (ctl_step_shift[2]),
    .ctl_ref_delay  (ctl_ref_delay[2]),
    .ref_wen        (ref_wen[2]),
    .ref_addr       (ref_addr[2]),
    .ref_wdata      (ref_wdata[2]),
    .tap_rd_req     (tap_rd_req[2]),
    .tap_rd_group   (tap_rd_group[2]),
    .tap_rd_valid   (tap_rd_valid[2]),
    .tap_rd_data    (tap_rd_data[2]),
    .tap_wr_en      (tap_wr_en[2]),
    .tap_wr_index   (tap_wr_index),
    .tap_wr_data    (tap_wr_data),
    .err_valid      (err_valid[2]),
    .err_data       (err_data[2])
  );

  dpd_lane u_lane_yq (
    .clk            (clk),
    .rst_n          (lane_rst_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .smp_valid      (smp_valid[3]),
    .smp_first      (smp_first[3]),
    .smp_data       (smp_data[3]),
    .ctl_start      (ctl_start[3]),
    .ctl_clear      (ctl_clear[3]),
    .ctl_step_mant  (ctl_step_mant[3]),
    .ctl_step_shift (ctl_step_shift[3]),
    .ctl_ref_delay  (ctl_ref_delay[3]),
    .ref_wen        (ref_wen[3]),
    .ref_addr       (ref_addr[3]),
    .ref_wdata      (ref_wdata[3]),
    .tap_rd_req     (tap_rd_req[3]),
    .tap_rd_group   (tap_rd_group[3]),
    .tap_rd_valid   (tap_rd_valid[3]),
    .tap_rd_data    (tap_rd_data[3]),
    .tap_wr_en      (tap_wr_en[3]),
    .tap_wr_index   (tap_wr_index),
    .tap_wr_data    (tap_wr_data),
    .err_valid      (err_valid[3]),
    .err_data       (err_data[3])
  );

  // Chains 0 to 3 belong to the top and are stitched in layout
  assign scan_out[3:0] = 4'd0;

endmodule
