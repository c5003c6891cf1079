// Candidate pick

module vcarb_port_pick
  import vcarb_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       reset,
  input  logic                       flush_active,

  // window state
  input  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0]                   eligible,
  input  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0]                   present,
  input  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0]                   ready,
  input  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0][1:0]              entry_type,
  input  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0][4:0]              entry_dcred,
  input  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] age,

  // grant being taken this cycle
  input  logic                       gnt_valid,
  input  logic [1:0]                 gnt_vc,
  input  logic [SLOT_W-1:0]          gnt_slot,

  output logic [NUM_CAND-1:0]        cand_valid,
  output logic [NUM_CAND*SLOT_W-1:0] cand_slot,
  output logic [NUM_CAND*5-1:0]      cand_dcred
);

  // Gather the entries each candidate may choose from
  logic [NUM_CAND-1:0][WINDOW_DEPTH-1:0] member;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      for (int t = 0; t < NUM_TYPE; t++) begin
        for (int x = 0; x < WINDOW_DEPTH; x++) begin
          member[v * NUM_TYPE + t][x] = eligible[v][x]
            && present[v][x]
            && ready[v][x]
            && (entry_type[v][x] == 2'(t))
            && !(gnt_valid && (gnt_vc == 2'(v)) && (gnt_slot == SLOT_W'(x)));
        end
      end
    end
  end

  // Keep the oldest member of each candidate
  logic [NUM_CAND-1:0][WINDOW_DEPTH-1:0] first;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      for (int t = 0; t < NUM_TYPE; t++) begin
        for (int x = 0; x < WINDOW_DEPTH; x++) begin
          first[v * NUM_TYPE + t][x] = member[v * NUM_TYPE + t][x];
          for (int y = 0; y < WINDOW_DEPTH; y++) begin
            if ((y < x) && member[v * NUM_TYPE + t][y] && age[v][y][x]) begin
              first[v * NUM_TYPE + t][x] = 1'b0;
            end
            if ((y > x) && member[v * NUM_TYPE + t][y] && !age[v][x][y]) begin
              first[v * NUM_TYPE + t][x] = 1'b0;
            end
          end
        end
      end
    end
  end

  // Encode the slot and data credits of the chosen entry
  logic [NUM_CAND-1:0]             pick_valid;
  logic [NUM_CAND-1:0][SLOT_W-1:0] pick_slot;
  logic [NUM_CAND-1:0][4:0]        pick_dcred;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      for (int t = 0; t < NUM_TYPE; t++) begin
        pick_valid[v * NUM_TYPE + t] = |member[v * NUM_TYPE + t] & ~flush_active;
        pick_slot[v * NUM_TYPE + t] = '0;
        pick_dcred[v * NUM_TYPE + t] = '0;
        for (int x = 0; x < WINDOW_DEPTH; x++) begin
          if (first[v * NUM_TYPE + t][x]) begin
            pick_slot[v * NUM_TYPE + t] = pick_slot[v * NUM_TYPE + t] | SLOT_W'(x);
            pick_dcred[v * NUM_TYPE + t] = pick_dcred[v * NUM_TYPE + t] | entry_dcred[v][x];
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      cand_valid <= '0;
    end else begin
      cand_valid <= pick_valid;
    end
    cand_slot <= pick_slot;
    cand_dcred <= pick_dcred;
  end

endmodule
