// ============================================================================
// lane_ctrl.sv : pass schedule, counters and clear sequence
// ============================================================================
module lane_ctrl
  import dpd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   smp_valid,
  input  logic                   smp_first,
  input  logic                   start,
  input  logic                   clear,
  input  logic [REF_DELAY_W-1:0] ref_delay,

  output logic                   pass_active,
  output logic                   engine_read_enable,
  output logic [4:0]             engine_read_group,
  output logic                   tap_add_active,
  output logic [4:0]             tap_add_group,
  output logic                   update_enable,
  output logic                   engine_write_enable,
  output logic [4:0]             engine_write_group,
  output logic                   accumulate,
  output logic                   accumulate_first,
  output logic                   resolve,
  output logic                   statistics,
  output logic                   ref_read,
  output logic [REF_DELAY_W-1:0] ref_index,
  output logic                   clear_enable,
  output logic [4:0]             clear_group
);

  // Cycle of each step after the registered beat 0 (cycle T)
  localparam int READ_PHASE       = 1;
  localparam int ADD_PHASE        = READ_PHASE + 2;
  localparam int WRITE_PHASE      = ADD_PHASE + 1;
  localparam int ACCUMULATE_PHASE = ADD_PHASE + 3;
  localparam int RESOLVE_PHASE    = ACCUMULATE_PHASE + GROUPS;
  localparam int REF_READ_PHASE   = 2;
  localparam int LAST_PHASE       = PASS_CYCLES + 3;
  localparam int FIRST_STATISTICS = DELAYS - 1;

  logic                   pass_start;
  logic [5:0]             phase;
  logic [5:0]             phase_next;
  logic [REF_DELAY_W-1:0] pass_count;
  logic [REF_DELAY_W-1:0] first_statistics_pass;
  logic                   statistics_reached;
  logic                   statistics_now;

  assign pass_start = smp_valid & smp_first;

  // Phase within the pass, 0 when idle
  always_comb begin
    if (pass_start) begin
      phase_next = 6'd1;
    end else if (phase != 6'd0 && phase != 6'(LAST_PHASE)) begin
      phase_next = phase + 6'd1;
    end else begin
      phase_next = 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase_next;
    end
  end

  assign pass_active = pass_start | (phase != 6'd0) | start;

  // Step strobes, registered from the next phase
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_read_enable  <= 1'b0;
      tap_add_active      <= 1'b0;
      engine_write_enable <= 1'b0;
      accumulate          <= 1'b0;
      accumulate_first    <= 1'b0;
      resolve             <= 1'b0;
      ref_read            <= 1'b0;
    end else begin
      engine_read_enable  <= phase_next >= 6'(READ_PHASE) && phase_next < 6'(READ_PHASE + GROUPS);
      tap_add_active      <= phase_next >= 6'(ADD_PHASE) && phase_next < 6'(ADD_PHASE + GROUPS);
      engine_write_enable <= phase_next >= 6'(WRITE_PHASE) && phase_next < 6'(WRITE_PHASE + GROUPS)
                             && update_enable;
      accumulate          <= phase_next >= 6'(ACCUMULATE_PHASE) && phase_next < 6'(RESOLVE_PHASE);
      accumulate_first    <= phase_next == 6'(ACCUMULATE_PHASE);
      resolve             <= phase_next == 6'(RESOLVE_PHASE);
      ref_read            <= phase_next == 6'(REF_READ_PHASE);
    end
  end

  always_ff @(posedge clk) begin
    engine_read_group  <= 5'(phase_next - 6'(READ_PHASE));
    tap_add_group      <= 5'(phase_next - 6'(ADD_PHASE));
    engine_write_group <= 5'(phase_next - 6'(WRITE_PHASE));
  end

  // Pass counter and statistics passes (n >= max(31, D))
  assign statistics_now = statistics_reached | (pass_count == first_statistics_pass);

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_count            <= '0;
      first_statistics_pass <= REF_DELAY_W'(FIRST_STATISTICS);
      statistics_reached    <= 1'b0;
      statistics            <= 1'b0;
      update_enable         <= 1'b0;
    end else if (start) begin
      pass_count            <= '0;
      statistics_reached    <= 1'b0;
      statistics            <= 1'b0;
      update_enable         <= 1'b0;
      if (ref_delay > REF_DELAY_W'(FIRST_STATISTICS)) begin
        first_statistics_pass <= ref_delay;
      end else begin
        first_statistics_pass <= REF_DELAY_W'(FIRST_STATISTICS);
      end
    end else if (pass_start) begin
      pass_count            <= pass_count + 1'b1;
      statistics_reached    <= statistics_now;
      statistics            <= statistics_now;
      update_enable         <= statistics;
    end
  end

  // Reference index n - D of the pass
  always_ff @(posedge clk) begin
    if (pass_start) begin
      ref_index <= pass_count - ref_delay;
    end
  end

  // Clear sequence, one group per cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_enable <= 1'b0;
      clear_group  <= '0;
    end else if (clear) begin
      clear_enable <= 1'b1;
      clear_group  <= '0;
    end else if (clear_enable) begin
      clear_enable <= clear_group != 5'(GROUPS - 1);
      clear_group  <= clear_group + 5'd1;
    end
  end

endmodule
