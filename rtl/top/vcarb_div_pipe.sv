// Divider alignment pipeline

module vcarb_div_pipe (
  input  logic       clk_core,
  input  logic       div_sync,
  input  logic       test_mode,
  output logic [3:0] port_div_sync,
  output logic [3:0] port_test_mode,
  output logic       ctl_div_sync,
  output logic       ctl_test_mode
);

  logic       div_sync_q;
  logic       test_mode_q;
  logic [3:0] div_pipe_port_q;
  logic [3:0] test_pipe_port_q;
  logic       div_pipe_ctl_q;
  logic       test_pipe_ctl_q;

  // Register the pins
  always_ff @(posedge clk_core) begin
    div_sync_q <= div_sync;
    test_mode_q <= test_mode;
  end

  // Copy once per divider so every path has the same depth
  always_ff @(posedge clk_core) begin
    div_pipe_port_q <= {4{div_sync_q}};
    test_pipe_port_q <= {4{test_mode_q}};
    div_pipe_ctl_q <= div_sync_q;
    test_pipe_ctl_q <= test_mode_q;
  end

  assign port_div_sync = div_pipe_port_q;
  assign port_test_mode = test_pipe_port_q;
  assign ctl_div_sync = div_pipe_ctl_q;
  assign ctl_test_mode = test_pipe_ctl_q;

endmodule
