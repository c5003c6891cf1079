// Link credits and flush control

module vcarb_port_credit
  import vcarb_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   core_reset,
  input  logic [1:0]             port_phase,
  input  logic                   port_in_reset,

  // released entries and window state
  input  logic                   freed_valid,
  input  logic [1:0]             freed_vc,
  input  logic [1:0]             freed_type,
  input  logic [4:0]             freed_dcred,
  input  logic                   any_occupied,

  output logic                   flush_active,
  output logic                   flush_drop,

  // link side
  input  logic                   clk_port,
  input  logic                   port_reset,
  input  logic                   port_reset_raw,
  output logic                   rx_fc_valid,
  output logic [1:0]             rx_fc_vc,
  output logic [1:0]             rx_fc_type,
  output logic [FC_HDR_W-1:0]    rx_fc_hdr,
  output logic [FC_DATA_W-1:0]   rx_fc_data,
  output logic                   rx_flush
);

  localparam int DRAIN_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int NPH0 = WINDOW_DEPTH - 6;
  localparam int NPH1 = WINDOW_DEPTH - 2;
  localparam int HDR_ACC_W = 4;
  localparam int DATA_ACC_W = 7;

  // Give the initial credits of each channel and type
  function automatic int init_hdr(int vc, int kind);
    if (kind == int'(TYPE_NP)) begin
      return (vc == 0) ? NPH0 : NPH1;
    end
    if (vc == 0) begin
      return (kind == int'(TYPE_P)) ? 4 : 2;
    end
    return 1;
  endfunction

  function automatic int init_data(int vc, int kind);
    if (kind == int'(TYPE_NP)) begin
      return 8;
    end
    if (vc == 0) begin
      return (kind == int'(TYPE_P)) ? 64 : 32;
    end
    return 16;
  endfunction

  // Hold grants off, then drop entries, then wait for granted packets to leave
  logic [4:0] drain_count;
  logic       drain_done;
  logic       flush_done;

  assign drain_done = drain_count == 5'(DRAIN_CYCLES);
  assign flush_done = drain_done & ~port_in_reset & ~any_occupied;
  assign flush_drop = flush_active & drain_done;

  always_ff @(posedge clk_core) begin
    if (core_reset || port_in_reset) begin
      flush_active <= 1'b1;
    end else if (flush_done) begin
      flush_active <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset || !flush_active) begin
      drain_count <= '0;
    end else if (!drain_done) begin
      drain_count <= drain_count + 5'd1;
    end
  end

  // Advertise the initial credits once the link has seen rx_flush fall
  logic [3:0] settle_count;
  logic       advertise;

  always_ff @(posedge clk_core) begin
    if (core_reset || flush_active) begin
      settle_count <= 4'(SETTLE_CYCLES);
    end else if (settle_count != 4'd0) begin
      settle_count <= settle_count - 4'd1;
    end
  end

  assign advertise = ~flush_active & (settle_count == 4'd1);

  // Gather returned credits per channel and type
  logic                                  xfer_edge;
  logic [NUM_CAND-1:0][HDR_ACC_W-1:0]    acc_hdr;
  logic [NUM_CAND-1:0][DATA_ACC_W-1:0]   acc_data;
  logic [NUM_CAND-1:0]                   acc_pending;
  logic [NUM_CAND-1:0]                   acc_send;
  logic [NUM_CAND-1:0]                   acc_add;
  logic [3:0]                            last_sent;
  logic [3:0]                            send_index;
  logic                                  send_any;

  assign xfer_edge = port_phase == 2'd2;

  always_comb begin
    for (int c = 0; c < NUM_CAND; c++) begin
      acc_pending[c] = (acc_hdr[c] != '0) || (acc_data[c] != '0);
      acc_add[c] = freed_valid && (({2'b00, freed_vc} * 4'd3 + {2'b00, freed_type}) == 4'(c));
    end
  end

  // Choose the next pending type after the last one sent
  logic [NUM_CAND-1:0] pending_after;

  always_comb begin
    for (int c = 0; c < NUM_CAND; c++) begin
      pending_after[c] = acc_pending[c] && (4'(c) > last_sent);
    end
    send_any = |acc_pending;
    send_index = '0;
    for (int c = NUM_CAND - 1; c >= 0; c--) begin
      if (acc_pending[c]) begin
        send_index = 4'(c);
      end
    end
    for (int c = NUM_CAND - 1; c >= 0; c--) begin
      if (pending_after[c]) begin
        send_index = 4'(c);
      end
    end
    acc_send = '0;
    if (xfer_edge && send_any) begin
      acc_send[send_index] = 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < NUM_CAND; c++) begin
      if (core_reset || flush_active) begin
        acc_hdr[c] <= '0;
        acc_data[c] <= '0;
      end else if (advertise) begin
        acc_hdr[c] <= HDR_ACC_W'(init_hdr(c / NUM_TYPE, c % NUM_TYPE));
        acc_data[c] <= DATA_ACC_W'(init_data(c / NUM_TYPE, c % NUM_TYPE));
      end else begin
        acc_hdr[c] <= (acc_send[c] ? '0 : acc_hdr[c]) + HDR_ACC_W'(acc_add[c]);
        acc_data[c] <= (acc_send[c] ? '0 : acc_data[c]) + (acc_add[c] ? DATA_ACC_W'(freed_dcred) : '0);
      end
    end
  end

  // Load the transfer register once per port cycle, one edge before the port edge
  logic                  xfer_valid;
  logic [1:0]            xfer_vc;
  logic [1:0]            xfer_type;
  logic [HDR_ACC_W-1:0]  xfer_hdr;
  logic [DATA_ACC_W-1:0] xfer_data;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      xfer_valid <= 1'b0;
      last_sent <= '0;
    end else if (xfer_edge) begin
      xfer_valid <= send_any & ~flush_active;
      if (send_any) begin
        last_sent <= send_index;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (xfer_edge) begin
      xfer_vc <= 2'(send_index / NUM_TYPE);
      xfer_type <= 2'(send_index % NUM_TYPE);
      xfer_hdr <= acc_hdr[send_index];
      xfer_data <= acc_data[send_index];
    end
  end

  // Send one update per port cycle and hold the link in flush
  always_ff @(posedge clk_port) begin
    rx_fc_valid <= xfer_valid & ~port_reset_raw & ~port_reset & ~flush_active;
    rx_fc_vc <= xfer_vc;
    rx_fc_type <= xfer_type;
    rx_fc_hdr <= FC_HDR_W'(xfer_hdr);
    rx_fc_data <= FC_DATA_W'(xfer_data);
    rx_flush <= port_reset_raw | port_reset | flush_active;
  end

endmodule
