// ============================================================================
// axi_slave.sv : AXI4-Lite register port on axi_clk
// ============================================================================
module axi_slave (
  input  logic        axi_clk,
  input  logic        rst_axi,
  input  logic        rst_core,
  input  logic        axi_rst_n,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Request to the clk domain
  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata,

  // Interrupt
  input  logic        irq_level,
  output logic        irq
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [11:0] write_addr;
  logic [11:0] read_addr;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [1:0]  resp_q;
  logic [31:0] rdata_q;
  logic        core_seen;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        b_take;
  logic        r_take;
  logic        aw_next;
  logic        w_next;
  logic        ar_next;
  logic        write_ready;
  logic        read_ready;
  logic        launch;
  logic        refuse;
  logic        blocked;

  // ==========================================================================
  // Port blocking
  // ==========================================================================
  // Ready is low under either reset and responses are held off under the
  // register reset, both straight from the registered resets.
  assign blocked       = rst_axi | rst_core;
  assign s_axi_awready = awready_q & ~blocked;
  assign s_axi_wready  = wready_q & ~blocked;
  assign s_axi_arready = arready_q & ~blocked;
  assign s_axi_bvalid  = bvalid_q & ~rst_axi;
  assign s_axi_rvalid  = rvalid_q & ~rst_axi;
  assign s_axi_bresp   = resp_q;
  assign s_axi_rresp   = resp_q;
  assign s_axi_rdata   = rdata_q;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take  = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign b_take  = s_axi_bvalid & s_axi_bready;
  assign r_take  = s_axi_rvalid & s_axi_rready;

  // ==========================================================================
  // Accepted accesses
  // ==========================================================================
  // One write and one read may be held together only when both arrive while
  // the port is idle. The write is then served first.
  assign aw_next = (aw_held | aw_take) & ~b_take;
  assign w_next  = (w_held | w_take) & ~b_take;
  assign ar_next = (ar_held | ar_take) & ~r_take;

  assign write_ready = aw_held & w_held;
  assign read_ready  = ar_held & ~aw_held & ~w_held;
  assign launch      = ~req & ~bvalid_q & ~rvalid_q & ~ack & (write_ready | read_ready);
  assign refuse      = rst_core | core_seen;

  always_ff @(posedge axi_clk) begin
    if (rst_axi) begin
      awready_q <= 1'b1;
      wready_q  <= 1'b1;
      arready_q <= 1'b1;
      aw_held   <= 1'b0;
      w_held    <= 1'b0;
      ar_held   <= 1'b0;
      core_seen <= 1'b0;
    end else begin
      aw_held   <= aw_next;
      w_held    <= w_next;
      ar_held   <= ar_next;
      awready_q <= ~aw_next & (w_next | ~ar_next);
      wready_q  <= ~w_next & (aw_next | ~ar_next);
      arready_q <= ~aw_next & ~w_next & ~ar_next;
      core_seen <= (core_seen | rst_core) & (aw_next | w_next | ar_next);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      write_addr <= s_axi_awaddr;
    end
    if (w_take) begin
      req_wdata <= s_axi_wdata;
    end
    if (ar_take) begin
      read_addr <= s_axi_araddr;
    end
  end

  // ==========================================================================
  // Request and answer
  // ==========================================================================
  // The request is a level held until the clk side acknowledges, and a new
  // one waits for the acknowledge to fall. An access that met a core reset
  // is answered SLVERR here, unless its answer arrived first.
  always_ff @(posedge axi_clk) begin
    if (rst_axi) begin
      req       <= 1'b0;
      req_write <= 1'b0;
      req_addr  <= '0;
      bvalid_q  <= 1'b0;
      rvalid_q  <= 1'b0;
      resp_q    <= OKAY;
      rdata_q   <= '0;
    end else begin
      if (b_take) begin
        bvalid_q <= 1'b0;
      end
      if (r_take) begin
        rvalid_q <= 1'b0;
      end

      if (launch && refuse) begin
        bvalid_q <= write_ready;
        rvalid_q <= ~write_ready;
        resp_q   <= SLVERR;
        rdata_q  <= '0;
      end else if (launch) begin
        req       <= 1'b1;
        req_write <= write_ready;
        req_addr  <= write_ready ? write_addr : read_addr;
      end

      if (req && ack) begin
        req      <= 1'b0;
        bvalid_q <= req_write;
        rvalid_q <= ~req_write;
        resp_q   <= ack_error ? SLVERR : OKAY;
        rdata_q  <= req_write ? 32'd0 : ack_rdata;
      end else if (req && rst_core) begin
        req      <= 1'b0;
        bvalid_q <= req_write;
        rvalid_q <= ~req_write;
        resp_q   <= SLVERR;
        rdata_q  <= '0;
      end
    end
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================
  always_ff @(posedge axi_clk) begin
    if (rst_axi) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_level;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // The checks also wait for the reset pin, so that no random or unknown
  // state from before the first reset is judged.
  a_request_after_release : assert property (
    @(posedge axi_clk) disable iff (axi_rst_n !== 1'b1 || rst_axi !== 1'b0)
    $rose(req) |-> !$past(ack)
  );

  a_request_held : assert property (
    @(posedge axi_clk) disable iff (axi_rst_n !== 1'b1 || rst_axi !== 1'b0)
    req && !ack && !rst_core |=> req
  );

  a_one_response : assert property (
    @(posedge axi_clk) disable iff (axi_rst_n !== 1'b1 || rst_axi !== 1'b0)
    !(bvalid_q && rvalid_q)
  );

endmodule
