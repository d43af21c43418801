// ============================================================================
// sample_streamer.sv : tap-ordered sample stream to the partitions
// ============================================================================
module sample_streamer
  import dpd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Sequencer
  input  logic        start,
  output logic        done,
  output logic [11:0] passes,

  // Loopback memory read port
  output logic        mem_ce,
  output logic [7:0]  mem_addr,
  input  logic [63:0] mem_rdata [4],

  // Partition stream ports
  output logic [3:0]  smp_valid,
  output logic [3:0]  smp_first,
  output logic [31:0] smp_data [4],
  output logic [3:0]  ctl_start
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] PRIME = 2'd1;
  localparam logic [1:0] RUN   = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;

  // Cycles after the last pass before the window is reported done, long
  // enough for the last error to pass the partition and the monitor.
  localparam int DRAIN_CYCLES = 32;

  localparam logic [5:0]  LAST_BEAT = 6'(PASS_CYCLES - 1);
  localparam logic [10:0] LAST_PASS = 11'(WINDOW - 1);

  logic        gclk;
  logic        head_clk;
  logic        ring_clk;
  logic        gate_en;
  logic [1:0]  state;
  logic [5:0]  beat;
  logic [10:0] pass;
  logic [1:0]  prime_count;
  logic [5:0]  drain_count;
  logic        start_q;
  logic        read_pending;
  logic [2:0]  read_byte;
  logic [10:0] next_sample;
  logic [31:0] next_q;
  logic [31:0]              history_head;
  logic [BEATS-2:0][31:0]   history_rest;
  logic        rotate;
  logic        load;
  logic        head_en;
  logic        beat_valid;
  logic        beat_zero;
  logic [31:0] beat_data;

  // ==========================================================================
  // Clock gates
  // ==========================================================================
  // The gate stays open while done is high, so the next edge ends the pulse
  // and it cannot reach the following window's adaptation.
  assign gate_en = start | (state != IDLE) | start_q | done | (|smp_valid) | (|ctl_start);

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  assign rotate     = (state == RUN) & (beat < 6'(BEATS - 1));
  assign load       = ((state == PRIME) & (prime_count == 2'd2)) | ((state == RUN) & (beat == 6'(BEATS - 1)));
  assign head_en    = rotate | load;

  clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_en),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  clock_gate u_ring_gate (
    .clk     (clk),
    .en      (rotate),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (ring_clk)
  );

  // ==========================================================================
  // Pass sequence
  // ==========================================================================
  // Pass n sends beats k = 0 to 32 (x[n-k]) on consecutive cycles and starts
  // 44 cycles after pass n-1. Beat k is in history[0] while beat == k.
  assign next_sample = pass + 11'd1;

  always_ff @(posedge gclk) begin
    if (rst) begin
      state        <= IDLE;
      beat         <= '0;
      pass         <= '0;
      prime_count  <= '0;
      drain_count  <= '0;
      start_q      <= 1'b0;
      passes       <= '0;
      done         <= 1'b0;
      mem_ce       <= 1'b0;
      mem_addr     <= '0;
      read_pending <= 1'b0;
      read_byte    <= '0;
    end else begin
      start_q      <= 1'b0;
      done         <= 1'b0;
      mem_ce       <= 1'b0;
      read_pending <= mem_ce;
      case (state)
        IDLE: begin
          if (start) begin
            state       <= PRIME;
            prime_count <= '0;
            passes      <= '0;
            start_q     <= 1'b1;
            mem_ce      <= 1'b1;
            mem_addr    <= '0;
            read_byte   <= '0;
          end
        end
        PRIME: begin
          prime_count <= prime_count + 2'd1;
          if (prime_count == 2'd2) begin
            state  <= RUN;
            beat   <= '0;
            pass   <= '0;
            passes <= 12'd1;
          end
        end
        RUN: begin
          if (beat == 6'd0 && pass != LAST_PASS) begin
            mem_ce    <= 1'b1;
            mem_addr  <= next_sample[10:3];
            read_byte <= next_sample[2:0];
          end
          if (beat == LAST_BEAT) begin
            beat <= '0;
            if (pass == LAST_PASS) begin
              state       <= DRAIN;
              drain_count <= '0;
            end else begin
              pass   <= pass + 11'd1;
              passes <= passes + 12'd1;
            end
          end else begin
            beat <= beat + 6'd1;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 6'd1;
          if (drain_count == 6'(DRAIN_CYCLES - 1)) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Next sample
  // ==========================================================================
  // One read of all four memories per pass fetches x[n+1]; the byte is kept
  // until beat 32 moves it into the history.
  for (genvar input_index = 0; input_index < 4; input_index++) begin : g_next
    always_ff @(posedge gclk) begin
      if (read_pending) begin
        next_q[8*input_index +: 8] <= mem_rdata[input_index][8*read_byte +: 8];
      end
    end
  end

  // ==========================================================================
  // Sample history
  // ==========================================================================
  // A ring of 33 entries rotates once per beat, so after beat 31 the oldest
  // sample x[n-32] is at the head. Beat 32 replaces the head with x[n+1] and
  // holds the rest, which leaves the ring in the order of pass n+1. Entries
  // from before the window are masked at the output, so the ring needs no
  // clear. The head and the rest have separate clock gates for this reason.
  // The head and the rest are separate registers, one writer each.
  always_ff @(posedge head_clk) begin
    history_head <= load ? next_q : history_rest[0];
  end

  always_ff @(posedge ring_clk) begin
    for (int entry = 0; entry < BEATS - 2; entry++) begin
      history_rest[entry] <= history_rest[entry + 1];
    end
    history_rest[BEATS - 2] <= history_head;
  end

  assign beat_valid = (state == RUN) & (beat < 6'(BEATS));
  assign beat_zero  = (pass < 11'(DELAYS)) & (11'(beat) > pass);
  assign beat_data  = beat_zero ? 32'd0 : history_head;

  // ==========================================================================
  // Repeater stage
  // ==========================================================================
  // One register per partition, each placed beside its partition, so all four
  // see the stream with the same latency.
  for (genvar lane = 0; lane < 4; lane++) begin : g_repeat
    always_ff @(posedge gclk) begin
      if (rst) begin
        smp_valid[lane] <= 1'b0;
        smp_first[lane] <= 1'b0;
        ctl_start[lane] <= 1'b0;
      end else begin
        smp_valid[lane] <= beat_valid;
        smp_first[lane] <= beat_valid & (beat == 6'd0);
        ctl_start[lane] <= start_q;
      end
    end

    always_ff @(posedge gclk) begin
      smp_data[lane] <= beat_data;
    end
  end

endmodule
