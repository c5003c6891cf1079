// Isochronous deadline check

module vcarb_port_deadline
  import vcarb_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    reset,
  input  logic                    test_enable,

  // new entry
  input  logic                    ins_valid,
  input  logic                    ins_iso,
  input  logic [WINDOW_DEPTH-1:0] ins_slot_sel,
  input  logic [TIME_W-1:0]       ins_time,

  input  logic [WINDOW_DEPTH-1:0] iso_present,
  input  logic [TIME_W-1:0]       time_now,
  input  logic [TIME_W-1:0]       cfg_bound,

  output logic                    iso_late,

  // entry of a header read
  input  logic [SLOT_W-1:0]       read_slot,
  output logic [TIME_W-1:0]       read_arrival,
  output logic                    read_high,
  output logic                    read_wrapped
);

  logic [WINDOW_DEPTH-1:0]              slot_write;
  logic [WINDOW_DEPTH-1:0][TIME_W-1:0]  arrival;
  logic [WINDOW_DEPTH-1:0]              late;
  logic [WINDOW_DEPTH-1:0]              newly_late;
  logic [WINDOW_DEPTH-1:0][TIME_W-1:0]  age_now;
  logic [WINDOW_DEPTH-1:0][TIME_W-1:0]  age;
  logic [WINDOW_DEPTH-1:0]              over;
  logic [WINDOW_DEPTH-1:0]              age_high;
  logic [WINDOW_DEPTH-1:0]              age_wrapped;
  logic                                 bound_on;

  assign bound_on = cfg_bound != '1;

  // Keep the arrival time of each isochronous entry
  for (genvar s = 0; s < WINDOW_DEPTH; s++) begin : g_slot
    logic              arrival_clk;
    logic [TIME_W-1:0] arrival_q;

    assign slot_write[s] = ins_valid && ins_iso && ins_slot_sel[s];

    vcarb_clock_gate u_arrival_gate (
      .clk(clk_core),
      .enable(slot_write[s]),
      .test_enable(test_enable),
      .gated_clk(arrival_clk)
    );

    always_ff @(posedge arrival_clk) begin
      arrival_q <= ins_time;
    end

    assign arrival[s] = arrival_q;
  end

  // Register each age, then compare it with the bound; an age that has wrapped stays over it
  logic [WINDOW_DEPTH-1:0] age_valid;

  always_comb begin
    for (int s = 0; s < WINDOW_DEPTH; s++) begin
      age_now[s] = time_now - arrival[s];
    end
  end

  always_ff @(posedge clk_core) begin
    age <= age_now;
  end

  always_comb begin
    for (int s = 0; s < WINDOW_DEPTH; s++) begin
      over[s] = iso_present[s] && age_valid[s] && bound_on && (age_wrapped[s] || (age[s] > cfg_bound));
    end
  end

  // Follow every entry's age through the wrap of the time base. The top bit is
  // checked every cycle, so no wrap is missed, and the bits go on after the
  // grant until the slot is written again, for the header read.
  always_ff @(posedge clk_core) begin
    if (reset) begin
      age_high <= '0;
      age_wrapped <= '0;
    end else begin
      for (int s = 0; s < WINDOW_DEPTH; s++) begin
        if (slot_write[s]) begin
          age_high[s] <= 1'b0;
          age_wrapped[s] <= 1'b0;
        end else begin
          age_high[s] <= age_high[s] | age_now[s][TIME_W-1];
          age_wrapped[s] <= age_wrapped[s] | (age_high[s] & ~age_now[s][TIME_W-1]);
        end
      end
    end
  end

  // Look up the entry whose header is being read
  assign read_arrival = arrival[read_slot];
  assign read_high = age_high[read_slot];
  assign read_wrapped = age_wrapped[read_slot];

  always_ff @(posedge clk_core) begin
    if (reset) begin
      age_valid <= '0;
      late <= '0;
      newly_late <= '0;
    end else begin
      for (int s = 0; s < WINDOW_DEPTH; s++) begin
        age_valid[s] <= iso_present[s] & ~slot_write[s];
        if (slot_write[s]) begin
          late[s] <= 1'b0;
          newly_late[s] <= 1'b0;
        end else begin
          late[s] <= late[s] | over[s];
          newly_late[s] <= over[s] & ~late[s];
        end
      end
    end
  end

  // Count late entries and report them one per cycle
  logic [5:0] backlog;
  logic [4:0] new_count;

  always_comb begin
    new_count = '0;
    for (int s = 0; s < WINDOW_DEPTH; s++) begin
      new_count = new_count + 5'(newly_late[s]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      backlog <= '0;
      iso_late <= 1'b0;
    end else begin
      backlog <= backlog + 6'(new_count) - 6'(backlog != '0);
      iso_late <= backlog != '0;
    end
  end

endmodule
