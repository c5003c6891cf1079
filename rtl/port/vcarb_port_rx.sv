// Port receive path

module vcarb_port_rx
  import vcarb_pkg::*;
(
  input  logic                       clk_port,
  input  logic                       port_reset,
  input  logic                       port_reset_raw,
  input  logic                       flush_active,
  input  logic                       test_enable,

  // link channels
  input  logic                       rx_hdr_valid,
  output logic                       rx_hdr_ready,
  input  logic [127:0]               rx_hdr,
  input  logic                       rx_data_valid,
  output logic                       rx_data_ready,
  input  logic [255:0]               rx_data,

  // core-domain state
  input  logic [15:0]                cfg_tcmap,
  input  logic [7:0]                 tc_present,
  input  logic [NUM_VC-1:0][SLOT_W-1:0] offer_slot,
  input  logic [NUM_VC-1:0][NUM_TYPE-1:0][BEAT_ADDR_W-1:0] offer_addr,
  input  logic [NUM_VC-1:0][NUM_TYPE-1:0][POOL_INDEX_W-1:0] offer_index,
  input  logic [TIME_W-1:0]          time_now,

  // header store write
  output logic                       store_write,
  output logic [ENTRY_W-1:0]         store_addr,
  output logic [HDR_ENTRY_W-1:0]     store_data,

  // new entry
  output logic                       ins_valid,
  output logic [1:0]                 ins_vc,
  output logic [SLOT_W-1:0]          ins_slot,
  output logic [1:0]                 ins_type,
  output logic [2:0]                 ins_tc,
  output logic                       ins_ro,
  output logic                       ins_ido,
  output logic [15:0]                ins_id,
  output logic [23:0]                ins_trans,
  output logic                       ins_has_data,
  output logic [4:0]                 ins_dcred,
  output logic [POOL_INDEX_W-1:0]    ins_index,
  output logic [TIME_W-1:0]          ins_time,

  // payload write
  output logic                       pw_valid,
  output logic [BEAT_ADDR_W-1:0]     pw_addr,
  output logic [255:0]               pw_data,
  output logic                       pw_last,
  output logic [1:0]                 pw_vc,
  output logic [SLOT_W-1:0]          pw_slot
);

  logic hdr_ready_q;
  logic data_ready_q;
  logic hdr_take;
  logic data_take;

  assign hdr_take = rx_hdr_valid & hdr_ready_q;
  assign data_take = rx_data_valid & data_ready_q;
  assign rx_hdr_ready = hdr_ready_q;
  assign rx_data_ready = data_ready_q;

  // Capture the header on a gated clock
  logic         hdr_clk;
  logic [127:0] hdr_q;
  logic         hdr_stage_q;

  vcarb_clock_gate u_hdr_gate (
    .clk(clk_port),
    .enable(hdr_take),
    .test_enable(test_enable),
    .gated_clk(hdr_clk)
  );

  always_ff @(posedge hdr_clk) begin
    hdr_q <= rx_hdr;
  end

  always_ff @(posedge clk_port) begin
    if (port_reset) begin
      hdr_stage_q <= 1'b0;
    end else begin
      hdr_stage_q <= hdr_take;
    end
  end

  // Capture the data beat, which also drives the payload bus
  logic         data_clk;
  logic [255:0] data_q;

  vcarb_clock_gate u_data_gate (
    .clk(clk_port),
    .enable(data_take),
    .test_enable(test_enable),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= rx_data;
  end

  assign pw_data = data_q;

  // Classify the header
  logic [2:0] fmt;
  logic [4:0] kind;
  logic [2:0] dec_tc;
  logic [9:0] length;
  logic       dec_has_data;
  logic [1:0] dec_type;

  assign fmt = hdr_q[31:29];
  assign kind = hdr_q[28:24];
  assign dec_tc = hdr_q[22:20];
  assign length = hdr_q[9:0];
  assign dec_has_data = fmt[1];

  logic fmt_no_data;
  logic fmt_three_dw;
  logic fmt_with_data;

  assign fmt_no_data = (fmt == 3'b000) || (fmt == 3'b001);
  assign fmt_three_dw = (fmt == 3'b000) || (fmt == 3'b010);
  assign fmt_with_data = (fmt == 3'b010) || (fmt == 3'b011);

  always_comb begin
    dec_type = TYPE_P;
    if (fmt_no_data && (kind[4:1] == 4'b0000)) begin
      dec_type = TYPE_NP;
    end
    if (fmt_three_dw && (kind == 5'b00010)) begin
      dec_type = TYPE_NP;
    end
    if (fmt_three_dw && (kind[4:1] == 4'b0010)) begin
      dec_type = TYPE_NP;
    end
    if (fmt_with_data && ((kind == 5'b01100) || (kind == 5'b01101) || (kind == 5'b01110))) begin
      dec_type = TYPE_NP;
    end
    if (fmt_three_dw && (kind[4:1] == 4'b0101)) begin
      dec_type = TYPE_CPL;
    end
  end

  // Size the payload, clamped to what one block or slot holds
  logic [7:0] length_clamped;
  logic [3:0] dec_beats;
  logic [4:0] dec_dcred;

  always_comb begin
    if (dec_type == TYPE_NP) begin
      length_clamped = ((length == 10'd0) || (length > 10'd8)) ? 8'd8 : {1'b0, length[6:0]};
    end else begin
      length_clamped = ((length == 10'd0) || (length > 10'd64)) ? 8'd64 : {1'b0, length[6:0]};
    end
  end

  assign dec_beats = dec_has_data ? 4'((length_clamped + 8'd7) >> 3) : 4'd0;
  assign dec_dcred = dec_has_data ? 5'((length_clamped + 8'd3) >> 2) : 5'd0;

  // Map the traffic class, moving a class only when it has no entry
  logic [7:0][1:0] map_q;
  logic [7:0][1:0] map_next;
  logic [7:0][1:0] cfg_map;
  logic [7:0]      map_busy;
  logic            map_wait;

  assign cfg_map = cfg_tcmap;

  always_comb begin
    map_wait = 1'b0;
    for (int t = 0; t < 8; t++) begin
      map_busy[t] = tc_present[t] | (hdr_stage_q & (dec_tc == 3'(t)));
      map_next[t] = map_busy[t] ? map_q[t] : cfg_map[t];
      if (map_next[t] != cfg_map[t]) begin
        map_wait = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_port) begin
    if (port_reset) begin
      map_q <= '0;
    end else begin
      map_q <= map_next;
    end
  end

  // Take the slot and payload space that the core offers
  logic [1:0]              dec_vc;
  logic [SLOT_W-1:0]       dec_slot;
  logic [BEAT_ADDR_W-1:0]  dec_addr;
  logic [POOL_INDEX_W-1:0] dec_index;

  assign dec_vc = map_q[dec_tc];
  assign dec_slot = offer_slot[dec_vc];
  assign dec_addr = dec_has_data ? offer_addr[dec_vc][dec_type] : '0;
  assign dec_index = offer_index[dec_vc][dec_type];

  // Write the header store in the decode cycle
  assign store_write = hdr_stage_q;
  assign store_addr = ENTRY_W'(dec_vc * WINDOW_DEPTH) + ENTRY_W'(dec_slot);
  assign store_data = {
    {(HDR_ENTRY_W - 128 - TIME_W - BEAT_ADDR_W - 4){1'b0}},
    dec_beats,
    dec_addr,
    time_now,
    hdr_q
  };

  // Launch the entry to the core
  logic ins_clk;

  vcarb_clock_gate u_ins_gate (
    .clk(clk_port),
    .enable(hdr_stage_q),
    .test_enable(test_enable),
    .gated_clk(ins_clk)
  );

  always_ff @(posedge clk_port) begin
    if (port_reset) begin
      ins_valid <= 1'b0;
    end else begin
      ins_valid <= hdr_stage_q;
    end
  end

  always_ff @(posedge ins_clk) begin
    ins_vc <= dec_vc;
    ins_slot <= dec_slot;
    ins_type <= dec_type;
    ins_tc <= dec_tc;
    ins_ro <= hdr_q[13];
    ins_ido <= hdr_q[18];
    ins_id <= hdr_q[63:48];
    ins_trans <= hdr_q[95:72];
    ins_has_data <= dec_has_data;
    ins_dcred <= dec_dcred;
    ins_index <= dec_index;
    ins_time <= time_now;
  end

  // Queue the payload targets of accepted headers
  logic [1:0]                  queue_valid;
  logic [1:0][BEAT_ADDR_W-1:0] queue_base;
  logic [1:0][3:0]             queue_beats;
  logic [1:0][1:0]             queue_vc;
  logic [1:0][SLOT_W-1:0]      queue_slot;
  logic [2:0]                  head_sent;

  logic [1:0]                  kept_valid;
  logic [1:0][BEAT_ADDR_W-1:0] kept_base;
  logic [1:0][3:0]             kept_beats;
  logic [1:0][1:0]             kept_vc;
  logic [1:0][SLOT_W-1:0]      kept_slot;
  logic [2:0]                  kept_sent;

  logic [1:0]                  next_valid;
  logic [1:0][BEAT_ADDR_W-1:0] next_base;
  logic [1:0][3:0]             next_beats;
  logic [1:0][1:0]             next_vc;
  logic [1:0][SLOT_W-1:0]      next_slot;

  logic                        push;
  logic                        retire;
  logic                        beat_known;
  logic [BEAT_ADDR_W-1:0]      beat_addr;
  logic                        beat_last;
  logic [1:0]                  beat_vc;
  logic [SLOT_W-1:0]           beat_slot;
  logic                        pw_valid_q;
  logic                        pw_last_q;

  // Retire the beat launched at the last edge, then append the new header
  assign retire = pw_valid_q & pw_last_q;
  assign push = hdr_stage_q & dec_has_data;

  always_comb begin
    kept_valid = queue_valid;
    kept_base = queue_base;
    kept_beats = queue_beats;
    kept_vc = queue_vc;
    kept_slot = queue_slot;
    kept_sent = head_sent + {2'b00, pw_valid_q};
    if (retire) begin
      kept_valid = {1'b0, queue_valid[1]};
      kept_base[0] = queue_base[1];
      kept_beats[0] = queue_beats[1];
      kept_vc[0] = queue_vc[1];
      kept_slot[0] = queue_slot[1];
      kept_sent = 3'd0;
    end

    next_valid = kept_valid;
    next_base = kept_base;
    next_beats = kept_beats;
    next_vc = kept_vc;
    next_slot = kept_slot;
    if (push) begin
      if (kept_valid[0]) begin
        next_valid[1] = 1'b1;
        next_base[1] = dec_addr;
        next_beats[1] = dec_beats;
        next_vc[1] = dec_vc;
        next_slot[1] = dec_slot;
      end else begin
        next_valid[0] = 1'b1;
        next_base[0] = dec_addr;
        next_beats[0] = dec_beats;
        next_vc[0] = dec_vc;
        next_slot[0] = dec_slot;
      end
    end
  end

  // Address a beat taken at this edge from the queue head
  assign beat_known = next_valid[0];
  assign beat_addr = next_base[0] + BEAT_ADDR_W'(kept_sent);
  assign beat_last = ({1'b0, kept_sent} + 4'd1) == next_beats[0];
  assign beat_vc = next_vc[0];
  assign beat_slot = next_slot[0];

  always_ff @(posedge clk_port) begin
    if (port_reset) begin
      queue_valid <= '0;
      head_sent <= '0;
      pw_valid_q <= 1'b0;
    end else begin
      queue_valid <= next_valid;
      head_sent <= kept_sent;
      pw_valid_q <= data_take & beat_known;
    end
  end

  always_ff @(posedge clk_port) begin
    queue_base <= next_base;
    queue_beats <= next_beats;
    queue_vc <= next_vc;
    queue_slot <= next_slot;
    pw_addr <= beat_addr;
    pw_last_q <= beat_last;
    pw_vc <= beat_vc;
    pw_slot <= beat_slot;
  end

  assign pw_valid = pw_valid_q;
  assign pw_last = pw_last_q;

  // Hold the header channel while a class moves or the queue may fill.
  // A header taken at this edge joins the queue one port cycle later, so it is counted now.
  logic [1:0] queue_used;
  logic       queue_room;
  logic       running;

  assign queue_used = {1'b0, next_valid[0]} + {1'b0, next_valid[1]};
  assign queue_room = (queue_used == 2'd0) || ((queue_used == 2'd1) && !hdr_take);
  assign running = ~port_reset_raw & ~port_reset & ~flush_active;

  always_ff @(posedge clk_port) begin
    hdr_ready_q <= running & ~map_wait & queue_room;
    data_ready_q <= running;
  end

endmodule
