// Ordering windows

module vcarb_window
  import vcarb_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       reset,
  input  logic                       test_enable,

  // new entry
  input  logic                       ins_valid,
  input  logic [NUM_VC-1:0]          ins_vc_sel,
  input  logic [WINDOW_DEPTH-1:0]    ins_slot_sel,
  input  logic [1:0]                 ins_type,
  input  logic [2:0]                 ins_tc,
  input  logic [23:0]                ins_key,
  input  logic                       ins_has_data,
  input  logic [4:0]                 ins_dcred,
  input  logic [POOL_INDEX_W-1:0]    ins_index,

  // last payload beat in the rank
  input  logic                       land_valid,
  input  logic [1:0]                 land_vc,
  input  logic [SLOT_W-1:0]          land_slot,

  // grant, release and flush
  input  logic                       gnt_valid,
  input  logic [1:0]                 gnt_vc,
  input  logic [SLOT_W-1:0]          gnt_slot,
  input  logic                       rel_valid,
  input  logic [1:0]                 rel_vc,
  input  logic [SLOT_W-1:0]          rel_slot,
  input  logic                       flush_drop,

  // entry state
  output logic [NUM_VC-1:0][WINDOW_DEPTH-1:0]                   present,
  output logic [NUM_VC-1:0][WINDOW_DEPTH-1:0]                   ready,
  output logic [NUM_VC-1:0][WINDOW_DEPTH-1:0]                   occupied,
  output logic [NUM_VC-1:0][WINDOW_DEPTH-1:0][1:0]              entry_type,
  output logic [NUM_VC-1:0][WINDOW_DEPTH-1:0][23:0]             entry_key,
  output logic [NUM_VC-1:0][WINDOW_DEPTH-1:0][4:0]              entry_dcred,
  output logic [NUM_VC-1:0][WINDOW_DEPTH-1:0]                   entry_has_data,
  output logic [NUM_VC-1:0][WINDOW_DEPTH-1:0][POOL_INDEX_W-1:0] entry_index,
  output logic [NUM_VC-1:0][WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] age,

  // derived state
  output logic [7:0]                 tc_present,
  output logic [NUM_VC-1:0][SLOT_W-1:0] offer_slot,
  output logic                       any_occupied,

  // released entry
  output logic                       freed_valid,
  output logic [1:0]                 freed_vc,
  output logic [1:0]                 freed_type,
  output logic [4:0]                 freed_dcred
);

  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0]      held;
  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0][2:0] entry_tc;
  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0]      slot_write;
  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0]      gnt_hit;
  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0]      rel_hit;
  logic [NUM_VC-1:0][WINDOW_DEPTH-1:0]      land_hit;

  // Decode the slot of each event
  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      for (int s = 0; s < WINDOW_DEPTH; s++) begin
        slot_write[v][s] = ins_valid && ins_vc_sel[v] && ins_slot_sel[s];
        gnt_hit[v][s] = gnt_valid && (gnt_vc == 2'(v)) && (gnt_slot == SLOT_W'(s));
        rel_hit[v][s] = rel_valid && (rel_vc == 2'(v)) && (rel_slot == SLOT_W'(s));
        land_hit[v][s] = land_valid && (land_vc == 2'(v)) && (land_slot == SLOT_W'(s));
      end
    end
  end

  // Store the fields of each entry on its own gated clock
  for (genvar v = 0; v < NUM_VC; v++) begin : g_vc
    for (genvar s = 0; s < WINDOW_DEPTH; s++) begin : g_slot
      logic                    entry_clk;
      logic [1:0]              type_q;
      logic [2:0]              tc_q;
      logic [23:0]             key_q;
      logic [4:0]              dcred_q;
      logic                    has_data_q;
      logic [POOL_INDEX_W-1:0] index_q;

      vcarb_clock_gate u_entry_gate (
        .clk(clk_core),
        .enable(slot_write[v][s]),
        .test_enable(test_enable),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        type_q <= ins_type;
        tc_q <= ins_tc;
        key_q <= ins_key;
        dcred_q <= ins_dcred;
        has_data_q <= ins_has_data;
        index_q <= ins_index;
      end

      assign entry_type[v][s] = type_q;
      assign entry_tc[v][s] = tc_q;
      assign entry_key[v][s] = key_q;
      assign entry_dcred[v][s] = dcred_q;
      assign entry_has_data[v][s] = has_data_q;
      assign entry_index[v][s] = index_q;
    end
  end

  // Track presence, readiness and grants awaiting release
  always_ff @(posedge clk_core) begin
    if (reset) begin
      present <= '0;
      ready <= '0;
      held <= '0;
    end else begin
      for (int v = 0; v < NUM_VC; v++) begin
        for (int s = 0; s < WINDOW_DEPTH; s++) begin
          if (slot_write[v][s]) begin
            present[v][s] <= 1'b1;
            ready[v][s] <= ~ins_has_data;
          end else if (gnt_hit[v][s] || flush_drop) begin
            present[v][s] <= 1'b0;
            ready[v][s] <= 1'b0;
          end else if (land_hit[v][s] && present[v][s]) begin
            ready[v][s] <= 1'b1;
          end
          held[v][s] <= gnt_hit[v][s] | (held[v][s] & ~rel_hit[v][s]);
        end
      end
    end
  end

  assign occupied = present | held;

  // Order entries by arrival; age[x][y] (x < y) is set when x is the older
  for (genvar v = 0; v < NUM_VC; v++) begin : g_age_vc
    for (genvar x = 0; x < WINDOW_DEPTH; x++) begin : g_age_row
      for (genvar y = 0; y < WINDOW_DEPTH; y++) begin : g_age_col
        if (x < y) begin : g_pair
          always_ff @(posedge clk_core) begin
            if (slot_write[v][y]) begin
              age[v][x][y] <= 1'b1;
            end else if (slot_write[v][x]) begin
              age[v][x][y] <= 1'b0;
            end
          end
        end else begin : g_none
          assign age[v][x][y] = 1'b0;
        end
      end
    end
  end

  // Flag traffic classes that still have an entry
  logic [7:0] tc_seen;

  always_comb begin
    tc_seen = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      for (int s = 0; s < WINDOW_DEPTH; s++) begin
        if (present[v][s]) begin
          tc_seen[entry_tc[v][s]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      tc_present <= '0;
    end else begin
      tc_present <= tc_seen;
    end
  end

  // Offer the lowest free slot of each channel
  logic [NUM_VC-1:0][SLOT_W-1:0] free_slot;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      free_slot[v] = '0;
      for (int s = WINDOW_DEPTH - 1; s >= 0; s--) begin
        if (!occupied[v][s]) begin
          free_slot[v] = SLOT_W'(s);
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    offer_slot <= free_slot;
    any_occupied <= |occupied;
  end

  // Report the released entry for its credits
  always_ff @(posedge clk_core) begin
    if (reset) begin
      freed_valid <= 1'b0;
    end else begin
      freed_valid <= rel_valid;
    end
    freed_vc <= rel_vc;
    freed_type <= entry_type[rel_vc][rel_slot];
    freed_dcred <= entry_dcred[rel_vc][rel_slot];
  end

endmodule
