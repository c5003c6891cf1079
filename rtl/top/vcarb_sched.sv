// Egress scheduler

module vcarb_sched
  import vcarb_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                 clk_core,
  input  logic                 rst_n,

  input  logic [3:0][11:0]     cand_valid,
  input  logic [3:0][47:0]     cand_slot,
  input  logic [3:0][59:0]     cand_dcred,

  input  logic                 slot_valid,
  input  logic [1:0]           slot_port,
  input  logic [2:0][7:0]      weight,
  input  logic [11:0][1:0]     credit_hdr_left,
  input  logic [11:0][5:0]     credit_data_left,
  input  logic                 credit_cleared,
  input  logic                 free,

  output logic [3:0]           gnt_valid,
  output logic [3:0][1:0]      gnt_vc,
  output logic [3:0][1:0]      gnt_type,
  output logic [3:0][3:0]      gnt_slot,

  output logic [11:0]          spend_lane,
  output logic [11:0][4:0]     spend_dcred
);

  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int TABLE_CYCLES = TTAB_SLOTS * SLOT_CYCLES;
  localparam int ABSENT_W = $clog2(TABLE_CYCLES);

  // Rotating priority: the first request at or after the one-hot pointer
  function automatic logic [3:0] pick4(input logic [3:0] request, input logic [3:0] pointer);
    logic [3:0] upper;
    logic [3:0] first_upper;
    logic [3:0] first_any;
    upper = request & ~(pointer - 4'd1);
    first_upper = upper & (~upper + 4'd1);
    first_any = request & (~request + 4'd1);
    return upper != 4'd0 ? first_upper : first_any;
  endfunction

  function automatic logic [2:0] pick3(input logic [2:0] request, input logic [2:0] pointer);
    logic [2:0] upper;
    logic [2:0] first_upper;
    logic [2:0] first_any;
    upper = request & ~(pointer - 3'd1);
    first_upper = upper & (~upper + 3'd1);
    first_any = request & (~request + 3'd1);
    return upper != 3'd0 ? first_upper : first_any;
  endfunction

  // Registered candidates
  logic [3:0][11:0]      cand_valid_q;
  logic [3:0][11:0][3:0] cand_slot_q;
  logic [3:0][11:0][4:0] cand_dcred_q;
  logic [3:0][11:0]      open_q;
  logic [3:0][11:0]      credit_ok_q;
  logic [11:0]           hdr_spare_q;
  logic [11:0][5:0]      data_after_q;

  // Masks of granted candidates
  logic [3:0][11:0]      mask_q;
  logic [3:0][11:0][3:0] mask_slot_q;
  logic [3:0][11:0]      mask_next;
  logic [3:0][11:0][3:0] mask_slot_next;

  // Grant in flight
  logic [3:0][11:0]      last_q;
  logic [3:0]            gnt_valid_q;
  logic [3:0][1:0]       gnt_vc_q;
  logic [3:0][1:0]       gnt_type_q;
  logic [3:0][3:0]       gnt_slot_q;
  logic [11:0]           spend_lane_q;
  logic [11:0][4:0]      spend_dcred_q;

  // Arbitration state
  logic [COUNT_W-1:0]         outstanding_q;
  logic [8:0][3:0]       port_ptr_q;
  logic [2:0][2:0]       type_ptr_q;
  logic [2:0]            vc_ptr_q;
  logic [7:0]            vc_used_q;
  logic [2:0]            reserve_valid_q;
  logic [2:0][1:0]       reserve_port_q;
  logic [2:0][ABSENT_W-1:0] reserve_absent_q;
  logic [2:0]            reserve_seen;
  logic [2:0]            reserve_lost;

  logic [11:0]           last_lane;
  logic                  last_valid;
  logic [3:0][11:0]      request;
  logic [3:0][11:0]      credit_ok;
  logic [11:0][4:0]      pick_dcred;
  logic [11:0][5:0]      data_after;
  logic                  room;
  logic [3:0]            slot_port_hot;

  logic [2:0]            iso_request;
  logic [2:0]            iso_credit;
  logic [2:0]            iso_lack;
  logic [2:0]            iso_ready;
  logic [2:0]            iso_pick;
  logic                  iso_any;

  logic [8:0][3:0]       lane_request;
  logic [8:0][3:0]       lane_pick;
  logic [8:0]            lane_any;
  logic [8:0]            lane_ready;
  logic [2:0][2:0]       type_pick;
  logic [2:0]            vc_ready;
  logic [2:0]            vc_pick;
  logic                  wrr_any;
  logic                  wrr_go;
  logic                  iso_go;
  logic [8:0]            lane_go;
  logic [3:0][11:0]      grant;

  logic [2:0][7:0]       limit;
  logic [2:0]            single;
  logic [7:0]            ptr_limit;
  logic                  at_limit;

  // Grant of the last cycle, by lane
  assign last_lane = spend_lane_q;
  assign last_valid = |last_lane;

  // Carry each mask one cycle ahead, as the candidates are registered
  for (genvar p = 0; p < NUM_PORT; p++) begin : g_mask
    for (genvar c = 0; c < 12; c++) begin : g_cand
      assign mask_next[p][c] = last_q[p][c]
                             || (mask_q[p][c] && cand_valid_q[p][c] && cand_slot_q[p][c] == mask_slot_q[p][c]);
      assign mask_slot_next[p][c] = last_q[p][c] ? gnt_slot_q[p] : mask_slot_q[p][c];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mask_q <= '0;
    end else begin
      mask_q <= mask_next;
    end
  end

  always_ff @(posedge clk_core) begin
    mask_slot_q <= mask_slot_next;
  end

  // Register the candidates, whether each is open, and whether it has
  // credit before the grant now in flight is spent
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cand_valid_q <= '0;
      open_q <= '0;
      credit_ok_q <= '0;
      hdr_spare_q <= '0;
    end else begin
      cand_valid_q <= cand_valid;
      for (int p = 0; p < NUM_PORT; p++) begin
        for (int c = 0; c < 12; c++) begin
          open_q[p][c] <= cand_valid[p][c]
                        && !(mask_next[p][c] && cand_slot[p][4*c +: 4] == mask_slot_next[p][c]);
          credit_ok_q[p][c] <= !credit_cleared && credit_hdr_left[c] != 2'd0
                             && credit_data_left[c] >= {1'b0, cand_dcred[p][5*c +: 5]};
        end
      end
      for (int c = 0; c < 12; c++) begin
        hdr_spare_q[c] <= !credit_cleared && credit_hdr_left[c] >= 2'd2;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    cand_slot_q <= cand_slot;
    cand_dcred_q <= cand_dcred;
  end

  // Close the candidate granted last cycle. Its lane has not yet spent that
  // grant in the counters, so a candidate of that lane needs a second header
  // credit and its own data credits out of what the grant leaves.
  for (genvar p = 0; p < NUM_PORT; p++) begin : g_qualify
    assign request[p] = open_q[p] & ~last_q[p];
    for (genvar c = 0; c < 12; c++) begin : g_credit
      assign credit_ok[p][c] = last_lane[c] ? hdr_spare_q[c] && data_after_q[c] >= {1'b0, cand_dcred_q[p][c]}
                                            : credit_ok_q[p][c];
    end
  end

  assign room = outstanding_q + COUNT_W'(last_valid) < COUNT_W'(QUEUE_DEPTH);

  // Isochronous slot: the named port's VC3 candidates, P before NP before CPL
  always_comb begin
    slot_port_hot = '0;
    slot_port_hot[slot_port] = 1'b1;
  end

  for (genvar t = 0; t < 3; t++) begin : g_iso
    assign iso_request[t] = slot_valid && request[slot_port][9 + t];
    assign iso_credit[t] = credit_ok[slot_port][9 + t];
    assign iso_lack[t] = iso_request[t] && !credit_ok_q[slot_port][9 + t];
    assign iso_ready[t] = iso_request[t] && iso_credit[t]
                        && (!reserve_valid_q[t] || reserve_port_q[t] == slot_port);
  end

  assign iso_pick = iso_ready & (~iso_ready + 3'd1);
  assign iso_any = |iso_ready;

  // Round robin over ports within each VC0-VC2 lane. The pointer stays on a
  // requester that lacks credit, so smaller packets cannot pass it.
  for (genvar l = 0; l < 9; l++) begin : g_lane
    for (genvar p = 0; p < NUM_PORT; p++) begin : g_port
      assign lane_request[l][p] = request[p][l];
    end

    assign lane_pick[l] = pick4(lane_request[l], port_ptr_q[l]);
    assign lane_any[l] = |lane_request[l];
    assign lane_ready[l] = |(lane_pick[l] & {credit_ok[3][l], credit_ok[2][l], credit_ok[1][l], credit_ok[0][l]});
  end

  // Round robin over types within each VC
  for (genvar v = 0; v < 3; v++) begin : g_vc
    assign type_pick[v] = pick3(lane_ready[3*v +: 3], type_ptr_q[v]);
    assign vc_ready[v] = |lane_ready[3*v +: 3];
  end

  // Weighted round robin over VC0-VC2
  assign vc_pick = pick3(vc_ready, vc_ptr_q);
  assign wrr_any = |vc_ready;

  // Choose one grant a cycle
  assign iso_go = room && iso_any;
  assign wrr_go = room && !iso_any && wrr_any;

  for (genvar l = 0; l < 9; l++) begin : g_lane_go
    assign lane_go[l] = wrr_go && vc_pick[l / 3] && type_pick[l / 3][l % 3];
  end

  for (genvar p = 0; p < NUM_PORT; p++) begin : g_grant
    for (genvar l = 0; l < 9; l++) begin : g_wrr
      assign grant[p][l] = lane_go[l] && lane_pick[l][p];
    end
    for (genvar t = 0; t < 3; t++) begin : g_isochronous
      assign grant[p][9 + t] = iso_go && slot_port_hot[p] && iso_pick[t];
    end
  end

  // Send the grant to its partition
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      last_q <= '0;
      gnt_valid_q <= '0;
    end else begin
      last_q <= grant;
      for (int p = 0; p < NUM_PORT; p++) begin
        gnt_valid_q[p] <= |grant[p];
      end
    end
  end

  // Register the credits that the grant spends, by lane. The egress counters
  // and the credit check then start from these registers, without a merge of
  // the ports first.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      spend_lane_q <= '0;
      spend_dcred_q <= '0;
    end else begin
      for (int c = 0; c < 12; c++) begin
        logic       lane;
        logic [4:0] dcred;
        lane = 1'b0;
        dcred = '0;
        for (int p = 0; p < NUM_PORT; p++) begin
          lane = lane | grant[p][c];
          dcred = dcred | (grant[p][c] ? cand_dcred_q[p][c] : 5'd0);
        end
        spend_lane_q[c] <= lane;
        spend_dcred_q[c] <= dcred;
      end
    end
  end

  // Register the data credit that each lane keeps if its picked candidate is
  // granted, for the credit check of the next cycle. A grant of a lane always
  // goes to the port that its pick names, so this needs no grant.
  for (genvar c = 0; c < 12; c++) begin : g_after
    logic [3:0] pick;

    if (c < 9) begin : g_wrr
      assign pick = lane_pick[c];
    end else begin : g_isochronous
      assign pick = slot_port_hot;
    end

    always_comb begin
      pick_dcred[c] = '0;
      for (int p = 0; p < NUM_PORT; p++) begin
        pick_dcred[c] = pick_dcred[c] | (pick[p] ? cand_dcred_q[p][c] : 5'd0);
      end
    end

    assign data_after[c] = credit_data_left[c] - {1'b0, pick_dcred[c]};
  end

  always_ff @(posedge clk_core) begin
    data_after_q <= data_after;
  end

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < NUM_PORT; p++) begin
      if (|grant[p]) begin
        logic [3:0] slot;
        slot = '0;
        for (int c = 0; c < 12; c++) begin
          slot = slot | (grant[p][c] ? cand_slot_q[p][c] : 4'd0);
        end
        gnt_vc_q[p] <= {|grant[p][11:6], |grant[p][5:3] || |grant[p][11:9]};
        gnt_type_q[p] <= {grant[p][2] || grant[p][5] || grant[p][8] || grant[p][11],
                          grant[p][1] || grant[p][4] || grant[p][7] || grant[p][10]};
        gnt_slot_q[p] <= slot;
      end
    end
  end

  // Count packets between grant and their last beat
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= outstanding_q + COUNT_W'(last_valid) - COUNT_W'(free);
    end
  end

  // Move the port pointers past a grant, or onto a requester without credit
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      port_ptr_q <= {9{4'b0001}};
    end else begin
      for (int l = 0; l < 9; l++) begin
        if (lane_go[l]) begin
          port_ptr_q[l] <= {lane_pick[l][2:0], lane_pick[l][3]};
        end else if (lane_any[l] && !lane_ready[l]) begin
          port_ptr_q[l] <= lane_pick[l];
        end
      end
    end
  end

  // Weights of 0 count as 1
  for (genvar v = 0; v < 3; v++) begin : g_limit
    assign limit[v] = weight[v] == 8'd0 ? 8'd1 : weight[v];
    assign single[v] = weight[v] <= 8'd1;
  end

  always_comb begin
    ptr_limit = '0;
    for (int v = 0; v < 3; v++) begin
      ptr_limit = ptr_limit | (vc_ptr_q[v] ? limit[v] : 8'd0);
    end
  end

  assign at_limit = {1'b0, vc_used_q} + 9'd1 >= {1'b0, ptr_limit};

  // Move the type pointer and the weighted VC pointer after a grant
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      type_ptr_q <= {3{3'b001}};
      vc_ptr_q <= 3'b001;
      vc_used_q <= '0;
    end else if (wrr_go) begin
      for (int v = 0; v < 3; v++) begin
        if (vc_pick[v]) begin
          type_ptr_q[v] <= {type_pick[v][1:0], type_pick[v][2]};
        end
      end
      if (|(vc_pick & vc_ptr_q)) begin
        if (at_limit) begin
          vc_ptr_q <= {vc_pick[1:0], vc_pick[2]};
          vc_used_q <= '0;
        end else begin
          vc_used_q <= vc_used_q + 8'd1;
        end
      end else if (|(vc_pick & single)) begin
        vc_ptr_q <= {vc_pick[1:0], vc_pick[2]};
        vc_used_q <= '0;
      end else begin
        vc_ptr_q <= vc_pick;
        vc_used_q <= 8'd1;
      end
    end
  end

  // Count the cycles since a slot last named the reserving port. A port that
  // holds any slot is named at least once in every table period, so a whole
  // period without it means that the table no longer gives it a slot.
  for (genvar t = 0; t < 3; t++) begin : g_reserve
    assign reserve_seen[t] = slot_valid && slot_port == reserve_port_q[t];
    assign reserve_lost[t] = !reserve_seen[t] && reserve_absent_q[t] == ABSENT_W'(TABLE_CYCLES - 1);
  end

  always_ff @(posedge clk_core) begin
    for (int t = 0; t < 3; t++) begin
      if (!reserve_valid_q[t] || reserve_seen[t]) begin
        reserve_absent_q[t] <= '0;
      end else begin
        reserve_absent_q[t] <= reserve_absent_q[t] + ABSENT_W'(1);
      end
    end
  end

  // Reserve VC3 credit of a type for the named port that lacked it in its
  // slot. Drop the reservation once granted, once that candidate is gone in
  // a slot of its port, or once the port has had no slot for a table period.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reserve_valid_q <= '0;
      reserve_port_q <= '0;
    end else begin
      for (int t = 0; t < 3; t++) begin
        if (!reserve_valid_q[t]) begin
          if (iso_lack[t]) begin
            reserve_valid_q[t] <= 1'b1;
            reserve_port_q[t] <= slot_port;
          end
        end else if (reserve_lost[t]) begin
          reserve_valid_q[t] <= 1'b0;
        end else if (reserve_seen[t]) begin
          if ((iso_go && iso_pick[t]) || !cand_valid_q[slot_port][9 + t]) begin
            reserve_valid_q[t] <= 1'b0;
          end
        end
      end
    end
  end

  assign gnt_valid = gnt_valid_q;
  assign gnt_vc = gnt_vc_q;
  assign gnt_type = gnt_type_q;
  assign gnt_slot = gnt_slot_q;
  assign spend_lane = spend_lane_q;
  assign spend_dcred = spend_dcred_q;

endmodule
