// Liskeard-VCARB top

module vcarb (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_ctl_n,
  input  logic         div_sync,
  output logic         irq,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,

  output logic         clk_port0,
  input  logic         rst_port0_n,
  input  logic         rx0_hdr_valid,
  output logic         rx0_hdr_ready,
  input  logic [127:0] rx0_hdr,
  input  logic         rx0_data_valid,
  output logic         rx0_data_ready,
  input  logic [255:0] rx0_data,
  output logic         rx0_fc_valid,
  output logic [1:0]   rx0_fc_vc,
  output logic [1:0]   rx0_fc_type,
  output logic [7:0]   rx0_fc_hdr,
  output logic [11:0]  rx0_fc_data,
  output logic         rx0_flush,

  output logic         clk_port1,
  input  logic         rst_port1_n,
  input  logic         rx1_hdr_valid,
  output logic         rx1_hdr_ready,
  input  logic [127:0] rx1_hdr,
  input  logic         rx1_data_valid,
  output logic         rx1_data_ready,
  input  logic [255:0] rx1_data,
  output logic         rx1_fc_valid,
  output logic [1:0]   rx1_fc_vc,
  output logic [1:0]   rx1_fc_type,
  output logic [7:0]   rx1_fc_hdr,
  output logic [11:0]  rx1_fc_data,
  output logic         rx1_flush,

  output logic         clk_port2,
  input  logic         rst_port2_n,
  input  logic         rx2_hdr_valid,
  output logic         rx2_hdr_ready,
  input  logic [127:0] rx2_hdr,
  input  logic         rx2_data_valid,
  output logic         rx2_data_ready,
  input  logic [255:0] rx2_data,
  output logic         rx2_fc_valid,
  output logic [1:0]   rx2_fc_vc,
  output logic [1:0]   rx2_fc_type,
  output logic [7:0]   rx2_fc_hdr,
  output logic [11:0]  rx2_fc_data,
  output logic         rx2_flush,

  output logic         clk_port3,
  input  logic         rst_port3_n,
  input  logic         rx3_hdr_valid,
  output logic         rx3_hdr_ready,
  input  logic [127:0] rx3_hdr,
  input  logic         rx3_data_valid,
  output logic         rx3_data_ready,
  input  logic [255:0] rx3_data,
  output logic         rx3_fc_valid,
  output logic [1:0]   rx3_fc_vc,
  output logic [1:0]   rx3_fc_type,
  output logic [7:0]   rx3_fc_hdr,
  output logic [11:0]  rx3_fc_data,
  output logic         rx3_flush,

  output logic         eg_hdr_valid,
  output logic [127:0] eg_hdr,
  output logic [1:0]   eg_port,
  output logic [1:0]   eg_vc,
  output logic [1:0]   eg_type,
  output logic         eg_data_valid,
  output logic [255:0] eg_data,
  output logic         eg_data_last,
  input  logic         eg_credit_valid,
  input  logic [1:0]   eg_credit_vc,
  input  logic [1:0]   eg_credit_type,
  input  logic [7:0]   eg_credit_hdr,
  input  logic [11:0]  eg_credit_data,
  output logic         eg_flush,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  localparam int QUEUE_DEPTH = 8;

  // Clocks and resets
  logic              clk_ctl_div;
  logic              clk_ctl;
  logic              ctl_phase;
  logic [1:0]        port_phase;
  logic [3:0]        port_div_sync;
  logic [3:0]        port_test_mode;
  logic              ctl_div_sync;
  logic              ctl_test_mode;
  logic              core_reset_n;
  logic [3:0]        port_core_reset_n;
  logic              ctl_core_reset_n;
  logic              ctl_reset_n;

  // Partition clocks
  logic [3:0]        clk_port_out;
  logic [3:0]        clk_port_in;

  // Partition east side
  logic [3:0]        pw_valid;
  logic [3:0][6:0]   pw_addr;
  logic [3:0][255:0] pw_data;
  logic [3:0][11:0]  cand_valid;
  logic [3:0][47:0]  cand_slot;
  logic [3:0][59:0]  cand_dcred;
  logic [3:0]        gnt_valid;
  logic [3:0][1:0]   gnt_vc;
  logic [3:0][1:0]   gnt_type;
  logic [3:0][3:0]   gnt_slot;
  logic [3:0]        dh_valid;
  logic [3:0][1:0]   dh_vc;
  logic [3:0][1:0]   dh_type;
  logic [3:0][3:0]   dh_slot;
  logic [3:0][127:0] dh_hdr;
  logic [3:0][6:0]   dh_addr;
  logic [3:0][3:0]   dh_beats;
  logic [3:0][15:0]  dh_age;
  logic [3:0]        prel_valid;
  logic [3:0][1:0]   prel_vc;
  logic [3:0][3:0]   prel_slot;
  logic [3:0]        iso_late;

  // Top units
  logic [15:0]       time_now;
  logic              slot_load;
  logic [7:0]        next_slot;
  logic              reg_write;
  logic [11:0]       reg_waddr;
  logic [31:0]       reg_wdata;
  logic [3:0]        reg_wstrb;
  logic [11:0]       reg_raddr;
  logic [31:0]       reg_rdata;
  logic [3:0]        late_flag;
  logic [3:0][15:0]  late_count;
  logic [3:0][15:0]  iso_maxlat;
  logic [3:0]        late_flag_clear;
  logic [3:0]        late_count_clear;
  logic [3:0]        iso_maxlat_clear;
  logic              reg_write_now;
  logic [11:0]       reg_waddr_now;
  logic [31:0]       reg_wdata_now;
  logic [3:0]        reg_wstrb_now;
  logic [3:0]        irq_enable;
  logic              irq_force;
  logic [2:0][7:0]   weight;
  logic [3:0][15:0]  bound;
  logic [3:0][15:0]  tcmap;
  logic              slot_valid;
  logic [1:0]        slot_port;
  logic [11:0][1:0]  credit_hdr_left;
  logic [11:0][5:0]  credit_data_left;
  logic              credit_cleared;
  logic              free;
  logic [11:0]       spend_lane;
  logic [11:0][4:0]  spend_dcred;
  logic [3:0]        read_enable;
  logic [6:0]        read_addr;
  logic [3:0][255:0] read_data;

  // Divider alignment
  vcarb_div_pipe u_div_pipe (
    .clk_core(clk_core),
    .div_sync(div_sync),
    .test_mode(test_mode),
    .port_div_sync(port_div_sync),
    .port_test_mode(port_test_mode),
    .ctl_div_sync(ctl_div_sync),
    .ctl_test_mode(ctl_test_mode)
  );

  vcarb_clkdiv2 u_clkdiv2 (
    .clk_core(clk_core),
    .div_sync(ctl_div_sync),
    .test_mode(ctl_test_mode),
    .clk_div(clk_ctl_div),
    .ctl_phase(ctl_phase),
    .port_phase(port_phase)
  );

  vcarb_clock_mux u_ctl_clock_mux (
    .clk0(clk_ctl_div),
    .clk1(clk_core),
    .select(test_mode),
    .clk_out(clk_ctl)
  );

  vcarb_reset u_reset (
    .clk_core(clk_core),
    .clk_ctl(clk_ctl),
    .test_mode(test_mode),
    .ctl_phase(ctl_phase),
    .rst_core_n(rst_core_n),
    .rst_ctl_n(rst_ctl_n),
    .core_reset_n(core_reset_n),
    .port_core_reset_n(port_core_reset_n),
    .ctl_core_reset_n(ctl_core_reset_n),
    .ctl_reset_n(ctl_reset_n)
  );

  // The top's own chains are stitched by the flow, which also connects
  // scan_in[11:8]; until then they have no reader.
  assign scan_out[11:8] = 4'b0000;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] top_scan_in;
  assign top_scan_in = scan_in[11:8];
  /* verilator lint_on UNUSEDSIGNAL */

  // Port clock muxes, in the spine beside each partition
  vcarb_clock_mux u_port_clock_mux0 (
    .clk0(clk_port_out[0]),
    .clk1(clk_core),
    .select(test_mode),
    .clk_out(clk_port_in[0])
  );

  vcarb_clock_mux u_port_clock_mux1 (
    .clk0(clk_port_out[1]),
    .clk1(clk_core),
    .select(test_mode),
    .clk_out(clk_port_in[1])
  );

  vcarb_clock_mux u_port_clock_mux2 (
    .clk0(clk_port_out[2]),
    .clk1(clk_core),
    .select(test_mode),
    .clk_out(clk_port_in[2])
  );

  vcarb_clock_mux u_port_clock_mux3 (
    .clk0(clk_port_out[3]),
    .clk1(clk_core),
    .select(test_mode),
    .clk_out(clk_port_in[3])
  );

  // Port partitions
  vcarb_port u_port0 (
    .rx_hdr_valid(rx0_hdr_valid),
    .rx_hdr_ready(rx0_hdr_ready),
    .rx_hdr(rx0_hdr),
    .rx_data_valid(rx0_data_valid),
    .rx_data_ready(rx0_data_ready),
    .rx_data(rx0_data),
    .rx_fc_valid(rx0_fc_valid),
    .rx_fc_vc(rx0_fc_vc),
    .rx_fc_type(rx0_fc_type),
    .rx_fc_hdr(rx0_fc_hdr),
    .rx_fc_data(rx0_fc_data),
    .rx_flush(rx0_flush),
    .clk_port_fwd(clk_port0),
    .rst_port_n(rst_port0_n),
    .clk_core(clk_core),
    .rst_core_n(port_core_reset_n[0]),
    .port_id(2'd0),
    .div_sync(port_div_sync[0]),
    .test_mode(port_test_mode[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .clk_port_out(clk_port_out[0]),
    .clk_port_in(clk_port_in[0]),
    .pw_valid(pw_valid[0]),
    .pw_addr(pw_addr[0]),
    .pw_data(pw_data[0]),
    .cand_valid(cand_valid[0]),
    .cand_slot(cand_slot[0]),
    .cand_dcred(cand_dcred[0]),
    .gnt_valid(gnt_valid[0]),
    .gnt_vc(gnt_vc[0]),
    .gnt_type(gnt_type[0]),
    .gnt_slot(gnt_slot[0]),
    .dh_valid(dh_valid[0]),
    .dh_vc(dh_vc[0]),
    .dh_type(dh_type[0]),
    .dh_slot(dh_slot[0]),
    .dh_hdr(dh_hdr[0]),
    .dh_addr(dh_addr[0]),
    .dh_beats(dh_beats[0]),
    .dh_age(dh_age[0]),
    .prel_valid(prel_valid[0]),
    .prel_vc(prel_vc[0]),
    .prel_slot(prel_slot[0]),
    .iso_late(iso_late[0]),
    .cfg_tcmap(tcmap[0]),
    .cfg_bound(bound[0]),
    .time_now(time_now)
  );

  vcarb_port u_port1 (
    .rx_hdr_valid(rx1_hdr_valid),
    .rx_hdr_ready(rx1_hdr_ready),
    .rx_hdr(rx1_hdr),
    .rx_data_valid(rx1_data_valid),
    .rx_data_ready(rx1_data_ready),
    .rx_data(rx1_data),
    .rx_fc_valid(rx1_fc_valid),
    .rx_fc_vc(rx1_fc_vc),
    .rx_fc_type(rx1_fc_type),
    .rx_fc_hdr(rx1_fc_hdr),
    .rx_fc_data(rx1_fc_data),
    .rx_flush(rx1_flush),
    .clk_port_fwd(clk_port1),
    .rst_port_n(rst_port1_n),
    .clk_core(clk_core),
    .rst_core_n(port_core_reset_n[1]),
    .port_id(2'd1),
    .div_sync(port_div_sync[1]),
    .test_mode(port_test_mode[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .clk_port_out(clk_port_out[1]),
    .clk_port_in(clk_port_in[1]),
    .pw_valid(pw_valid[1]),
    .pw_addr(pw_addr[1]),
    .pw_data(pw_data[1]),
    .cand_valid(cand_valid[1]),
    .cand_slot(cand_slot[1]),
    .cand_dcred(cand_dcred[1]),
    .gnt_valid(gnt_valid[1]),
    .gnt_vc(gnt_vc[1]),
    .gnt_type(gnt_type[1]),
    .gnt_slot(gnt_slot[1]),
    .dh_valid(dh_valid[1]),
    .dh_vc(dh_vc[1]),
    .dh_type(dh_type[1]),
    .dh_slot(dh_slot[1]),
    .dh_hdr(dh_hdr[1]),
    .dh_addr(dh_addr[1]),
    .dh_beats(dh_beats[1]),
    .dh_age(dh_age[1]),
    .prel_valid(prel_valid[1]),
    .prel_vc(prel_vc[1]),
    .prel_slot(prel_slot[1]),
    .iso_late(iso_late[1]),
    .cfg_tcmap(tcmap[1]),
    .cfg_bound(bound[1]),
    .time_now(time_now)
  );

  vcarb_port u_port2 (
    .rx_hdr_valid(rx2_hdr_valid),
    .rx_hdr_ready(rx2_hdr_ready),
    .rx_hdr(rx2_hdr),
    .rx_data_valid(rx2_data_valid),
    .rx_data_ready(rx2_data_ready),
    .rx_data(rx2_data),
    .rx_fc_valid(rx2_fc_valid),
    .rx_fc_vc(rx2_fc_vc),
    .rx_fc_type(rx2_fc_type),
    .rx_fc_hdr(rx2_fc_hdr),
    .rx_fc_data(rx2_fc_data),
    .rx_flush(rx2_flush),
    .clk_port_fwd(clk_port2),
    .rst_port_n(rst_port2_n),
    .clk_core(clk_core),
    .rst_core_n(port_core_reset_n[2]),
    .port_id(2'd2),
    .div_sync(port_div_sync[2]),
    .test_mode(port_test_mode[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .clk_port_out(clk_port_out[2]),
    .clk_port_in(clk_port_in[2]),
    .pw_valid(pw_valid[2]),
    .pw_addr(pw_addr[2]),
    .pw_data(pw_data[2]),
    .cand_valid(cand_valid[2]),
    .cand_slot(cand_slot[2]),
    .cand_dcred(cand_dcred[2]),
    .gnt_valid(gnt_valid[2]),
    .gnt_vc(gnt_vc[2]),
    .gnt_type(gnt_type[2]),
    .gnt_slot(gnt_slot[2]),
    .dh_valid(dh_valid[2]),
    .dh_vc(dh_vc[2]),
    .dh_type(dh_type[2]),
    .dh_slot(dh_slot[2]),
    .dh_hdr(dh_hdr[2]),
    .dh_addr(dh_addr[2]),
    .dh_beats(dh_beats[2]),
    .dh_age(dh_age[2]),
    .prel_valid(prel_valid[2]),
    .prel_vc(prel_vc[2]),
    .prel_slot(prel_slot[2]),
    .iso_late(iso_late[2]),
    .cfg_tcmap(tcmap[2]),
    .cfg_bound(bound[2]),
    .time_now(time_now)
  );

  vcarb_port u_port3 (
    .rx_hdr_valid(rx3_hdr_valid),
    .rx_hdr_ready(rx3_hdr_ready),
    .rx_hdr(rx3_hdr),
    .rx_data_valid(rx3_data_valid),
    .rx_data_ready(rx3_data_ready),
    .rx_data(rx3_data),
    .rx_fc_valid(rx3_fc_valid),
    .rx_fc_vc(rx3_fc_vc),
    .rx_fc_type(rx3_fc_type),
    .rx_fc_hdr(rx3_fc_hdr),
    .rx_fc_data(rx3_fc_data),
    .rx_flush(rx3_flush),
    .clk_port_fwd(clk_port3),
    .rst_port_n(rst_port3_n),
    .clk_core(clk_core),
    .rst_core_n(port_core_reset_n[3]),
    .port_id(2'd3),
    .div_sync(port_div_sync[3]),
    .test_mode(port_test_mode[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .clk_port_out(clk_port_out[3]),
    .clk_port_in(clk_port_in[3]),
    .pw_valid(pw_valid[3]),
    .pw_addr(pw_addr[3]),
    .pw_data(pw_data[3]),
    .cand_valid(cand_valid[3]),
    .cand_slot(cand_slot[3]),
    .cand_dcred(cand_dcred[3]),
    .gnt_valid(gnt_valid[3]),
    .gnt_vc(gnt_vc[3]),
    .gnt_type(gnt_type[3]),
    .gnt_slot(gnt_slot[3]),
    .dh_valid(dh_valid[3]),
    .dh_vc(dh_vc[3]),
    .dh_type(dh_type[3]),
    .dh_slot(dh_slot[3]),
    .dh_hdr(dh_hdr[3]),
    .dh_addr(dh_addr[3]),
    .dh_beats(dh_beats[3]),
    .dh_age(dh_age[3]),
    .prel_valid(prel_valid[3]),
    .prel_vc(prel_vc[3]),
    .prel_slot(prel_slot[3]),
    .iso_late(iso_late[3]),
    .cfg_tcmap(tcmap[3]),
    .cfg_bound(bound[3]),
    .time_now(time_now)
  );

  // Time base
  vcarb_timebase u_timebase (
    .clk_core(clk_core),
    .rst_n(core_reset_n),
    .time_now(time_now),
    .slot_load(slot_load),
    .next_slot(next_slot)
  );

  // Register port and registers
  vcarb_axil u_axil (
    .clk_ctl(clk_ctl),
    .rst_n(ctl_reset_n),
    .hold(!ctl_core_reset_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .reg_write(reg_write),
    .reg_waddr(reg_waddr),
    .reg_wdata(reg_wdata),
    .reg_wstrb(reg_wstrb),
    .reg_raddr(reg_raddr),
    .reg_rdata(reg_rdata),
    .reg_write_now(reg_write_now),
    .reg_waddr_now(reg_waddr_now),
    .reg_wdata_now(reg_wdata_now),
    .reg_wstrb_now(reg_wstrb_now)
  );

  vcarb_regs u_regs (
    .clk_ctl(clk_ctl),
    .clk_core(clk_core),
    .ctl_rst_n(ctl_core_reset_n),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .ctl_phase(ctl_phase),
    .reg_write(reg_write),
    .reg_waddr(reg_waddr),
    .reg_wdata(reg_wdata),
    .reg_wstrb(reg_wstrb),
    .reg_raddr(reg_raddr),
    .reg_rdata(reg_rdata),
    .reg_write_now(reg_write_now),
    .reg_waddr_now(reg_waddr_now),
    .reg_wdata_now(reg_wdata_now),
    .reg_wstrb_now(reg_wstrb_now),
    .slot_load(slot_load),
    .next_slot(next_slot),
    .late_flag(late_flag),
    .late_count(late_count),
    .iso_maxlat(iso_maxlat),
    .late_flag_clear(late_flag_clear),
    .late_count_clear(late_count_clear),
    .iso_maxlat_clear(iso_maxlat_clear),
    .irq_enable(irq_enable),
    .irq_force(irq_force),
    .weight(weight),
    .bound(bound),
    .tcmap(tcmap),
    .slot_valid(slot_valid),
    .slot_port(slot_port)
  );

  // Deadline status
  vcarb_deadline u_deadline (
    .clk_core(clk_core),
    .rst_n(core_reset_n),
    .ctl_phase(ctl_phase),
    .iso_late(iso_late),
    .dh_valid(dh_valid),
    .dh_vc(dh_vc),
    .dh_age(dh_age),
    .late_flag_clear(late_flag_clear),
    .late_count_clear(late_count_clear),
    .iso_maxlat_clear(iso_maxlat_clear),
    .irq_enable(irq_enable),
    .irq_force(irq_force),
    .late_flag(late_flag),
    .late_count(late_count),
    .iso_maxlat(iso_maxlat),
    .irq(irq)
  );

  // Scheduler
  vcarb_sched #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_sched (
    .clk_core(clk_core),
    .rst_n(core_reset_n),
    .cand_valid(cand_valid),
    .cand_slot(cand_slot),
    .cand_dcred(cand_dcred),
    .slot_valid(slot_valid),
    .slot_port(slot_port),
    .weight(weight),
    .credit_hdr_left(credit_hdr_left),
    .credit_data_left(credit_data_left),
    .credit_cleared(credit_cleared),
    .free(free),
    .gnt_valid(gnt_valid),
    .gnt_vc(gnt_vc),
    .gnt_type(gnt_type),
    .gnt_slot(gnt_slot),
    .spend_lane(spend_lane),
    .spend_dcred(spend_dcred)
  );

  // Payload buffer
  vcarb_payload_buf u_payload_buf (
    .clk_core(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .port_phase(port_phase),
    .pw_valid(pw_valid),
    .pw_addr(pw_addr),
    .pw_data(pw_data),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .read_data(read_data)
  );

  // Egress
  vcarb_egress #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_egress (
    .clk_core(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .dh_valid(dh_valid),
    .dh_vc(dh_vc),
    .dh_type(dh_type),
    .dh_slot(dh_slot),
    .dh_hdr(dh_hdr),
    .dh_addr(dh_addr),
    .dh_beats(dh_beats),
    .spend_lane(spend_lane),
    .spend_dcred(spend_dcred),
    .credit_hdr_left(credit_hdr_left),
    .credit_data_left(credit_data_left),
    .credit_cleared(credit_cleared),
    .free(free),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .read_data(read_data),
    .prel_valid(prel_valid),
    .prel_vc(prel_vc),
    .prel_slot(prel_slot),
    .eg_hdr_valid(eg_hdr_valid),
    .eg_hdr(eg_hdr),
    .eg_port(eg_port),
    .eg_vc(eg_vc),
    .eg_type(eg_type),
    .eg_data_valid(eg_data_valid),
    .eg_data(eg_data),
    .eg_data_last(eg_data_last),
    .eg_credit_valid(eg_credit_valid),
    .eg_credit_vc(eg_credit_vc),
    .eg_credit_type(eg_credit_type),
    .eg_credit_hdr(eg_credit_hdr),
    .eg_credit_data(eg_credit_data),
    .eg_flush(eg_flush)
  );

endmodule
