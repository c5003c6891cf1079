// Fabric egress

module vcarb_egress
  import vcarb_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [3:0]         dh_valid,
  input  logic [3:0][1:0]    dh_vc,
  input  logic [3:0][1:0]    dh_type,
  input  logic [3:0][3:0]    dh_slot,
  input  logic [3:0][127:0]  dh_hdr,
  input  logic [3:0][6:0]    dh_addr,
  input  logic [3:0][3:0]    dh_beats,

  input  logic [11:0]        spend_lane,
  input  logic [11:0][4:0]   spend_dcred,
  output logic [11:0][1:0]   credit_hdr_left,
  output logic [11:0][5:0]   credit_data_left,
  output logic               credit_cleared,
  output logic               free,

  output logic [3:0]         read_enable,
  output logic [6:0]         read_addr,
  input  logic [3:0][255:0]  read_data,

  output logic [3:0]         prel_valid,
  output logic [3:0][1:0]    prel_vc,
  output logic [3:0][3:0]    prel_slot,

  output logic               eg_hdr_valid,
  output logic [127:0]       eg_hdr,
  output logic [1:0]         eg_port,
  output logic [1:0]         eg_vc,
  output logic [1:0]         eg_type,
  output logic               eg_data_valid,
  output logic [255:0]       eg_data,
  output logic               eg_data_last,
  input  logic               eg_credit_valid,
  input  logic [1:0]         eg_credit_vc,
  input  logic [1:0]         eg_credit_type,
  input  logic [7:0]         eg_credit_hdr,
  input  logic [11:0]        eg_credit_data,
  output logic               eg_flush
);

  localparam int POINTER_W = $clog2(QUEUE_DEPTH);

  logic                          flush_q;
  logic [3:0]                    flush_count_q;
  logic [11:0]                   return_lane_q;
  logic [7:0]                    return_hdr_q;
  logic [11:0]                   return_data_q;
  logic [11:0][7:0]              hdr_credit_q;
  logic [11:0][11:0]             data_credit_q;

  logic                          dh_any;
  logic [1:0]                    merged_port;
  logic [1:0]                    merged_vc;
  logic [1:0]                    merged_type;
  logic [3:0]                    merged_slot;
  logic [127:0]                  merged_hdr;
  logic [6:0]                    merged_addr;
  logic [3:0]                    merged_beats;
  logic [POINTER_W-1:0]          write_ptr_q;
  logic [QUEUE_DEPTH-1:0]        pending_q;
  logic [QUEUE_DEPTH-1:0]        entry_clk;
  logic [QUEUE_DEPTH-1:0][1:0]   queue_port;
  logic [QUEUE_DEPTH-1:0][1:0]   queue_vc;
  logic [QUEUE_DEPTH-1:0][1:0]   queue_type;
  logic [QUEUE_DEPTH-1:0][3:0]   queue_slot;
  logic [QUEUE_DEPTH-1:0][127:0] queue_hdr;
  logic [QUEUE_DEPTH-1:0][6:0]   queue_addr;
  logic [QUEUE_DEPTH-1:0][3:0]   queue_beats;

  logic [POINTER_W-1:0]          next_entry_q;
  logic                          issue_valid_q;
  logic [POINTER_W-1:0]          issue_entry_q;
  logic [1:0]                    issue_port_q;
  logic [6:0]                    issue_addr_q;
  logic [3:0]                    issue_left_q;
  logic                          issue_first_q;
  logic                          issue_has_data_q;
  logic                          issue_last;
  logic                          issue_done;
  logic                          start;

  logic                          read_valid_q;
  logic [POINTER_W-1:0]          read_entry_q;
  logic [1:0]                    read_port_q;
  logic                          read_first_q;
  logic                          read_last_q;
  logic                          read_has_data_q;
  logic                          send_hdr;
  logic                          send_data;
  logic                          hdr_clk;
  logic                          data_clk;

  logic                          hdr_valid_q;
  logic [127:0]                  hdr_q;
  logic [1:0]                    port_q;
  logic [1:0]                    vc_q;
  logic [1:0]                    type_q;
  logic                          data_valid_q;
  logic [255:0]                  data_q;
  logic                          last_q;
  logic [3:0]                    prel_valid_q;
  logic [3:0][1:0]               prel_vc_q;
  logic [3:0][3:0]               prel_slot_q;

  // Hold the flush for 16 core cycles after reset
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      flush_q <= 1'b1;
      flush_count_q <= '0;
    end else if (flush_q) begin
      flush_count_q <= flush_count_q + 4'd1;
      if (flush_count_q == 4'd15) begin
        flush_q <= 1'b0;
      end
    end
  end

  assign eg_flush = flush_q;

  // Register the fabric credit returns, the lane decoded
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      return_lane_q <= '0;
    end else begin
      for (int c = 0; c < 12; c++) begin
        return_lane_q[c] <= eg_credit_valid && !flush_q
                       && eg_credit_vc == 2'(c / 3) && eg_credit_type == 2'(c % 3);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (eg_credit_valid) begin
      return_hdr_q <= eg_credit_hdr;
      return_data_q <= eg_credit_data;
    end
  end

  // Count fabric credits per VC and type, spent at grant. The counters
  // saturate, so a fabric that advertises more than they hold loses credit.
  // They hold zero until the fabric has restarted.
  assign credit_cleared = !rst_n || flush_q;

  for (genvar c = 0; c < 12; c++) begin : g_credit
    logic [7:0]  return_hdr;
    logic [11:0] return_data;
    logic [8:0]  hdr_sum;
    logic [12:0] data_sum;
    logic        hdr_plenty;
    logic        data_plenty;

    assign return_hdr = return_lane_q[c] ? return_hdr_q : 8'h0;
    assign return_data = return_lane_q[c] ? return_data_q : 12'h0;
    assign hdr_sum = {1'b0, hdr_credit_q[c]} - {8'h0, spend_lane[c]} + {1'b0, return_hdr};
    assign data_sum = {1'b0, data_credit_q[c]} - {8'h0, spend_dcred[c]} + {1'b0, return_data};

    always_ff @(posedge clk_core) begin
      if (credit_cleared) begin
        hdr_credit_q[c] <= '0;
        data_credit_q[c] <= '0;
      end else begin
        hdr_credit_q[c] <= hdr_sum[8] ? 8'hFF : hdr_sum[7:0];
        data_credit_q[c] <= data_sum[12] ? 12'hFFF : data_sum[11:0];
      end
    end

    // Tell the scheduler the credit left after this cycle, from the low bits
    // of the sums alone. A check never asks for more than 2 headers or 32 data
    // credits, so a count of 4 headers or 64 data credits before the spend
    // reads as 3 or 63. This keeps the wide carries out of the credit check.
    assign hdr_plenty = |hdr_credit_q[c][7:2] || |return_hdr[7:2]
                      || {1'b0, hdr_credit_q[c][1:0]} + {1'b0, return_hdr[1:0]} > 3'd3;
    assign data_plenty = |data_credit_q[c][11:6] || |return_data[11:6]
                       || {1'b0, data_credit_q[c][5:0]} + {1'b0, return_data[5:0]} > 7'd63;
    assign credit_hdr_left[c] = hdr_plenty ? 2'd3 : hdr_sum[1:0];
    assign credit_data_left[c] = data_plenty ? 6'd63 : data_sum[5:0];
  end

  // Merge the headers returned by the partitions, at most one a cycle
  assign dh_any = |dh_valid;

  always_comb begin
    merged_port = 2'd0;
    merged_vc = 2'd0;
    merged_type = 2'd0;
    merged_slot = 4'd0;
    merged_hdr = '0;
    merged_addr = 7'd0;
    merged_beats = 4'd0;
    for (int n = 0; n < NUM_PORT; n++) begin
      if (dh_valid[n]) begin
        merged_port = merged_port | 2'(n);
        merged_vc = merged_vc | dh_vc[n];
        merged_type = merged_type | dh_type[n];
        merged_slot = merged_slot | dh_slot[n];
        merged_hdr = merged_hdr | dh_hdr[n];
        merged_addr = merged_addr | dh_addr[n];
        merged_beats = merged_beats | dh_beats[n];
      end
    end
  end

  // Queue the packets in grant order
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic [1:0]   entry_port_q;
    logic [1:0]   entry_vc_q;
    logic [1:0]   entry_type_q;
    logic [3:0]   entry_slot_q;
    logic [127:0] entry_hdr_q;
    logic [6:0]   entry_addr_q;
    logic [3:0]   entry_beats_q;

    vcarb_clock_gate u_entry_gate (
      .clk(clk_core),
      .enable(dh_any && write_ptr_q == POINTER_W'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry_port_q <= merged_port;
      entry_vc_q <= merged_vc;
      entry_type_q <= merged_type;
      entry_slot_q <= merged_slot;
      entry_hdr_q <= merged_hdr;
      entry_addr_q <= merged_addr;
      entry_beats_q <= merged_beats;
    end

    assign queue_port[e] = entry_port_q;
    assign queue_vc[e] = entry_vc_q;
    assign queue_type[e] = entry_type_q;
    assign queue_slot[e] = entry_slot_q;
    assign queue_hdr[e] = entry_hdr_q;
    assign queue_addr[e] = entry_addr_q;
    assign queue_beats[e] = entry_beats_q;
  end

  // Start the next queued packet as the last read of the previous one issues
  assign issue_last = issue_left_q == 4'd1;
  assign issue_done = !issue_valid_q || issue_last;
  assign start = issue_done && pending_q[next_entry_q];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      pending_q <= '0;
      next_entry_q <= '0;
    end else begin
      if (dh_any) begin
        write_ptr_q <= write_ptr_q + POINTER_W'(1);
      end
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (dh_any && write_ptr_q == POINTER_W'(e)) begin
          pending_q[e] <= 1'b1;
        end else if (start && next_entry_q == POINTER_W'(e)) begin
          pending_q[e] <= 1'b0;
        end
      end
      if (start) begin
        next_entry_q <= next_entry_q + POINTER_W'(1);
      end
    end
  end

  // Issue one rank read a cycle, the packets back to back
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      issue_entry_q <= '0;
      issue_port_q <= '0;
      issue_addr_q <= '0;
      issue_left_q <= '0;
      issue_first_q <= 1'b0;
      issue_has_data_q <= 1'b0;
    end else begin
      issue_valid_q <= start || !issue_done;
      if (start) begin
        issue_entry_q <= next_entry_q;
        issue_port_q <= queue_port[next_entry_q];
        issue_addr_q <= queue_addr[next_entry_q];
        issue_left_q <= queue_beats[next_entry_q] == 4'd0 ? 4'd1 : queue_beats[next_entry_q];
        issue_first_q <= 1'b1;
        issue_has_data_q <= queue_beats[next_entry_q] != 4'd0;
      end else if (!issue_done) begin
        issue_addr_q <= issue_addr_q + 7'd1;
        issue_left_q <= issue_left_q - 4'd1;
        issue_first_q <= 1'b0;
      end
    end
  end

  // Read the rank of the packet's port
  for (genvar n = 0; n < NUM_PORT; n++) begin : g_read
    assign read_enable[n] = issue_valid_q && issue_has_data_q && issue_port_q == 2'(n);
  end

  assign read_addr = issue_addr_q;

  // Follow each read to the rank output
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_entry_q <= '0;
      read_port_q <= '0;
      read_first_q <= 1'b0;
      read_last_q <= 1'b0;
      read_has_data_q <= 1'b0;
    end else begin
      read_valid_q <= issue_valid_q;
      if (issue_valid_q) begin
        read_entry_q <= issue_entry_q;
        read_port_q <= issue_port_q;
        read_first_q <= issue_first_q;
        read_last_q <= issue_last;
        read_has_data_q <= issue_has_data_q;
      end
    end
  end

  assign send_hdr = read_valid_q && read_first_q;
  assign send_data = read_valid_q && read_has_data_q;
  assign free = read_valid_q && read_last_q;

  // Drive the fabric from registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      hdr_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      hdr_valid_q <= send_hdr;
      data_valid_q <= send_data;
      last_q <= send_data && read_last_q;
    end
  end

  vcarb_clock_gate u_hdr_gate (
    .clk(clk_core),
    .enable(send_hdr),
    .test_enable(scan_en),
    .gated_clk(hdr_clk)
  );

  always_ff @(posedge hdr_clk) begin
    hdr_q <= queue_hdr[read_entry_q];
    port_q <= queue_port[read_entry_q];
    vc_q <= queue_vc[read_entry_q];
    type_q <= queue_type[read_entry_q];
  end

  vcarb_clock_gate u_data_gate (
    .clk(clk_core),
    .enable(send_data),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= read_data[read_port_q];
  end

  // Release the packet to its partition once its last beat is out
  for (genvar n = 0; n < NUM_PORT; n++) begin : g_release
    logic release_hit;

    assign release_hit = free && queue_port[read_entry_q] == 2'(n);

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        prel_valid_q[n] <= 1'b0;
      end else begin
        prel_valid_q[n] <= release_hit;
      end
    end

    always_ff @(posedge clk_core) begin
      if (release_hit) begin
        prel_vc_q[n] <= queue_vc[read_entry_q];
        prel_slot_q[n] <= queue_slot[read_entry_q];
      end
    end
  end

  assign eg_hdr_valid = hdr_valid_q;
  assign eg_hdr = hdr_q;
  assign eg_port = port_q;
  assign eg_vc = vc_q;
  assign eg_type = type_q;
  assign eg_data_valid = data_valid_q;
  assign eg_data = data_q;
  assign eg_data_last = last_q;
  assign prel_valid = prel_valid_q;
  assign prel_vc = prel_vc_q;
  assign prel_slot = prel_slot_q;

endmodule
