// Port clock divider

module vcarb_clkdiv4 (
  input  logic       clk_core,
  input  logic       div_sync,
  input  logic       test_mode,
  output logic       clk_port_out,
  output logic [1:0] port_phase,
  output logic       test_mode_q
);

  logic div_pipe_sync_q;
  logic div_pipe_test_q;
  logic clkdiv_lead_q;
  logic clkdiv_lag_q;
  logic clkdiv_lead_q_clock;

  // Register the alignment strobe and test mode
  always_ff @(posedge clk_core) begin
    div_pipe_sync_q <= div_sync;
    div_pipe_test_q <= test_mode;
  end

  // Run a two-flop twisted ring, parked at zero by the strobe or test mode
  always_ff @(posedge clk_core) begin
    if (div_pipe_sync_q || div_pipe_test_q) begin
      clkdiv_lead_q <= 1'b0;
      clkdiv_lag_q <= 1'b0;
    end else begin
      clkdiv_lead_q <= ~clkdiv_lag_q;
      clkdiv_lag_q <= clkdiv_lead_q;
    end
  end

  // Drive the divided clock from a copy of the lead flop, written with a
  // blocking assignment. A clock from a nonblocking flop rises in simulation
  // after every core register has taken its new value at the same edge, so
  // registers on clk_port would take data that the hardware takes one port
  // cycle later. No other register reads the copy, and it rises only out of
  // phase 3, so it keeps step with the ring from any start state.
  always_ff @(posedge clk_core) begin
    if (div_pipe_sync_q || div_pipe_test_q) begin
      clkdiv_lead_q_clock = 1'b0;
    end else begin
      clkdiv_lead_q_clock = ~clkdiv_lag_q & (clkdiv_lead_q_clock | ~clkdiv_lead_q);
    end
  end

  assign clk_port_out = clkdiv_lead_q_clock;

  // Decode the core cycle within the port cycle (0 right after a port edge)
  assign port_phase = {~clkdiv_lead_q, clkdiv_lead_q ~^ clkdiv_lag_q};

  // Check that the port edge comes before the core registers move to phase 0
  always @(posedge clk_port_out) begin
    assert (port_phase !== 2'd0);
  end

  assign test_mode_q = div_pipe_test_q;

endmodule
