// ============================================================================
// normalizer.sv : window power and step size
// ============================================================================
module normalizer
  import dpd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // Sequencer
  input  logic                     power_go,
  output logic                     power_done,
  input  logic                     step_go,
  output logic                     step_done,
  input  logic [15:0]              mu,

  // Loopback memory read port
  output logic [3:0]               mem_ce,
  output logic [7:0]               mem_addr,
  input  logic [63:0]              mem_rdata [4],

  // Results
  output logic [POWER_W-1:0]       power,
  output logic [STEP_MANT_W-1:0]   step_mant,
  output logic [STEP_SHIFT_W-1:0]  step_shift
);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] SEARCH = 2'd1;
  localparam logic [1:0] DIVIDE = 2'd2;

  logic               gclk;
  logic               gate_en;

  // Power pipeline
  logic               reading;
  logic [9:0]         read_count;
  logic [1:0]         read_select;
  logic               read_last;
  logic               word_pending;
  logic               word_last;
  logic [1:0]         word_select;
  logic [63:0]        word_q;
  logic               word_valid;
  logic               word_valid_last;
  logic [14:0]        square_q [8];
  logic               square_valid;
  logic               square_last;
  logic [15:0]        pair_q [4];
  logic               pair_valid;
  logic               pair_last;
  logic [17:0]        total_q;
  logic               total_valid;
  logic               total_last;
  logic [POWER_W-1:0] accumulator;
  logic [POWER_W-1:0] accumulated;

  // Step iteration
  logic [1:0]         state;
  logic [POWER_W-1:0] divisor;
  logic [28:0]        trial;
  logic [4:0]         shift;
  logic [3:0]         bit_count;
  logic [14:0]        quotient;
  logic               trial_fits;
  logic [28:0]        remainder;
  logic               saturate;

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  assign gate_en = power_go | step_go | reading | word_pending | word_valid | square_valid | pair_valid
                 | total_valid | (state != IDLE) | power_done | step_done;

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Memory reads
  // ==========================================================================
  // Memory by memory, 256 words each, one 64-bit word (8 samples) a cycle
  always_ff @(posedge gclk) begin
    if (rst) begin
      reading      <= 1'b0;
      read_count   <= '0;
      mem_ce       <= '0;
      mem_addr     <= '0;
      read_select  <= '0;
      read_last    <= 1'b0;
      word_pending <= 1'b0;
      word_last    <= 1'b0;
      word_select  <= '0;
    end else begin
      word_pending <= |mem_ce;
      word_last    <= read_last;
      word_select  <= read_select;
      if (power_go) begin
        reading    <= 1'b1;
        read_count <= '0;
      end else if (reading) begin
        read_count <= read_count + 10'd1;
        if (read_count == 10'd1023) begin
          reading <= 1'b0;
        end
      end
      for (int index = 0; index < 4; index++) begin
        mem_ce[index] <= reading & (read_count[9:8] == 2'(index));
      end
      mem_addr    <= read_count[7:0];
      read_select <= read_count[9:8];
      read_last   <= reading & (read_count == 10'd1023);
    end
  end

  // ==========================================================================
  // Squares and sum
  // ==========================================================================
  always_ff @(posedge gclk) begin
    if (rst) begin
      word_valid      <= 1'b0;
      word_valid_last <= 1'b0;
      square_valid    <= 1'b0;
      square_last     <= 1'b0;
      pair_valid      <= 1'b0;
      pair_last       <= 1'b0;
      total_valid     <= 1'b0;
      total_last      <= 1'b0;
    end else begin
      word_valid      <= word_pending;
      word_valid_last <= word_pending & word_last;
      square_valid    <= word_valid;
      square_last     <= word_valid_last;
      pair_valid      <= square_valid;
      pair_last       <= square_last;
      total_valid     <= pair_valid;
      total_last      <= pair_last;
    end
  end

  always_ff @(posedge gclk) begin
    word_q <= mem_rdata[word_select];
  end

  for (genvar sample = 0; sample < 8; sample++) begin : g_square
    logic signed [7:0]  value;
    logic signed [15:0] product;

    assign value   = word_q[8*sample +: 8];
    assign product = value * value;

    always_ff @(posedge gclk) begin
      square_q[sample] <= product[14:0];
    end
  end

  always_ff @(posedge gclk) begin
    for (int index = 0; index < 4; index++) begin
      pair_q[index] <= 16'(square_q[2*index]) + 16'(square_q[2*index + 1]);
    end
    total_q <= 18'(pair_q[0]) + 18'(pair_q[1]) + 18'(pair_q[2]) + 18'(pair_q[3]);
  end

  // ==========================================================================
  // Window power
  // ==========================================================================
  assign accumulated = accumulator + POWER_W'(total_q);

  always_ff @(posedge gclk) begin
    if (rst) begin
      accumulator <= '0;
      power       <= '0;
      power_done  <= 1'b0;
    end else begin
      power_done <= 1'b0;
      if (power_go) begin
        accumulator <= '0;
      end else if (total_valid) begin
        accumulator <= accumulated;
        if (total_last) begin
          power      <= accumulated;
          power_done <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Step size
  // ==========================================================================
  // The shift search finds the smallest sh with MU * 2^(5+sh) >= S, which is
  // q(sh) >= 2^15, and stops at 31. The quotient m = floor(T * 2^15 / S) with
  // T = MU * 2^(5+sh) < 2S then takes 16 restoring steps.
  assign saturate   = (power == '0) | ((POWER_W'(mu) << 4) >= power);
  assign trial_fits = trial >= 29'(divisor);
  assign remainder  = trial_fits ? trial - 29'(divisor) : trial;

  always_ff @(posedge gclk) begin
    if (rst) begin
      state      <= IDLE;
      divisor    <= '0;
      trial      <= '0;
      shift      <= '0;
      bit_count  <= '0;
      quotient   <= '0;
      step_mant  <= '0;
      step_shift <= '0;
      step_done  <= 1'b0;
    end else begin
      step_done <= 1'b0;
      case (state)
        IDLE: begin
          if (step_go && saturate) begin
            step_mant  <= 16'hFFFF;
            step_shift <= '0;
            step_done  <= 1'b1;
          end else if (step_go) begin
            state   <= SEARCH;
            divisor <= power;
            trial   <= 29'(mu) << 5;
            shift   <= '0;
          end
        end
        SEARCH: begin
          bit_count <= '0;
          if (trial_fits || shift == 5'd31) begin
            state <= DIVIDE;
          end else begin
            trial <= trial << 1;
            shift <= shift + 5'd1;
          end
        end
        DIVIDE: begin
          quotient  <= {quotient[13:0], trial_fits};
          trial     <= remainder << 1;
          bit_count <= bit_count + 4'd1;
          if (bit_count == 4'd15) begin
            state      <= IDLE;
            step_mant  <= {quotient[14:0], trial_fits};
            step_shift <= shift;
            step_done  <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
