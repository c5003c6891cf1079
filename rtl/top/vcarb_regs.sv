// Configuration and status registers

module vcarb_regs
  import vcarb_pkg::*;
(
  input  logic             clk_ctl,
  input  logic             clk_core,
  input  logic             ctl_rst_n,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             ctl_phase,

  input  logic             reg_write,
  input  logic [11:0]      reg_waddr,
  // Byte 3 holds no writable field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]       reg_wstrb,
  input  logic [11:0]      reg_raddr,
  output logic [31:0]      reg_rdata,
  input  logic             reg_write_now,
  input  logic [11:0]      reg_waddr_now,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      reg_wdata_now,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]       reg_wstrb_now,

  input  logic             slot_load,
  input  logic [7:0]       next_slot,

  input  logic [3:0]       late_flag,
  input  logic [3:0][15:0] late_count,
  input  logic [3:0][15:0] iso_maxlat,
  output logic [3:0]       late_flag_clear,
  output logic [3:0]       late_count_clear,
  output logic [3:0]       iso_maxlat_clear,
  output logic [3:0]       irq_enable,
  output logic             irq_force,

  output logic [2:0][7:0]  weight,
  output logic [3:0][15:0] bound,
  output logic [3:0][15:0] tcmap,
  output logic             slot_valid,
  output logic [1:0]       slot_port
);

  localparam logic [31:0] ID_VALUE = 32'h5643_4152;

  logic                       write_aligned;
  logic                       read_aligned;
  logic                       wstrb_any;
  logic                       ctrl_hit;
  logic                       weight_hit;
  logic [3:0]                 tcmap_hit;
  logic [3:0]                 bound_hit;
  logic                       ttab_hit;
  logic [4:0]                 ctrl_q;
  logic [2:0][7:0]            weight_q;
  logic [3:0][15:0]           tcmap_q;
  logic [3:0][15:0]           bound_q;
  logic [TTAB_SLOTS-1:0][2:0] ttab_q;
  logic [31:0]                ctl_rdata;
  logic                       core_addr;
  logic [31:0]                core_rdata;
  logic [31:0]                core_rdata_q;
  logic                       shadow_clk;
  logic [2:0][7:0]            weight_core_q;
  logic [3:0][15:0]           bound_core_q;
  logic [2:0]                 slot_entry_q;

  // Decode writes
  assign write_aligned = reg_waddr[1:0] == 2'b00;
  assign wstrb_any = |reg_wstrb;
  assign ctrl_hit = reg_write && reg_waddr == 12'h004;
  assign weight_hit = reg_write && reg_waddr == 12'h008;
  assign ttab_hit = reg_write && write_aligned && reg_waddr[11:10] == 2'b01;

  for (genvar n = 0; n < NUM_PORT; n++) begin : g_port_hit
    assign tcmap_hit[n] = reg_write_now && reg_waddr_now == 12'h010 + 12'(4 * n);
    assign bound_hit[n] = reg_write && reg_waddr == 12'h020 + 12'(4 * n);
    assign late_count_clear[n] = reg_write && wstrb_any && reg_waddr == 12'h040 + 12'(4 * n);
    assign iso_maxlat_clear[n] = reg_write && wstrb_any && reg_waddr == 12'h050 + 12'(4 * n);
  end

  // Clear late flags written with one
  assign late_flag_clear = (reg_write && reg_waddr == 12'h030 && reg_wstrb[0]) ? reg_wdata[3:0] : 4'b0000;

  // Control register
  vcarb_gated_reg #(.WIDTH(5), .RESET_VALUE(5'h00)) u_ctrl (
    .clk(clk_ctl),
    .rst_n(ctl_rst_n),
    .scan_en(scan_en),
    .write(ctrl_hit && reg_wstrb[0]),
    .data(reg_wdata[4:0]),
    .value(ctrl_q)
  );

  // Weights, one byte lane each
  for (genvar v = 0; v < 3; v++) begin : g_weight
    vcarb_gated_reg #(.WIDTH(8), .RESET_VALUE(8'h01)) u_weight (
      .clk(clk_ctl),
      .rst_n(ctl_rst_n),
      .scan_en(scan_en),
      .write(weight_hit && reg_wstrb[v]),
      .data(reg_wdata[8*v +: 8]),
      .value(weight_q[v])
    );
  end

  // Port maps and bounds, two byte lanes each
  // A map is written at the edge at which axi_bvalid rises and goes to the
  // partitions from its own register, so that a receive path holds the new
  // map two core edges later, before any header that the link sends after the
  // response can transfer.
  for (genvar n = 0; n < NUM_PORT; n++) begin : g_port_reg
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      vcarb_gated_reg #(.WIDTH(8), .RESET_VALUE(8'h00)) u_tcmap (
        .clk(clk_ctl),
        .rst_n(ctl_rst_n),
        .scan_en(scan_en),
        .write(tcmap_hit[n] && reg_wstrb_now[lane]),
        .data(reg_wdata_now[8*lane +: 8]),
        .value(tcmap_q[n][8*lane +: 8])
      );

      vcarb_gated_reg #(.WIDTH(8), .RESET_VALUE(8'hFF)) u_bound (
        .clk(clk_ctl),
        .rst_n(ctl_rst_n),
        .scan_en(scan_en),
        .write(bound_hit[n] && reg_wstrb[lane]),
        .data(reg_wdata[8*lane +: 8]),
        .value(bound_q[n][8*lane +: 8])
      );
    end
  end

  // Time table, one gated entry per slot
  for (genvar s = 0; s < TTAB_SLOTS; s++) begin : g_ttab
    vcarb_gated_reg #(.WIDTH(3), .RESET_VALUE(3'b000)) u_entry (
      .clk(clk_ctl),
      .rst_n(ctl_rst_n),
      .scan_en(scan_en),
      .write(ttab_hit && reg_wstrb[0] && reg_waddr[9:2] == 8'(s)),
      .data(reg_wdata[2:0]),
      .value(ttab_q[s])
    );
  end

  // Read the control-domain registers
  assign read_aligned = reg_raddr[1:0] == 2'b00;

  always_comb begin
    ctl_rdata = 32'h0;
    if (reg_raddr[11:10] == 2'b01) begin
      ctl_rdata = {29'h0, ttab_q[reg_raddr[9:2]]};
    end else begin
      case (reg_raddr)
        12'h000: ctl_rdata = ID_VALUE;
        12'h004: ctl_rdata = {27'h0, ctrl_q};
        12'h008: ctl_rdata = {8'h0, weight_q[2], weight_q[1], weight_q[0]};
        12'h010: ctl_rdata = {16'h0, tcmap_q[0]};
        12'h014: ctl_rdata = {16'h0, tcmap_q[1]};
        12'h018: ctl_rdata = {16'h0, tcmap_q[2]};
        12'h01C: ctl_rdata = {16'h0, tcmap_q[3]};
        12'h020: ctl_rdata = {16'h0, bound_q[0]};
        12'h024: ctl_rdata = {16'h0, bound_q[1]};
        12'h028: ctl_rdata = {16'h0, bound_q[2]};
        12'h02C: ctl_rdata = {16'h0, bound_q[3]};
        default: ctl_rdata = 32'h0;
      endcase
    end
    if (!read_aligned) begin
      ctl_rdata = 32'h0;
    end
  end

  // Read the core-domain status
  always_comb begin
    case (reg_raddr)
      12'h030: core_rdata = {28'h0, late_flag};
      12'h040: core_rdata = {16'h0, late_count[0]};
      12'h044: core_rdata = {16'h0, late_count[1]};
      12'h048: core_rdata = {16'h0, late_count[2]};
      12'h04C: core_rdata = {16'h0, late_count[3]};
      12'h050: core_rdata = {16'h0, iso_maxlat[0]};
      12'h054: core_rdata = {16'h0, iso_maxlat[1]};
      12'h058: core_rdata = {16'h0, iso_maxlat[2]};
      12'h05C: core_rdata = {16'h0, iso_maxlat[3]};
      default: core_rdata = 32'h0;
    endcase
  end

  assign core_addr = reg_raddr[11:6] == 6'b000001 || reg_raddr[11:4] == 8'h03;

  // Sample the status between control edges, so that the control domain
  // reads a value that no core edge changes under it.
  always_ff @(posedge clk_core) begin
    if (!ctl_phase) begin
      core_rdata_q <= core_rdata;
    end
  end

  assign reg_rdata = core_addr ? core_rdata_q : ctl_rdata;

  // Take weights, bounds and the time-table entry at the slot boundary
  vcarb_clock_gate u_shadow_gate (
    .clk(clk_core),
    .enable(slot_load || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!core_rst_n) begin
      weight_core_q <= {3{8'h01}};
      bound_core_q <= {4{16'hFFFF}};
      slot_entry_q <= 3'b000;
    end else begin
      weight_core_q <= weight_q;
      bound_core_q <= bound_q;
      slot_entry_q <= ttab_q[next_slot];
    end
  end

  assign irq_enable = ctrl_q[3:0];
  assign irq_force = ctrl_q[4];
  assign weight = weight_core_q;
  assign bound = bound_core_q;
  assign tcmap = tcmap_q;
  assign slot_valid = slot_entry_q[2];
  assign slot_port = slot_entry_q[1:0];

endmodule
