// ============================================================================
// reg_file.sv : control and status registers on clk
// ============================================================================
module reg_file
  import dpd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_core,
  input  logic                     rst_reg,
  input  logic                     rst_n,
  input  logic                     axi_rst_n,
  input  logic                     scan_en,

  // Request from the axi_clk domain
  input  logic                     req,
  input  logic                     req_write,
  input  logic [11:0]              req_addr,
  input  logic [31:0]              req_wdata,
  output logic                     ack,
  output logic                     ack_error,
  output logic [31:0]              ack_rdata,
  output logic                     irq_level,

  // Commands and configuration
  output logic                     cmd_start,
  output logic                     cmd_stop,
  output logic                     cmd_export,
  output logic                     cmd_clear,
  output logic                     continuous,
  output logic                     auto_export,
  output logic [15:0]              mu,
  output logic [REF_DELAY_W-1:0]   ref_delay,

  // Status and events
  input  logic [2:0]               phase,
  input  logic                     stop_pending,
  input  logic [STEP_MANT_W-1:0]   step_mant,
  input  logic [STEP_SHIFT_W-1:0]  step_shift,
  input  logic [POWER_W-1:0]       power,
  input  logic [31:0]              windows,
  input  logic [7:0]               ref_offset,
  input  logic [11:0]              passes,
  input  logic [31:0]              mse [4],
  input  logic                     window_done,
  input  logic                     export_finished,
  input  logic                     capture_error,

  // Partition tap ports
  output logic [3:0]               tap_rd_req,
  output logic [4:0]               tap_rd_group,
  input  logic [3:0]               tap_rd_valid,
  input  logic [91:0]              tap_rd_data [4],
  output logic [3:0]               tap_wr_en,
  output logic [6:0]               tap_wr_index,
  output logic [TAP_W-1:0]         tap_wr_data
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [9:0] ID         = 10'h000;
  localparam logic [9:0] CTRL       = 10'h001;
  localparam logic [9:0] CMD        = 10'h002;
  localparam logic [9:0] STATUS     = 10'h003;
  localparam logic [9:0] IRQ_STATUS = 10'h004;
  localparam logic [9:0] IRQ_ENABLE = 10'h005;
  localparam logic [9:0] REFUSED    = 10'h006;
  localparam logic [9:0] MU         = 10'h007;
  localparam logic [9:0] REF_DELAY  = 10'h008;
  localparam logic [9:0] STEP       = 10'h009;
  localparam logic [9:0] POWER      = 10'h00A;
  localparam logic [9:0] WINDOWS    = 10'h00B;
  localparam logic [9:0] REF_OFFSET = 10'h00C;
  localparam logic [9:0] TAP_ADDR   = 10'h00D;
  localparam logic [9:0] TAP_DATA   = 10'h00E;
  localparam logic [9:0] PASSES     = 10'h00F;
  localparam logic [9:0] MSE0       = 10'h010;
  localparam logic [9:0] MSE1       = 10'h011;
  localparam logic [9:0] MSE2       = 10'h012;
  localparam logic [9:0] MSE3       = 10'h013;

  localparam logic [31:0] ID_VALUE  = 32'h4450_4431;

  localparam int REFUSED_START     = 0;
  localparam int REFUSED_EXPORT    = 1;
  localparam int REFUSED_CLEAR     = 2;
  localparam int REFUSED_TAP_READ  = 3;
  localparam int REFUSED_TAP_WRITE = 4;
  localparam int REFUSED_CMD       = 5;

  logic        gclk;
  logic        gate_en;
  logic        served;
  logic        tap_pending;
  logic [1:0]  tap_lane;
  logic [1:0]  tap_input;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [5:0]  refused;
  logic [6:0]  tap_index;
  logic [1:0]  tap_addr_lane;

  logic [9:0]  word;
  logic        act;
  logic        reserved;
  logic        mapped;
  logic [31:0] read_value;
  logic [3:0]  command;
  logic        several;
  logic [5:0]  refuse_now;
  logic [3:0]  events;
  logic [22:0] tap_value;
  logic [TAP_W-1:0] tap_selected;
  logic [91:0] tap_row;

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  assign gate_en = req | served | ack | tap_pending | window_done | export_finished | capture_error
                 | cmd_start | cmd_stop | cmd_export | cmd_clear | (|tap_rd_req) | (|tap_wr_en);

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .rst     (rst_core | rst_reg),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Decode
  // ==========================================================================
  // A request is acted on once, in the first cycle it is seen, and the
  // answer is held until the request falls.
  assign word     = req_addr[11:2];
  assign act      = req & ~served & ~rst_reg;
  assign reserved = (phase != 3'd0);
  assign mapped   = (word <= MSE3);
  assign command  = req_wdata[3:0];
  assign several  = (command != 4'd0) & ((command & (command - 4'd1)) != 4'd0);

  always_comb begin
    refuse_now = '0;
    if (act && req_write && word == CMD) begin
      refuse_now[REFUSED_CMD]    = several;
      refuse_now[REFUSED_START]  = ~several & command[0] & reserved;
      refuse_now[REFUSED_EXPORT] = ~several & command[2] & reserved;
      refuse_now[REFUSED_CLEAR]  = ~several & command[3] & reserved;
    end
    if (act && word == TAP_DATA && reserved) begin
      refuse_now[REFUSED_TAP_WRITE] = req_write;
      refuse_now[REFUSED_TAP_READ]  = ~req_write;
    end
  end

  assign events = {|refuse_now, capture_error, export_finished, window_done};

  // Read multiplexer
  always_comb begin
    case (word)
      ID:         read_value = ID_VALUE;
      CTRL:       read_value = {30'd0, auto_export, continuous};
      STATUS:     read_value = {22'd0, stop_pending, reserved, 5'd0, phase};
      IRQ_STATUS: read_value = {28'd0, irq_status};
      IRQ_ENABLE: read_value = {28'd0, irq_enable};
      REFUSED:    read_value = {26'd0, refused};
      MU:         read_value = {16'd0, mu};
      REF_DELAY:  read_value = {21'd0, ref_delay};
      STEP:       read_value = {11'd0, step_shift, step_mant};
      POWER:      read_value = {4'd0, power};
      WINDOWS:    read_value = windows;
      REF_OFFSET: read_value = {24'd0, ref_offset};
      TAP_ADDR:   read_value = {22'd0, tap_addr_lane, 1'b0, tap_index};
      PASSES:     read_value = {15'd0, (phase == 3'd4), 4'd0, passes};
      MSE0:       read_value = mse[0];
      MSE1:       read_value = mse[1];
      MSE2:       read_value = mse[2];
      MSE3:       read_value = mse[3];
      default:    read_value = 32'd0;
    endcase
  end

  // Tap write value, with the code -2^22 moved to -(2^22 - 1)
  assign tap_value = (req_wdata[22:0] == 23'h400000) ? 23'h400001 : req_wdata[22:0];

  // Tap read selection
  assign tap_row      = tap_rd_data[tap_lane];
  assign tap_selected = tap_row[TAP_W*tap_input +: TAP_W];

  // ==========================================================================
  // Handshake
  // ==========================================================================
  // The register-port reset alone clears only this part, which drops a
  // request, its answer and a tap read in flight.
  always_ff @(posedge gclk) begin
    if (rst_core || rst_reg) begin
      served       <= 1'b0;
      ack          <= 1'b0;
      ack_error    <= 1'b0;
      ack_rdata    <= '0;
      tap_pending  <= 1'b0;
      tap_lane     <= '0;
      tap_input    <= '0;
      tap_rd_req   <= '0;
      tap_rd_group <= '0;
    end else begin
      tap_rd_req   <= '0;
      tap_rd_group <= '0;
      if (!req) begin
        served      <= 1'b0;
        ack         <= 1'b0;
        tap_pending <= 1'b0;
      end else if (act) begin
        served    <= 1'b1;
        ack_error <= ~mapped | (word == TAP_DATA & reserved);
        ack_rdata <= '0;
        if (!req_write && word == TAP_DATA && !reserved) begin
          tap_pending                <= 1'b1;
          tap_lane                   <= tap_addr_lane;
          tap_input                  <= tap_index[1:0];
          tap_rd_req[tap_addr_lane]  <= 1'b1;
          tap_rd_group               <= tap_index[6:2];
        end else begin
          ack <= 1'b1;
          if (!req_write && word != TAP_DATA) begin
            ack_rdata <= read_value;
          end
        end
      end else if (tap_pending && tap_rd_valid[tap_lane]) begin
        tap_pending <= 1'b0;
        ack         <= 1'b1;
        ack_rdata   <= {{(32-TAP_W){tap_selected[TAP_W-1]}}, tap_selected};
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================
  always_ff @(posedge gclk) begin
    if (rst_core) begin
      continuous    <= 1'b0;
      auto_export   <= 1'b0;
      irq_status    <= '0;
      irq_enable    <= '0;
      refused       <= '0;
      mu            <= 16'h4000;
      ref_delay     <= 11'd16;
      tap_index     <= '0;
      tap_addr_lane <= '0;
      cmd_start     <= 1'b0;
      cmd_stop      <= 1'b0;
      cmd_export    <= 1'b0;
      cmd_clear     <= 1'b0;
      tap_wr_en     <= '0;
      tap_wr_index  <= '0;
      tap_wr_data   <= '0;
    end else begin
      cmd_start  <= 1'b0;
      cmd_stop   <= 1'b0;
      cmd_export <= 1'b0;
      cmd_clear  <= 1'b0;
      tap_wr_en  <= '0;

      if (act && req_write) begin
        case (word)
          CTRL: begin
            continuous  <= req_wdata[0];
            auto_export <= req_wdata[1];
          end
          CMD: begin
            if (!several) begin
              cmd_start  <= command[0] & ~reserved;
              cmd_stop   <= command[1];
              cmd_export <= command[2] & ~reserved;
              cmd_clear  <= command[3] & ~reserved;
            end
          end
          IRQ_ENABLE: begin
            irq_enable <= req_wdata[3:0];
          end
          MU: begin
            mu <= req_wdata[15:0];
          end
          REF_DELAY: begin
            ref_delay <= req_wdata[REF_DELAY_W-1:0];
          end
          TAP_ADDR: begin
            tap_index     <= req_wdata[6:0];
            tap_addr_lane <= req_wdata[9:8];
          end
          TAP_DATA: begin
            if (!reserved) begin
              tap_wr_en[tap_addr_lane] <= 1'b1;
              tap_wr_index             <= tap_index;
              tap_wr_data              <= tap_value;
            end
          end
          default: begin
          end
        endcase
      end

      // New events win over a clear in the same cycle
      irq_status <= ((act && req_write && word == IRQ_STATUS) ? irq_status & ~req_wdata[3:0] : irq_status)
                  | events;
      refused    <= ((act && req_write && word == REFUSED) ? refused & ~req_wdata[5:0] : refused)
                  | refuse_now;
    end
  end

  assign irq_level = |(irq_status & irq_enable);

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // The checks also wait for the reset pins, so that no random or unknown
  // state from before the first reset is judged.
  a_answer_held : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || axi_rst_n !== 1'b1 || rst_core !== 1'b0 || rst_reg !== 1'b0)
    ack && req |=> ack
  );

  a_answer_to_request : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || axi_rst_n !== 1'b1 || rst_core !== 1'b0 || rst_reg !== 1'b0)
    $rose(ack) |-> req
  );

endmodule
