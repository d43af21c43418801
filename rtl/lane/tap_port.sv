// ============================================================================
// tap_port.sv : tap memory arbitration, export read and tap write
// ============================================================================
module tap_port
  import dpd_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // Export and register access
  input  logic                              read_request,
  input  logic [4:0]                        read_group,
  input  logic                              write_request,
  input  logic [6:0]                        write_index,
  input  logic [TAP_W-1:0]                  write_data,
  output logic                              read_valid,
  output logic [TAPS_PER_CYCLE*TAP_W-1:0]   read_data,

  // Engine and clear sequence
  input  logic                              engine_read_enable,
  input  logic [4:0]                        engine_read_group,
  input  logic                              engine_write_enable,
  input  logic [4:0]                        engine_write_group,
  input  logic [TAPS_PER_CYCLE*TAP_W-1:0]   engine_write_word,
  input  logic                              clear_enable,
  input  logic [4:0]                        clear_group,

  // Tap memories
  output logic                              memory_read_enable,
  output logic [4:0]                        memory_read_address,
  input  logic [1:0][2*TAP_W-1:0]           memory_read_data,
  output logic [1:0]                        memory_write_enable,
  output logic [4:0]                        memory_write_address,
  output logic [1:0][2*TAP_W-1:0]           memory_write_data,
  output logic [1:0][2*TAP_W-1:0]           memory_write_mask
);

  logic                port_clk;
  logic                read_issue;
  logic [4:0]          read_issue_group;
  logic                read_fetch;
  logic                write_pending;
  logic [6:0]          write_pending_index;
  logic [TAP_W-1:0]    write_pending_data;
  logic                port_write;
  logic [1:0]          port_write_memory;
  logic [2*TAP_W-1:0]  port_write_mask;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (read_request | write_request | read_issue | read_fetch | write_pending),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  // Request stage, which sets the read latency to four cycles at the pins
  always_ff @(posedge port_clk) begin
    if (rst) begin
      read_issue    <= 1'b0;
      read_fetch    <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      read_issue    <= read_request;
      read_fetch    <= read_issue;
      write_pending <= write_request;
    end
  end

  always_ff @(posedge port_clk) begin
    if (read_request) begin
      read_issue_group <= read_group;
    end
  end

  always_ff @(posedge port_clk) begin
    if (write_request) begin
      write_pending_index <= write_index;
      write_pending_data  <= write_data;
    end
  end

  // Read port: the engine takes it first
  assign memory_read_enable  = engine_read_enable | read_issue;
  assign memory_read_address = engine_read_enable ? engine_read_group : read_issue_group;

  // Output registers stay on the free-running clock, because the extra
  // insertion delay behind the gate would come out of the output budget.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (read_fetch) begin
      read_data <= {memory_read_data[1], memory_read_data[0]};
    end
  end

  // Write port: engine, then clear, then the single-tap write
  assign port_write        = write_pending & ~engine_write_enable & ~clear_enable;
  assign port_write_memory = {write_pending_index[1], ~write_pending_index[1]};
  assign port_write_mask   = write_pending_index[0] ? {{TAP_W{1'b1}}, {TAP_W{1'b0}}}
                                                    : {{TAP_W{1'b0}}, {TAP_W{1'b1}}};

  always_comb begin
    if (engine_write_enable) begin
      memory_write_enable  = 2'b11;
      memory_write_address = engine_write_group;
      memory_write_data    = engine_write_word;
      memory_write_mask    = '1;
    end else if (clear_enable) begin
      memory_write_enable  = 2'b11;
      memory_write_address = clear_group;
      memory_write_data    = '0;
      memory_write_mask    = '1;
    end else begin
      memory_write_enable  = {2{port_write}} & port_write_memory;
      memory_write_address = write_pending_index[6:2];
      memory_write_data    = {2{write_pending_data, write_pending_data}};
      memory_write_mask    = {2{port_write_mask}};
    end
  end

endmodule
