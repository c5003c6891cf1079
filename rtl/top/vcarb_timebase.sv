// Time base

module vcarb_timebase
  import vcarb_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  output logic [15:0] time_now,
  output logic        slot_load,
  output logic [7:0]  next_slot
);

  localparam int SLOT_BITS = $clog2(SLOT_CYCLES);

  logic [15:0] time_q;
  logic        slot_load_q;
  logic [7:0]  next_slot_q;

  // Count core cycles
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      time_q <= '0;
    end else begin
      time_q <= time_q + 16'd1;
    end
  end

  // Flag the last cycle of each slot and name the slot that follows
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slot_load_q <= 1'b0;
      next_slot_q <= 8'd1;
    end else begin
      slot_load_q <= time_q[SLOT_BITS-1:0] == SLOT_BITS'(SLOT_CYCLES - 2);
      next_slot_q <= time_q[SLOT_BITS +: 8] + 8'd1;
    end
  end

  assign time_now = time_q;
  assign slot_load = slot_load_q;
  assign next_slot = next_slot_q;

endmodule
