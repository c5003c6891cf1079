// Pass matrix

module vcarb_pass_matrix
  import vcarb_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       reset,

  // new entry
  input  logic                       ins_valid,
  input  logic [NUM_VC-1:0]          ins_vc_sel,
  input  logic [WINDOW_DEPTH-1:0]    ins_slot_sel,
  input  logic [1:0]                 ins_type,
  input  logic                       ins_ro,
  input  logic                       ins_ido,
  input  logic [15:0]                ins_id,
  input  logic [23:0]                ins_trans,

  // window state
  input  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0]                   present,
  input  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0][1:0]              entry_type,
  input  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0][23:0]             entry_key,
  input  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] age,

  output logic [NUM_VC-1:0][WINDOW_DEPTH-1:0]                   eligible
);

  // Select the channel of the new entry
  logic [WINDOW_DEPTH-1:0]       chan_present;
  logic [WINDOW_DEPTH-1:0][1:0]  chan_type;
  logic [WINDOW_DEPTH-1:0][23:0] chan_key;

  always_comb begin
    chan_present = '0;
    chan_type = '0;
    chan_key = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (ins_vc_sel[v]) begin
        chan_present = chan_present | present[v];
        chan_type = chan_type | entry_type[v];
        chan_key = chan_key | entry_key[v];
      end
    end
  end

  // Compare the new entry with every entry already in its channel
  logic [WINDOW_DEPTH-1:0] id_differs;
  logic [WINDOW_DEPTH-1:0] trans_differs;
  logic [WINDOW_DEPTH-1:0] may_pass;
  logic [WINDOW_DEPTH-1:0] stall;

  always_comb begin
    for (int y = 0; y < WINDOW_DEPTH; y++) begin
      id_differs[y] = chan_key[y][15:0] != ins_id;
      trans_differs[y] = chan_key[y] != ins_trans;
      may_pass[y] = 1'b1;
      if (chan_type[y] == TYPE_P) begin
        if (ins_type == TYPE_NP) begin
          may_pass[y] = ins_ido & id_differs[y];
        end else begin
          may_pass[y] = ins_ro | (ins_ido & id_differs[y]);
        end
      end else if ((chan_type[y] == TYPE_CPL) && (ins_type == TYPE_CPL)) begin
        may_pass[y] = trans_differs[y];
      end
      stall[y] = chan_present[y] & ~may_pass[y];
    end
  end

  // Keep one bit per pair: the younger of x and y (x < y) may not pass the older
  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] block;

  for (genvar v = 0; v < NUM_VC; v++) begin : g_vc
    for (genvar x = 0; x < WINDOW_DEPTH; x++) begin : g_row
      for (genvar y = 0; y < WINDOW_DEPTH; y++) begin : g_col
        if (x < y) begin : g_pair
          always_ff @(posedge clk_core) begin
            if (ins_valid && ins_vc_sel[v] && ins_slot_sel[y]) begin
              block[v][x][y] <= stall[x];
            end else if (ins_valid && ins_vc_sel[v] && ins_slot_sel[x]) begin
              block[v][x][y] <= stall[y];
            end
          end
        end else begin : g_none
          assign block[v][x][y] = 1'b0;
        end
      end
    end
  end

  // Mark entries that no older present entry holds back
  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0] clear;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      for (int x = 0; x < WINDOW_DEPTH; x++) begin
        clear[v][x] = present[v][x];
        for (int y = 0; y < WINDOW_DEPTH; y++) begin
          if (y < x) begin
            if (present[v][y] && block[v][y][x] && age[v][y][x]) begin
              clear[v][x] = 1'b0;
            end
          end else if (y > x) begin
            if (present[v][y] && block[v][x][y] && !age[v][x][y]) begin
              clear[v][x] = 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      eligible <= '0;
    end else begin
      eligible <= clear;
    end
  end

endmodule
