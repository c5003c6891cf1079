// Control clock divider

module vcarb_clkdiv2 (
  input  logic       clk_core,
  input  logic       div_sync,
  input  logic       test_mode,
  output logic       clk_div,
  output logic       ctl_phase,
  output logic [1:0] port_phase
);

  logic       div_sync_q;
  logic       test_mode_q;
  logic       clk_div_q;
  logic [1:0] phase_q;

  // Third pipeline stage, level with the partition input registers
  always_ff @(posedge clk_core) begin
    div_sync_q <= div_sync;
    test_mode_q <= test_mode;
  end

  // Hold the divider one edge before its rise, then count.
  // The counters have no reset because div_sync aligns them.
  always_ff @(posedge clk_core) begin
    if (div_sync_q || test_mode_q) begin
      phase_q <= 2'd3;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  // Follow the phase with the clock flop, written with a blocking assignment
  // so that clk_ctl rises in the same simulation step as clk_core and its
  // registers take the core registers' values from before the edge, as the
  // hardware does. No other register reads the clock flop.
  always_ff @(posedge clk_core) begin
    if (div_sync_q || test_mode_q) begin
      clk_div_q = 1'b0;
    end else begin
      clk_div_q = phase_q[0];
    end
  end

  assign clk_div = clk_div_q;

  // Check that the divided edge comes before the phase counter moves on
  always @(posedge clk_div) begin
    assert (phase_q[0] !== 1'b0);
  end

  // Every core edge is a divided-clock edge in test mode
  assign ctl_phase = phase_q[0] & ~test_mode_q;
  assign port_phase = test_mode_q ? 2'd0 : phase_q;

endmodule
