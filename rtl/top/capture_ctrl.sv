// ============================================================================
// capture_ctrl.sv : window sequencer and partition controls
// ============================================================================
module capture_ctrl
  import dpd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  // Commands
  input  logic                     cmd_start,
  input  logic                     cmd_stop,
  input  logic                     cmd_export,
  input  logic                     cmd_clear,
  input  logic                     continuous,
  input  logic                     auto_export,

  // Capture
  output logic                     cap_begin,
  output logic                     cap_arm,
  input  logic                     lpb_done,
  input  logic                     lpb_error,
  input  logic                     ref_done,
  input  logic                     ref_error,

  // Normalizer
  output logic                     power_go,
  input  logic                     power_done,
  output logic                     step_go,
  input  logic                     step_done,
  input  logic [STEP_MANT_W-1:0]   step_mant,
  input  logic [STEP_SHIFT_W-1:0]  step_shift,
  input  logic [REF_DELAY_W-1:0]   ref_delay,

  // Adaptation and export
  output logic                     adapt_go,
  input  logic                     adapt_done,
  output logic                     export_go,
  input  logic                     export_done,

  // Partition controls
  output logic [3:0]               ctl_clear,
  output logic [STEP_MANT_W-1:0]   ctl_step_mant  [4],
  output logic [STEP_SHIFT_W-1:0]  ctl_step_shift [4],
  output logic [REF_DELAY_W-1:0]   ctl_ref_delay  [4],

  // Status and events
  output logic [2:0]               phase,
  output logic                     stop_pending,
  output logic [31:0]              windows,
  output logic                     window_done,
  output logic                     export_finished,
  output logic                     capture_error
);

  // ==========================================================================
  // Phase codes
  // ==========================================================================
  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] CAPTURE = 3'd1;
  localparam logic [2:0] POWER   = 3'd2;
  localparam logic [2:0] STEP    = 3'd3;
  localparam logic [2:0] ADAPT   = 3'd4;
  localparam logic [2:0] EXPORT  = 3'd5;
  localparam logic [2:0] CLEAR   = 3'd6;

  localparam int CLEAR_CYCLES = 40;

  logic [2:0] state;
  logic       lpb_complete;
  logic       ref_complete;
  logic       loop_export;
  logic [5:0] clear_count;
  logic       next_window;
  logic       capture_failed;
  logic       capture_complete;

  assign phase   = state;
  assign cap_arm = (state == CAPTURE);

  // Another window follows in continuous mode unless a stop is pending
  assign next_window = continuous & ~stop_pending & ~cmd_stop;

  assign capture_failed   = lpb_error | ref_error;
  assign capture_complete = (lpb_complete | lpb_done) & (ref_complete | ref_done);

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      cap_begin       <= 1'b0;
      power_go        <= 1'b0;
      step_go         <= 1'b0;
      adapt_go        <= 1'b0;
      export_go       <= 1'b0;
      lpb_complete    <= 1'b0;
      ref_complete    <= 1'b0;
      loop_export     <= 1'b0;
      clear_count     <= '0;
      stop_pending    <= 1'b0;
      windows         <= '0;
      window_done     <= 1'b0;
      export_finished <= 1'b0;
      capture_error   <= 1'b0;
    end else begin
      cap_begin       <= 1'b0;
      power_go        <= 1'b0;
      step_go         <= 1'b0;
      adapt_go        <= 1'b0;
      export_go       <= 1'b0;
      window_done     <= 1'b0;
      export_finished <= 1'b0;
      capture_error   <= 1'b0;

      if (cmd_stop && state != IDLE) begin
        stop_pending <= 1'b1;
      end

      case (state)
        IDLE: begin
          stop_pending <= 1'b0;
          if (cmd_start) begin
            state        <= CAPTURE;
            cap_begin    <= 1'b1;
            lpb_complete <= 1'b0;
            ref_complete <= 1'b0;
          end else if (cmd_export) begin
            state       <= EXPORT;
            export_go   <= 1'b1;
            loop_export <= 1'b0;
          end else if (cmd_clear) begin
            state       <= CLEAR;
            clear_count <= '0;
          end
        end

        CAPTURE: begin
          if (lpb_done) begin
            lpb_complete <= 1'b1;
          end
          if (ref_done) begin
            ref_complete <= 1'b1;
          end
          if (capture_failed) begin
            capture_error <= 1'b1;
            lpb_complete  <= 1'b0;
            ref_complete  <= 1'b0;
            if (next_window) begin
              cap_begin <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end else if (capture_complete) begin
            state    <= POWER;
            power_go <= 1'b1;
          end
        end

        POWER: begin
          if (power_done) begin
            state   <= STEP;
            step_go <= 1'b1;
          end
        end

        STEP: begin
          if (step_done) begin
            state    <= ADAPT;
            adapt_go <= 1'b1;
          end
        end

        ADAPT: begin
          if (adapt_done) begin
            window_done <= 1'b1;
            windows     <= windows + 32'd1;
            if (auto_export) begin
              state       <= EXPORT;
              export_go   <= 1'b1;
              loop_export <= 1'b1;
            end else if (next_window) begin
              state        <= CAPTURE;
              cap_begin    <= 1'b1;
              lpb_complete <= 1'b0;
              ref_complete <= 1'b0;
            end else begin
              state <= IDLE;
            end
          end
        end

        EXPORT: begin
          if (export_done) begin
            export_finished <= 1'b1;
            if (loop_export && next_window) begin
              state        <= CAPTURE;
              cap_begin    <= 1'b1;
              lpb_complete <= 1'b0;
              ref_complete <= 1'b0;
            end else begin
              state <= IDLE;
            end
          end
        end

        CLEAR: begin
          clear_count <= clear_count + 6'd1;
          if (clear_count == 6'(CLEAR_CYCLES - 1)) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Partition control stage
  // ==========================================================================
  // One copy per partition, placed beside its pins. The window's step size
  // and reference delay are taken when adaptation begins and then held, so a
  // later register write never reaches a running window.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_ctl
    always_ff @(posedge clk) begin
      if (rst) begin
        ctl_clear[lane]      <= 1'b0;
        ctl_step_mant[lane]  <= '0;
        ctl_step_shift[lane] <= '0;
        ctl_ref_delay[lane]  <= '0;
      end else begin
        ctl_clear[lane] <= (state == IDLE) & cmd_clear;
        if (state == STEP && step_done) begin
          ctl_step_mant[lane]  <= step_mant;
          ctl_step_shift[lane] <= step_shift;
          ctl_ref_delay[lane]  <= ref_delay;
        end
      end
    end
  end

endmodule
