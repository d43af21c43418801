// ============================================================================
// capture_writer.sv : loopback snapshot capture into four memories
// ============================================================================
module capture_writer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Sequencer
  input  logic        cap_begin,
  input  logic        cap_arm,
  output logic        snapshot_start,
  output logic        done,
  output logic        error,

  // Pins
  input  logic        lpb_valid,
  input  logic [255:0] lpb_data,

  // Loopback memory write port
  output logic        mem_we,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata [4]
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] RUN  = 2'd2;

  logic         gclk;
  logic         gate_en;
  logic [1:0]   state;
  logic [7:0]   count;
  logic         valid_q;
  logic         valid_prev;
  logic [255:0] data_q;
  logic         rising;
  logic         write;

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  assign gate_en = cap_begin | cap_arm | (state != IDLE) | mem_we;

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Pin registers
  // ==========================================================================
  // The valid history runs on the free clock, so a rising edge is seen
  // correctly in the first cycle after arming.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q    <= 1'b0;
      valid_prev <= 1'b0;
    end else begin
      valid_q    <= lpb_valid;
      valid_prev <= valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    data_q <= lpb_data;
  end

  // ==========================================================================
  // Snapshot framing
  // ==========================================================================
  assign rising         = valid_q & ~valid_prev;
  assign snapshot_start = (state == WAIT) & cap_arm & rising;
  assign write          = snapshot_start | ((state == RUN) & cap_arm & valid_q);

  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= IDLE;
      count <= '0;
      done  <= 1'b0;
      error <= 1'b0;
    end else begin
      done  <= 1'b0;
      error <= 1'b0;
      if (cap_begin) begin
        state <= WAIT;
        count <= '0;
      end else if (!cap_arm) begin
        state <= IDLE;
      end else begin
        case (state)
          WAIT: begin
            if (rising) begin
              state <= RUN;
              count <= 8'd1;
            end
          end
          RUN: begin
            if (!valid_q) begin
              state <= IDLE;
              error <= 1'b1;
            end else begin
              count <= count + 8'd1;
              if (count == 8'd255) begin
                state <= IDLE;
                done  <= 1'b1;
              end
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Lane sort and write stage
  // ==========================================================================
  // Pin bit 32s + 8l + b is bit b of sample s of lane l. Memory word t of
  // lane l holds sample s of transfer t in byte s.
  always_ff @(posedge gclk) begin
    if (rst) begin
      mem_we <= 1'b0;
    end else begin
      mem_we <= write & ~cap_begin;
    end
  end

  always_ff @(posedge gclk) begin
    mem_addr <= count;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar sample = 0; sample < 8; sample++) begin : g_sample
      always_ff @(posedge gclk) begin
        mem_wdata[lane][8*sample +: 8] <= data_q[32*sample + 8*lane +: 8];
      end
    end
  end

endmodule
