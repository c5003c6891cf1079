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

  // Drive the divided clock straight from the ring
  assign clk_port_out = clkdiv_lead_q;

  // Decode the core cycle within the port cycle (0 right after a port edge)
  assign port_phase = {~clkdiv_lead_q, clkdiv_lead_q ~^ clkdiv_lag_q};

  assign test_mode_q = div_pipe_test_q;

endmodule
