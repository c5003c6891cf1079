// Port partition

module vcarb_port
  import vcarb_pkg::*;
(
  // link side
  input  logic                       rx_hdr_valid,
  output logic                       rx_hdr_ready,
  input  logic [127:0]               rx_hdr,
  input  logic                       rx_data_valid,
  output logic                       rx_data_ready,
  input  logic [255:0]               rx_data,
  output logic                       rx_fc_valid,
  output logic [1:0]                 rx_fc_vc,
  output logic [1:0]                 rx_fc_type,
  output logic [FC_HDR_W-1:0]        rx_fc_hdr,
  output logic [FC_DATA_W-1:0]       rx_fc_data,
  output logic                       rx_flush,
  output logic                       clk_port_fwd,
  input  logic                       rst_port_n,

  // core side
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  /* verilator lint_off UNUSEDSIGNAL */
  // The port number is not needed inside the partition
  input  logic [1:0]                 port_id,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                       div_sync,
  input  logic                       test_mode,
  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan inputs reach the chains only after stitching
  input  logic [1:0]                 scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                 scan_out,
  output logic                       clk_port_out,
  input  logic                       clk_port_in,

  // payload write
  output logic                       pw_valid,
  output logic [BEAT_ADDR_W-1:0]     pw_addr,
  output logic [255:0]               pw_data,

  // candidates and grants
  output logic [NUM_CAND-1:0]        cand_valid,
  output logic [NUM_CAND*SLOT_W-1:0] cand_slot,
  output logic [NUM_CAND*5-1:0]      cand_dcred,
  input  logic                       gnt_valid,
  input  logic [1:0]                 gnt_vc,
  input  logic [1:0]                 gnt_type,
  input  logic [SLOT_W-1:0]          gnt_slot,

  // dispatched header
  output logic                       dh_valid,
  output logic [1:0]                 dh_vc,
  output logic [1:0]                 dh_type,
  output logic [SLOT_W-1:0]          dh_slot,
  output logic [127:0]               dh_hdr,
  output logic [BEAT_ADDR_W-1:0]     dh_addr,
  output logic [3:0]                 dh_beats,
  output logic [TIME_W-1:0]          dh_age,

  // packet release
  input  logic                       prel_valid,
  input  logic [1:0]                 prel_vc,
  input  logic [SLOT_W-1:0]          prel_slot,

  // deadline and configuration
  output logic                       iso_late,
  input  logic [15:0]                cfg_tcmap,
  input  logic [TIME_W-1:0]          cfg_bound,
  input  logic [TIME_W-1:0]          time_now
);

  logic clk_port;

  // Tie scan outputs low until the flow stitches the chains
  assign scan_out = '0;

  // Divide the core clock for the link
  logic [1:0] port_phase;
  logic       test_mode_q;

  vcarb_clkdiv4 u_clkdiv (
    .clk_core(clk_core),
    .div_sync(div_sync),
    .test_mode(test_mode),
    .clk_port_out(clk_port_out),
    .port_phase(port_phase),
    .test_mode_q(test_mode_q)
  );

  // Take the port clock from the top and forward a buffered copy to the link
  assign clk_port = clk_port_in;

  BUFx4_ASAP7_75t_R u_clock_forward (
    .Y(clk_port_fwd),
    .A(clk_port_in)
  );

  // Register core-side inputs
  logic                    core_reset_in;
  logic                    gnt_valid_q;
  logic [1:0]              gnt_vc_q;
  logic [1:0]              gnt_type_q;
  logic [SLOT_W-1:0]       gnt_slot_q;
  logic                    prel_valid_q;
  logic [1:0]              prel_vc_q;
  logic [SLOT_W-1:0]       prel_slot_q;
  logic [15:0]             cfg_tcmap_q;
  logic [TIME_W-1:0]       cfg_bound_q;
  logic [TIME_W-1:0]       time_now_q;
  logic                    core_reset;

  always_ff @(posedge clk_core) begin
    core_reset_in <= ~rst_core_n;
    gnt_vc_q <= gnt_vc;
    gnt_type_q <= gnt_type;
    gnt_slot_q <= gnt_slot;
    prel_vc_q <= prel_vc;
    prel_slot_q <= prel_slot;
    cfg_tcmap_q <= cfg_tcmap;
    cfg_bound_q <= cfg_bound;
    time_now_q <= time_now;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      gnt_valid_q <= 1'b0;
      prel_valid_q <= 1'b0;
    end else begin
      gnt_valid_q <= gnt_valid;
      prel_valid_q <= prel_valid;
    end
  end

  // Delay the core reset so that the link channels close before the core clears
  logic [3:0] core_reset_pipe;

  always_ff @(posedge clk_core) begin
    core_reset_pipe <= {core_reset_pipe[2:0], core_reset_in};
  end

  assign core_reset = core_reset_pipe[3];

  // Synchronize the port reset and merge the core reset into it
  logic port_sync_n;
  logic port_reset_raw;
  logic port_reset;
  logic port_in_reset;

  vcarb_sync u_port_sync (
    .clk(clk_port),
    .test_mode(test_mode_q),
    .rst_in_n(rst_port_n),
    .rst_out_n(port_sync_n)
  );

  assign port_reset_raw = ~port_sync_n | core_reset_in;

  always_ff @(posedge clk_port) begin
    port_reset <= port_reset_raw;
  end

  always_ff @(posedge clk_core) begin
    port_in_reset <= port_reset;
  end

  // Receive path
  logic                    flush_active;
  logic                    flush_drop;
  logic [7:0]              tc_present;
  logic [NUM_VC-1:0][SLOT_W-1:0] offer_slot;
  logic [NUM_VC-1:0][NUM_TYPE-1:0][BEAT_ADDR_W-1:0] offer_addr;
  logic [NUM_VC-1:0][NUM_TYPE-1:0][POOL_INDEX_W-1:0] offer_index;
  logic                    store_write;
  logic [ENTRY_W-1:0]      store_addr;
  logic [HDR_ENTRY_W-1:0]  store_data;
  logic                    rx_ins_valid;
  logic [1:0]              rx_ins_vc;
  logic [SLOT_W-1:0]       rx_ins_slot;
  logic [1:0]              rx_ins_type;
  logic [2:0]              rx_ins_tc;
  logic                    rx_ins_ro;
  logic                    rx_ins_ido;
  logic [15:0]             rx_ins_id;
  logic [23:0]             rx_ins_trans;
  logic                    rx_ins_has_data;
  logic [4:0]              rx_ins_dcred;
  logic [POOL_INDEX_W-1:0] rx_ins_index;
  logic [TIME_W-1:0]       rx_ins_time;
  logic                    pw_last;
  logic [1:0]              pw_vc;
  logic [SLOT_W-1:0]       pw_slot;

  vcarb_port_rx u_rx (
    .clk_port(clk_port),
    .port_reset(port_reset),
    .port_reset_raw(port_reset_raw),
    .flush_active(flush_active),
    .test_enable(scan_en),
    .rx_hdr_valid(rx_hdr_valid),
    .rx_hdr_ready(rx_hdr_ready),
    .rx_hdr(rx_hdr),
    .rx_data_valid(rx_data_valid),
    .rx_data_ready(rx_data_ready),
    .rx_data(rx_data),
    .cfg_tcmap(cfg_tcmap_q),
    .tc_present(tc_present),
    .offer_slot(offer_slot),
    .offer_addr(offer_addr),
    .offer_index(offer_index),
    .time_now(time_now_q),
    .store_write(store_write),
    .store_addr(store_addr),
    .store_data(store_data),
    .ins_valid(rx_ins_valid),
    .ins_vc(rx_ins_vc),
    .ins_slot(rx_ins_slot),
    .ins_type(rx_ins_type),
    .ins_tc(rx_ins_tc),
    .ins_ro(rx_ins_ro),
    .ins_ido(rx_ins_ido),
    .ins_id(rx_ins_id),
    .ins_trans(rx_ins_trans),
    .ins_has_data(rx_ins_has_data),
    .ins_dcred(rx_ins_dcred),
    .ins_index(rx_ins_index),
    .ins_time(rx_ins_time),
    .pw_valid(pw_valid),
    .pw_addr(pw_addr),
    .pw_data(pw_data),
    .pw_last(pw_last),
    .pw_vc(pw_vc),
    .pw_slot(pw_slot)
  );

  // Capture port-domain events at the core edge that ends port phase 0
  logic                    capture_edge;
  logic                    capture_entry;
  logic                    entry_clk;
  logic                    entry_valid;
  logic [NUM_VC-1:0]       entry_vc_sel;
  logic [WINDOW_DEPTH-1:0] entry_slot_sel;
  logic [1:0]              entry_type;
  logic [2:0]              entry_tc;
  logic                    entry_ro;
  logic                    entry_ido;
  logic [15:0]             entry_id;
  logic [23:0]             entry_trans;
  logic                    entry_has_data;
  logic [4:0]              entry_dcred;
  logic [POOL_INDEX_W-1:0] entry_index;
  logic [TIME_W-1:0]       entry_time;

  assign capture_edge = port_phase == 2'd0;
  assign capture_entry = capture_edge & rx_ins_valid;

  vcarb_clock_gate u_entry_gate (
    .clk(clk_core),
    .enable(capture_entry),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= capture_entry;
    end
  end

  // Decode channel and slot on the way in, because they fan out to every entry
  always_ff @(posedge entry_clk) begin
    for (int v = 0; v < NUM_VC; v++) begin
      entry_vc_sel[v] <= rx_ins_vc == 2'(v);
    end
    for (int s = 0; s < WINDOW_DEPTH; s++) begin
      entry_slot_sel[s] <= rx_ins_slot == SLOT_W'(s);
    end
    entry_type <= rx_ins_type;
    entry_tc <= rx_ins_tc;
    entry_ro <= rx_ins_ro;
    entry_ido <= rx_ins_ido;
    entry_id <= rx_ins_id;
    entry_trans <= rx_ins_trans;
    entry_has_data <= rx_ins_has_data;
    entry_dcred <= rx_ins_dcred;
    entry_index <= rx_ins_index;
    entry_time <= rx_ins_time;
  end

  // Mark an entry ready three core edges after its last beat is launched
  logic              land_valid_q;
  logic [1:0]        land_vc_q;
  logic [SLOT_W-1:0] land_slot_q;
  logic              land_valid_d;
  logic [1:0]        land_vc_d;
  logic [SLOT_W-1:0] land_slot_d;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      land_valid_q <= 1'b0;
      land_valid_d <= 1'b0;
    end else begin
      land_valid_q <= capture_edge & pw_valid & pw_last;
      land_valid_d <= land_valid_q;
    end
    land_vc_q <= pw_vc;
    land_slot_q <= pw_slot;
    land_vc_d <= land_vc_q;
    land_slot_d <= land_slot_q;
  end

  // Insert entries unless the flush is dropping them
  logic        insert;
  logic [23:0] entry_key;

  assign insert = entry_valid & ~flush_drop;
  assign entry_key = (entry_type == TYPE_CPL) ? entry_trans : {8'h00, entry_id};

  // Ordering windows
  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0]                   present;
  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0]                   ready;
  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0]                   occupied;
  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0][1:0]              window_type;
  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0][23:0]             window_key;
  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0][4:0]              window_dcred;
  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0]                   window_has_data;
  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0][POOL_INDEX_W-1:0] window_index;
  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] age;
  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0]                   eligible;
  logic                    any_occupied;
  logic                    freed_valid;
  logic [1:0]              freed_vc;
  logic [1:0]              freed_type;
  logic [4:0]              freed_dcred;

  vcarb_window u_window (
    .clk_core(clk_core),
    .reset(core_reset),
    .test_enable(scan_en),
    .ins_valid(insert),
    .ins_vc_sel(entry_vc_sel),
    .ins_slot_sel(entry_slot_sel),
    .ins_type(entry_type),
    .ins_tc(entry_tc),
    .ins_key(entry_key),
    .ins_has_data(entry_has_data),
    .ins_dcred(entry_dcred),
    .ins_index(entry_index),
    .land_valid(land_valid_d),
    .land_vc(land_vc_d),
    .land_slot(land_slot_d),
    .gnt_valid(gnt_valid_q),
    .gnt_vc(gnt_vc_q),
    .gnt_slot(gnt_slot_q),
    .rel_valid(prel_valid_q),
    .rel_vc(prel_vc_q),
    .rel_slot(prel_slot_q),
    .flush_drop(flush_drop),
    .present(present),
    .ready(ready),
    .occupied(occupied),
    .entry_type(window_type),
    .entry_key(window_key),
    .entry_dcred(window_dcred),
    .entry_has_data(window_has_data),
    .entry_index(window_index),
    .age(age),
    .tc_present(tc_present),
    .offer_slot(offer_slot),
    .any_occupied(any_occupied),
    .freed_valid(freed_valid),
    .freed_vc(freed_vc),
    .freed_type(freed_type),
    .freed_dcred(freed_dcred)
  );

  vcarb_pass_matrix u_pass_matrix (
    .clk_core(clk_core),
    .reset(core_reset),
    .ins_valid(insert),
    .ins_vc_sel(entry_vc_sel),
    .ins_slot_sel(entry_slot_sel),
    .ins_type(entry_type),
    .ins_ro(entry_ro),
    .ins_ido(entry_ido),
    .ins_id(entry_id),
    .ins_trans(entry_trans),
    .present(present),
    .entry_type(window_type),
    .entry_key(window_key),
    .age(age),
    .eligible(eligible)
  );

  vcarb_port_pick u_pick (
    .clk_core(clk_core),
    .reset(core_reset),
    .flush_active(flush_active),
    .eligible(eligible),
    .present(present),
    .ready(ready),
    .entry_type(window_type),
    .entry_dcred(window_dcred),
    .age(age),
    .gnt_valid(gnt_valid_q),
    .gnt_vc(gnt_vc_q),
    .gnt_slot(gnt_slot_q),
    .cand_valid(cand_valid),
    .cand_slot(cand_slot),
    .cand_dcred(cand_dcred)
  );

  vcarb_payload_alloc u_payload_alloc (
    .clk_core(clk_core),
    .occupied(occupied),
    .entry_type(window_type),
    .entry_has_data(window_has_data),
    .entry_index(window_index),
    .offer_addr(offer_addr),
    .offer_index(offer_index)
  );

  vcarb_port_credit u_credit (
    .clk_core(clk_core),
    .core_reset(core_reset),
    .port_phase(port_phase),
    .port_in_reset(port_in_reset),
    .freed_valid(freed_valid),
    .freed_vc(freed_vc),
    .freed_type(freed_type),
    .freed_dcred(freed_dcred),
    .any_occupied(any_occupied),
    .flush_active(flush_active),
    .flush_drop(flush_drop),
    .clk_port(clk_port),
    .port_reset(port_reset),
    .port_reset_raw(port_reset_raw),
    .rx_fc_valid(rx_fc_valid),
    .rx_fc_vc(rx_fc_vc),
    .rx_fc_type(rx_fc_type),
    .rx_fc_hdr(rx_fc_hdr),
    .rx_fc_data(rx_fc_data),
    .rx_flush(rx_flush)
  );

  logic [SLOT_W-1:0]      read_slot;
  logic [TIME_W-1:0]      iso_arrival;
  logic                   iso_high;
  logic                   iso_wrapped;

  vcarb_port_deadline u_deadline (
    .clk_core(clk_core),
    .reset(core_reset),
    .test_enable(scan_en),
    .ins_valid(insert),
    .ins_iso(entry_vc_sel[VC_ISO]),
    .ins_slot_sel(entry_slot_sel),
    .ins_time(entry_time),
    .iso_present(present[VC_ISO]),
    .time_now(time_now_q),
    .cfg_bound(cfg_bound_q),
    .iso_late(iso_late),
    .read_slot(read_slot),
    .read_arrival(iso_arrival),
    .read_high(iso_high),
    .read_wrapped(iso_wrapped)
  );

  // Read the header store for a grant and return it two edges later
  logic                   read_valid;
  logic [1:0]             read_vc;
  logic [1:0]             read_type;
  logic [ENTRY_W-1:0]     read_addr;
  logic [TIME_W-1:0]      read_time;
  logic [TIME_W-1:0]      store_age;
  logic [TIME_W-1:0]      iso_age;
  logic                   iso_saturated;
  /* verilator lint_off UNUSEDSIGNAL */
  // The top bits of a header store entry are spare
  logic [HDR_ENTRY_W-1:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   dh_clk;

  assign read_addr = ENTRY_W'(gnt_vc_q * WINDOW_DEPTH) + ENTRY_W'(gnt_slot_q);

  vcarb_hdr_store u_hdr_store (
    .clk_write(clk_port),
    .write_enable(store_write),
    .write_addr(store_addr),
    .write_data(store_data),
    .clk_read(clk_core),
    .read_enable(gnt_valid_q),
    .read_addr(read_addr),
    .read_data(read_data)
  );

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      read_valid <= 1'b0;
      dh_valid <= 1'b0;
    end else begin
      read_valid <= gnt_valid_q;
      dh_valid <= read_valid;
    end
    read_vc <= gnt_vc_q;
    read_type <= gnt_type_q;
    read_slot <= gnt_slot_q;
    read_time <= time_now_q + TIME_W'(3);
  end

  // Take each age in the cycle in which dh_valid is high, on the time at the
  // pin. read_time samples the input register in the grant cycle, two cycles
  // before dh_valid, and that register lags the pin by one, so it adds 3.
  // A VC3 age comes from the deadline check's own arrival time, which keeps
  // the saturation off the header store's read path.
  assign store_age = read_time - read_data[128 +: TIME_W];
  assign iso_age = read_time - iso_arrival;

  // Hold a VC3 age past 0xFFFF at 0xFFFF. The age passed 0x8000 long before
  // it wraps, so a clear top bit now also means a wrap that the deadline
  // check has not yet flagged.
  assign iso_saturated = iso_wrapped || (iso_high && !iso_age[TIME_W-1]);

  vcarb_clock_gate u_dh_gate (
    .clk(clk_core),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(dh_clk)
  );

  always_ff @(posedge dh_clk) begin
    dh_vc <= read_vc;
    dh_type <= read_type;
    dh_slot <= read_slot;
    dh_hdr <= read_data[127:0];
    dh_age <= (read_vc != VC_ISO) ? store_age : (iso_saturated ? '1 : iso_age);
    dh_addr <= read_data[128 + TIME_W +: BEAT_ADDR_W];
    dh_beats <= read_data[128 + TIME_W + BEAT_ADDR_W +: 4];
  end

endmodule
