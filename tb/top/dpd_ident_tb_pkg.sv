// ============================================================================
// dpd_ident_tb_pkg.sv : register map and window model for the top bench
// ============================================================================
package dpd_ident_tb_pkg;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_CMD        = 12'h008;
  localparam logic [11:0] REG_STATUS     = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_REFUSED    = 12'h018;
  localparam logic [11:0] REG_MU         = 12'h01C;
  localparam logic [11:0] REG_REF_DELAY  = 12'h020;
  localparam logic [11:0] REG_STEP       = 12'h024;
  localparam logic [11:0] REG_POWER      = 12'h028;
  localparam logic [11:0] REG_WINDOWS    = 12'h02C;
  localparam logic [11:0] REG_REF_OFFSET = 12'h030;
  localparam logic [11:0] REG_TAP_ADDR   = 12'h034;
  localparam logic [11:0] REG_TAP_DATA   = 12'h038;
  localparam logic [11:0] REG_PASSES     = 12'h03C;
  localparam logic [11:0] REG_MSE0       = 12'h040;

  localparam logic [31:0] ID_VALUE       = 32'h4450_4431;
  localparam logic [31:0] MU_RESET       = 32'h0000_4000;
  localparam logic [31:0] REF_DELAY_RESET = 32'd16;

  // Command bits
  localparam logic [31:0] CMD_START      = 32'h1;
  localparam logic [31:0] CMD_STOP       = 32'h2;
  localparam logic [31:0] CMD_EXPORT     = 32'h4;
  localparam logic [31:0] CMD_CLEAR      = 32'h8;

  // Control bits
  localparam logic [31:0] CTRL_CONTINUOUS  = 32'h1;
  localparam logic [31:0] CTRL_AUTO_EXPORT = 32'h2;

  // Interrupt bits
  localparam logic [31:0] IRQ_WINDOW_DONE   = 32'h1;
  localparam logic [31:0] IRQ_EXPORT_DONE   = 32'h2;
  localparam logic [31:0] IRQ_CAPTURE_ERROR = 32'h4;
  localparam logic [31:0] IRQ_REFUSED       = 32'h8;

  // Refusal bits
  localparam logic [31:0] REF_START     = 32'h01;
  localparam logic [31:0] REF_EXPORT    = 32'h02;
  localparam logic [31:0] REF_CLEAR     = 32'h04;
  localparam logic [31:0] REF_TAP_READ  = 32'h08;
  localparam logic [31:0] REF_TAP_WRITE = 32'h10;
  localparam logic [31:0] REF_CMD       = 32'h20;

  // Window phases
  localparam int PHASE_IDLE    = 0;
  localparam int PHASE_CAPTURE = 1;
  localparam int PHASE_POWER   = 2;
  localparam int PHASE_STEP    = 3;
  localparam int PHASE_ADAPT   = 4;
  localparam int PHASE_EXPORT  = 5;
  localparam int PHASE_CLEAR   = 6;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int LANES     = 4;
  localparam int INPUTS    = 4;
  localparam int DELAYS    = 32;
  localparam int TAPS      = INPUTS * DELAYS;
  localparam int WINDOW    = 2048;
  localparam int TRANSFERS = 256;
  localparam int TAP_MAX   = 4194303;
  localparam longint MSE_MAX = 64'hFFFF_FFFF;

  // --------------------------------------------------------------------------
  // Rounding and saturation rules
  // --------------------------------------------------------------------------
  function automatic longint saturate(input longint value, input int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low  = -(64'sd1 <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int clamp_tap(input longint value);
    if (value > TAP_MAX) return TAP_MAX;
    if (value < -TAP_MAX) return -TAP_MAX;
    return int'(value);
  endfunction

  function automatic int export_tap(input int tap);
    longint rounded;
    rounded = (longint'(tap) + 64) >>> 7;
    return int'(saturate(rounded, 16));
  endfunction

  // Tap register write: bits [22:0] as a signed value, then the symmetric clamp
  function automatic int tap_from_register(input logic [31:0] value);
    int tap;
    tap = int'(signed'(value[22:0]));
    if (tap < -TAP_MAX) tap = -TAP_MAX;
    return tap;
  endfunction

  function automatic logic [20:0] step_of_power(input logic [15:0] mu, input logic [27:0] power);
    logic [79:0] quotient;
    if (power == 0) return {5'd0, 16'hFFFF};
    quotient = ({64'd0, mu} << 20) / power;
    if (quotient >= 80'd65536) return {5'd0, 16'hFFFF};
    for (int shift = 0; shift < 32; shift++) begin
      quotient = ({64'd0, mu} << (20 + shift)) / power;
      if (quotient >= 80'd32768) return {shift[4:0], quotient[15:0]};
    end
    return {5'd31, quotient[15:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Window model
  // --------------------------------------------------------------------------
  class window_model;
    int     x [LANES][WINDOW];
    int     d [LANES][WINDOW];
    int     w [LANES][TAPS];
    longint mse [LANES];
    longint power;
    int     mant;
    int     shift;

    function new();
      clear_taps();
    endfunction

    function void clear_taps();
      for (int l = 0; l < LANES; l++) begin
        for (int t = 0; t < TAPS; t++) begin
          w[l][t] = 0;
        end
      end
    endfunction

    // Transfer t holds sample 8t+s of lane l at bits 32s+8l
    function void load(input logic [255:0] loopback [TRANSFERS], input logic [255:0] reference [TRANSFERS]);
      for (int t = 0; t < TRANSFERS; t++) begin
        for (int s = 0; s < 8; s++) begin
          for (int l = 0; l < LANES; l++) begin
            x[l][8 * t + s] = int'(signed'(loopback[t][32 * s + 8 * l +: 8]));
            d[l][8 * t + s] = int'(signed'(reference[t][32 * s + 8 * l +: 8]));
          end
        end
      end
      power = 0;
      for (int l = 0; l < LANES; l++) begin
        for (int m = 0; m < WINDOW; m++) begin
          power += longint'(x[l][m] * x[l][m]);
        end
      end
    endfunction

    function int sample(input int i, input int m);
      if (m < 0) return 0;
      return x[i][m];
    endfunction

    // Passes 0..passes-1 with the step from the window power
    function void adapt(input int mu, input int delay, input int passes);
      logic [20:0] step;
      int     first;
      longint se [LANES];
      longint acc;
      longint diff;
      longint error;
      longint product;
      longint update;

      step  = step_of_power(mu[15:0], power[27:0]);
      mant  = int'(step[15:0]);
      shift = int'(step[20:16]);
      first = (delay > DELAYS - 1) ? delay : DELAYS - 1;
      for (int l = 0; l < LANES; l++) begin
        mse[l] = 0;
        se[l]  = 0;
      end

      for (int n = 0; n < passes; n++) begin
        for (int l = 0; l < LANES; l++) begin

          // Update with the previous pass's scaled error
          if (n - 1 >= first) begin
            for (int g = 0; g < DELAYS; g++) begin
              for (int i = 0; i < INPUTS; i++) begin
                update = (se[l] * longint'(sample(i, n - 1 - g)) + 1) >>> 1;
                w[l][4 * g + i] = clamp_tap(longint'(w[l][4 * g + i]) + update);
              end
            end
          end

          // Filter
          acc = 0;
          for (int g = 0; g < DELAYS; g++) begin
            for (int i = 0; i < INPUTS; i++) begin
              acc += longint'(w[l][4 * g + i]) * longint'(sample(i, n - g));
            end
          end

          // Error, scaled error and statistics
          if (n >= first) begin
            diff    = (longint'(d[l][n - delay]) <<< 20) - acc;
            error   = saturate((diff + 65536) >>> 17, 12);
            product = error * longint'(mant);
            se[l]   = saturate((product + (64'sd1 <<< (11 + shift))) >>> (12 + shift), 16);
            mse[l]  = mse[l] + error * error;
            if (mse[l] > MSE_MAX) mse[l] = MSE_MAX;
          end
        end
      end
    endfunction

    // Transfer t carries the rounded taps of delay t, bit 64i+16l
    function logic [255:0] export_transfer(input int t);
      logic [255:0] word;
      int           value;
      word = '0;
      for (int l = 0; l < LANES; l++) begin
        for (int i = 0; i < INPUTS; i++) begin
          value = export_tap(w[l][4 * t + i]);
          word[64 * i + 16 * l +: 16] = value[15:0];
        end
      end
      return word;
    endfunction
  endclass

endpackage
