// AXI4-Lite register port

module vcarb_axil (
  input  logic        clk_ctl,
  input  logic        rst_n,
  input  logic        hold,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        reg_write,
  output logic [11:0] reg_waddr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_wstrb,
  output logic [11:0] reg_raddr,
  input  logic [31:0] reg_rdata,

  output logic        reg_write_now,
  output logic [11:0] reg_waddr_now,
  output logic [31:0] reg_wdata_now,
  output logic [3:0]  reg_wstrb_now
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    WRITE_RESP,
    READ,
    READ_DATA,
    READ_RESP
  } state_t;

  state_t      state_q;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        aw_done_q;
  logic        w_done_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        write_q;
  logic [11:0] waddr_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic [11:0] raddr_q;
  logic [31:0] rdata_q;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        aw_have;
  logic        w_have;

  // A transaction that has left IDLE takes no beat while the core reset holds
  // the registers, and goes on once it is released
  assign aw_take = axi_awvalid && awready_q && !hold;
  assign w_take = axi_wvalid && wready_q && !hold;
  assign ar_take = axi_arvalid && arready_q && !hold;
  assign aw_have = aw_done_q || aw_take;
  assign w_have = w_done_q || w_take;

  // Serve one transaction at a time, a pending write ahead of a read
  always_ff @(posedge clk_ctl) begin
    if (!rst_n) begin
      state_q <= IDLE;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      aw_done_q <= 1'b0;
      w_done_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      write_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (hold) begin
            state_q <= IDLE;
          end else if (axi_awvalid || axi_wvalid) begin
            state_q <= WRITE;
            awready_q <= 1'b1;
            wready_q <= 1'b1;
          end else if (axi_arvalid) begin
            state_q <= READ;
            arready_q <= 1'b1;
          end
        end
        WRITE: begin
          if (aw_take) begin
            awready_q <= 1'b0;
            aw_done_q <= 1'b1;
          end
          if (w_take) begin
            wready_q <= 1'b0;
            w_done_q <= 1'b1;
          end
          if (aw_have && w_have) begin
            state_q <= WRITE_RESP;
            aw_done_q <= 1'b0;
            w_done_q <= 1'b0;
            write_q <= 1'b1;
            bvalid_q <= 1'b1;
          end
        end
        WRITE_RESP: begin
          if (axi_bready) begin
            state_q <= IDLE;
            bvalid_q <= 1'b0;
          end
        end
        READ: begin
          if (ar_take) begin
            state_q <= READ_DATA;
            arready_q <= 1'b0;
          end
        end
        READ_DATA: begin
          state_q <= READ_RESP;
          rvalid_q <= 1'b1;
        end
        READ_RESP: begin
          if (axi_rready) begin
            state_q <= IDLE;
            rvalid_q <= 1'b0;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Capture address, data and strobes at their handshakes
  always_ff @(posedge clk_ctl) begin
    if (aw_take) begin
      waddr_q <= axi_awaddr;
    end
    if (w_take) begin
      wdata_q <= axi_wdata;
      wstrb_q <= axi_wstrb;
    end
    if (ar_take) begin
      raddr_q <= axi_araddr;
    end
  end

  // Register the read data one cycle after the address
  always_ff @(posedge clk_ctl) begin
    if (state_q == READ_DATA) begin
      rdata_q <= reg_rdata;
    end
  end

  // Close the handshakes as soon as the synchronized reset asserts, one
  // edge before the registers behind them clear, and while the core reset
  // holds the registers
  assign axi_awready = awready_q && rst_n && !hold;
  assign axi_wready = wready_q && rst_n && !hold;
  assign axi_arready = arready_q && rst_n && !hold;
  assign axi_bvalid = bvalid_q && rst_n;
  assign axi_bresp = 2'b00;
  assign axi_rvalid = rvalid_q && rst_n;
  assign axi_rdata = rdata_q;
  assign axi_rresp = 2'b00;

  assign reg_write = write_q;
  assign reg_waddr = waddr_q;
  assign reg_wdata = wdata_q;
  assign reg_wstrb = wstrb_q;
  assign reg_raddr = raddr_q;

  // Offer the write at the edge at which its last half transfers, for the
  // registers that must hold it when axi_bvalid rises
  assign reg_write_now = (state_q == WRITE) && aw_have && w_have;
  assign reg_waddr_now = aw_take ? axi_awaddr : waddr_q;
  assign reg_wdata_now = w_take ? axi_wdata : wdata_q;
  assign reg_wstrb_now = w_take ? axi_wstrb : wstrb_q;

endmodule
