// ============================================================================
// tap_exporter.sv : rounded tap export in one burst of 32
// ============================================================================
module tap_exporter
  import dpd_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,
  input  logic         scan_en,

  // Sequencer
  input  logic         go,
  output logic         done,

  // Partition tap read ports
  output logic         tap_rd_req,
  output logic [4:0]   tap_rd_group,
  input  logic [3:0]   tap_rd_valid,
  input  logic [91:0]  tap_rd_data [4],

  // Export port
  output logic         tex_valid,
  input  logic         tex_ready,
  output logic [255:0] tex_data
);

  // Storage is the output register plus the FIFO. Seven entries cover the
  // seven cycles from a read request to the return of its credit, so the
  // burst never runs dry while tex_ready is held high.
  localparam int FIFO_DEPTH = 6;
  localparam int CAPACITY   = FIFO_DEPTH + 1;

  logic         gclk;
  logic         gate_en;
  logic         active;
  logic [5:0]   issue_group;
  logic [2:0]   credits;
  logic [4:0]   taken;
  logic         issue;
  logic         take;
  logic         last_take;

  logic         round_valid;
  logic [255:0] round_word;
  logic [255:0] rounded;

  logic         out_valid;
  logic         out_free;
  logic         out_load;
  logic         out_clk;
  logic [255:0] fifo [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_clk;
  logic [FIFO_DEPTH-1:0] fifo_write;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   fifo_count;
  logic         fifo_empty;
  logic         push;
  logic         pop;
  logic [255:0] fifo_head;

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  assign gate_en = go | active | out_valid | round_valid | tap_rd_req | done;

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Read requests
  // ==========================================================================
  assign tex_valid = out_valid & ~rst;
  assign take      = tex_valid & tex_ready;
  assign last_take = take & (taken == 5'd31);
  assign issue     = active & ~issue_group[5] & ((credits != 3'd0) | take);

  always_ff @(posedge gclk) begin
    if (rst) begin
      active       <= 1'b0;
      issue_group  <= '0;
      credits      <= '0;
      taken        <= '0;
      done         <= 1'b0;
      tap_rd_req   <= 1'b0;
      tap_rd_group <= '0;
    end else begin
      done         <= 1'b0;
      tap_rd_req   <= issue;
      tap_rd_group <= issue ? issue_group[4:0] : 5'd0;
      if (go) begin
        active      <= 1'b1;
        issue_group <= '0;
        credits     <= 3'(CAPACITY);
        taken       <= '0;
      end else if (active) begin
        credits <= credits - 3'(issue) + 3'(take);
        if (issue) begin
          issue_group <= issue_group + 6'd1;
        end
        if (take) begin
          taken <= taken + 5'd1;
        end
        if (last_take) begin
          active <= 1'b0;
          done   <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Rounding stage
  // ==========================================================================
  // Placed beside the partitions. Tap w (Q2.20) becomes sat16((w + 2^6) >>> 7)
  // in Q2.13, saturated after rounding, at bit 64i + 16l of the transfer.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar input_index = 0; input_index < 4; input_index++) begin : g_input
      logic signed [TAP_W-1:0] tap;
      logic signed [TAP_W:0]   biased;
      logic signed [16:0]      scaled;

      assign tap    = tap_rd_data[lane][TAP_W*input_index +: TAP_W];
      assign biased = {tap[TAP_W-1], tap} + 24'sd64;
      assign scaled = biased[TAP_W:7];

      always_comb begin
        if (scaled > 17'sd32767) begin
          rounded[64*input_index + 16*lane +: 16] = 16'h7FFF;
        end else if (scaled < -17'sd32768) begin
          rounded[64*input_index + 16*lane +: 16] = 16'h8000;
        end else begin
          rounded[64*input_index + 16*lane +: 16] = scaled[15:0];
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= active & tap_rd_valid[0];
    end
  end

  always_ff @(posedge gclk) begin
    round_word <= rounded;
  end

  // ==========================================================================
  // Skid FIFO and output register
  // ==========================================================================
  assign fifo_empty = (fifo_count == 3'd0);
  assign out_free   = ~out_valid | take;
  assign out_load   = out_free & (~fifo_empty | round_valid);
  assign pop        = out_free & ~fifo_empty;
  assign push       = round_valid & ~(out_free & fifo_empty);

  always_ff @(posedge gclk) begin
    if (rst) begin
      out_valid     <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end else begin
      out_valid  <= out_load | (out_valid & ~take);
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
      if (push) begin
        write_pointer <= (write_pointer == 3'(FIFO_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 3'(FIFO_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
    end
  end

  // One clock gate per entry, so the entries need no hold multiplexers
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    assign fifo_write[entry] = push & (write_pointer == 3'(entry));

    clock_gate u_entry_gate (
      .clk     (clk),
      .en      (fifo_write[entry]),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (fifo_clk[entry])
    );

    logic [255:0] entry_q;

    always_ff @(posedge fifo_clk[entry]) begin
      entry_q <= round_word;
    end

    assign fifo[entry] = entry_q;
  end

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_comb begin
    fifo_head = '0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      if (read_pointer == 3'(entry)) begin
        fifo_head = fifo[entry];
      end
    end
  end

  always_ff @(posedge out_clk) begin
    tex_data <= fifo_empty ? round_word : fifo_head;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // The checks also wait for the reset pin, so that no random or unknown
  // state from before the first reset is judged.
  a_burst_unbroken : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst !== 1'b0)
    tex_valid && !last_take |=> tex_valid
  );

  a_data_held : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst !== 1'b0)
    tex_valid && !tex_ready |=> $stable(tex_data)
  );

  a_no_overflow : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst !== 1'b0)
    push |-> (fifo_count < 3'(FIFO_DEPTH)) || pop
  );

  a_lanes_aligned : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst !== 1'b0)
    active && (|tap_rd_valid) |-> (&tap_rd_valid)
  );

endmodule
