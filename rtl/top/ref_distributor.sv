// ============================================================================
// ref_distributor.sv : reference snapshot capture to the partitions
// ============================================================================
module ref_distributor (
  input  logic         clk,
  input  logic         rst,

  // Sequencer
  input  logic         cap_begin,
  input  logic         cap_arm,
  input  logic         lpb_start,
  output logic         done,
  output logic         error,
  output logic [7:0]   ref_offset,

  // Pins
  input  logic         ref_valid,
  input  logic [255:0] ref_data,

  // Partition reference ports
  output logic [3:0]   ref_wen,
  output logic [7:0]   ref_addr  [4],
  output logic [63:0]  ref_wdata [4]
);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] ARMED  = 2'd1;
  localparam logic [1:0] SEARCH = 2'd2;
  localparam logic [1:0] RUN    = 2'd3;

  logic [1:0]   state;
  logic [7:0]   count;
  logic [7:0]   distance;
  logic         valid_q;
  logic         valid_prev;
  logic [255:0] data_q;
  logic         rising;
  logic         searching;
  logic         start;
  logic         write;

  // ==========================================================================
  // Pin registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q    <= 1'b0;
      valid_prev <= 1'b0;
    end else begin
      valid_q    <= ref_valid;
      valid_prev <= valid_q;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= ref_data;
  end

  // ==========================================================================
  // Snapshot framing
  // ==========================================================================
  // The reference snapshot may start in the loopback start cycle itself
  // (offset 0) or up to 255 cycles after it.
  assign rising    = valid_q & ~valid_prev;
  assign searching = ((state == ARMED) & lpb_start) | (state == SEARCH);
  assign start     = cap_arm & searching & rising;
  assign write     = start | ((state == RUN) & cap_arm & valid_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      count      <= '0;
      distance   <= '0;
      ref_offset <= '0;
      done       <= 1'b0;
      error      <= 1'b0;
    end else begin
      done  <= 1'b0;
      error <= 1'b0;
      if (cap_begin) begin
        state <= ARMED;
        count <= '0;
      end else if (!cap_arm) begin
        state <= IDLE;
      end else if (start) begin
        state      <= RUN;
        count      <= 8'd1;
        ref_offset <= (state == SEARCH) ? distance : 8'd0;
      end else begin
        case (state)
          ARMED: begin
            if (lpb_start) begin
              state    <= SEARCH;
              distance <= 8'd1;
            end
          end
          SEARCH: begin
            distance <= distance + 8'd1;
            if (distance == 8'd255) begin
              state <= IDLE;
              error <= 1'b1;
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
  // Lane sort and partition stage
  // ==========================================================================
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (rst) begin
        ref_wen[lane] <= 1'b0;
      end else begin
        ref_wen[lane] <= write & ~cap_begin;
      end
    end

    always_ff @(posedge clk) begin
      ref_addr[lane] <= count;
    end

    for (genvar sample = 0; sample < 8; sample++) begin : g_sample
      always_ff @(posedge clk) begin
        ref_wdata[lane][8*sample +: 8] <= data_q[32*sample + 8*lane +: 8];
      end
    end
  end

endmodule
