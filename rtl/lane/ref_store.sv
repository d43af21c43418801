// ============================================================================
// ref_store.sv : reference capture and delayed reference read
// ============================================================================
module ref_store
  import dpd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   write_enable,
  input  logic [7:0]             write_address,
  input  logic [63:0]            write_data,
  input  logic                   read_request,
  input  logic [REF_DELAY_W-1:0] read_index,
  output logic                   memory_enable,
  output logic                   memory_write,
  output logic [7:0]             memory_address,
  output logic [63:0]            memory_write_data,
  input  logic [63:0]            memory_read_data,
  output logic [SAMPLE_W-1:0]    reference
);

  logic       store_clk;
  logic       read_pending;
  logic [2:0] sample_select;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (read_request | read_pending),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (store_clk)
  );

  // Memory port, capture writes first
  assign memory_enable     = write_enable | read_request;
  assign memory_write      = write_enable;
  assign memory_address    = write_enable ? write_address : read_index[REF_DELAY_W-1:3];
  assign memory_write_data = write_data;

  // Sample of the word read, held until the next pass reads
  always_ff @(posedge store_clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_request & ~write_enable;
    end
  end

  always_ff @(posedge store_clk) begin
    if (read_request) begin
      sample_select <= read_index[2:0];
    end
  end

  always_ff @(posedge store_clk) begin
    if (read_pending) begin
      reference <= memory_read_data[sample_select*SAMPLE_W +: SAMPLE_W];
    end
  end

endmodule
