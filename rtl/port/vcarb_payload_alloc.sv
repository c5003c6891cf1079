// Payload pool allocator

module vcarb_payload_alloc
  import vcarb_pkg::*;
(
  input  logic                       clk_core,

  // window state
  input  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0]                   occupied,
  input  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0][1:0]              entry_type,
  input  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0]                   entry_has_data,
  input  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0][POOL_INDEX_W-1:0] entry_index,

  output logic [NUM_VC-1:0][NUM_TYPE-1:0][BEAT_ADDR_W-1:0]      offer_addr,
  output logic [NUM_VC-1:0][NUM_TYPE-1:0][POOL_INDEX_W-1:0]     offer_index
);

  localparam int POOL_SLOTS = 1 << POOL_INDEX_W;

  // Size each pool: blocks of 8 beats for P and CPL, single beats for NP
  function automatic int pool_size(int vc, int kind);
    if (kind == int'(TYPE_NP)) begin
      return 8;
    end
    if (vc == 0) begin
      return (kind == int'(TYPE_P)) ? 4 : 2;
    end
    return 1;
  endfunction

  // Place each pool in the rank
  function automatic int pool_base(int vc, int kind);
    int channel_base;
    channel_base = (vc == 0) ? 0 : 56 + 24 * (vc - 1);
    if (vc == 0) begin
      if (kind == int'(TYPE_P)) begin
        return 0;
      end
      return (kind == int'(TYPE_CPL)) ? 32 : 48;
    end
    if (kind == int'(TYPE_P)) begin
      return channel_base;
    end
    return (kind == int'(TYPE_CPL)) ? channel_base + 8 : channel_base + 16;
  endfunction

  function automatic int pool_stride(int kind);
    return (kind == int'(TYPE_NP)) ? 1 : BLOCK_BEATS;
  endfunction

  // Collect the blocks and slots held by occupied entries
  logic [NUM_VC-1:0][NUM_TYPE-1:0][POOL_SLOTS-1:0] taken;

  always_comb begin
    taken = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      for (int s = 0; s < WINDOW_DEPTH; s++) begin
        if (occupied[v][s] && entry_has_data[v][s] && (entry_type[v][s] != 2'd3)) begin
          taken[v][entry_type[v][s]][entry_index[v][s]] = 1'b1;
        end
      end
    end
  end

  // Offer the lowest free block or slot of each pool
  logic [NUM_VC-1:0][NUM_TYPE-1:0][POOL_INDEX_W-1:0] free_index;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      for (int t = 0; t < NUM_TYPE; t++) begin
        free_index[v][t] = '0;
        for (int i = POOL_SLOTS - 1; i >= 0; i--) begin
          if ((i < pool_size(v, t)) && !taken[v][t][i]) begin
            free_index[v][t] = POOL_INDEX_W'(i);
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    offer_index <= free_index;
  end

  // Turn each offered index into its first beat in the rank
  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      for (int t = 0; t < NUM_TYPE; t++) begin
        offer_addr[v][t] = BEAT_ADDR_W'(pool_base(v, t))
          + BEAT_ADDR_W'(pool_stride(t) * int'(offer_index[v][t]));
      end
    end
  end

endmodule
