// Reset distribution

module vcarb_reset (
  input  logic       clk_core,
  input  logic       clk_ctl,
  input  logic       test_mode,
  input  logic       ctl_phase,
  input  logic       rst_core_n,
  input  logic       rst_ctl_n,
  output logic       core_reset_n,
  output logic [3:0] port_core_reset_n,
  output logic       ctl_core_reset_n,
  output logic       ctl_reset_n
);

  logic       core_sync_n;
  logic [3:0] port_core_reset_n_q;
  logic       core_hold_n_q;
  logic       ctl_core_reset_n_q;

  // Synchronize each reset pin in its own domain
  vcarb_sync u_core_sync (
    .clk(clk_core),
    .test_mode(test_mode),
    .rst_in_n(rst_core_n),
    .rst_out_n(core_sync_n)
  );

  vcarb_sync u_ctl_sync (
    .clk(clk_ctl),
    .test_mode(test_mode),
    .rst_in_n(rst_ctl_n),
    .rst_out_n(ctl_reset_n)
  );

  assign core_reset_n = core_sync_n;

  // Register the core reset for each partition
  always_ff @(posedge clk_core) begin
    port_core_reset_n_q <= {4{core_sync_n}};
  end

  assign port_core_reset_n = port_core_reset_n_q;

  // Pass the core reset to the control domain from a core register that
  // changes only between control edges, so simulation and silicon agree.
  always_ff @(posedge clk_core) begin
    if (!ctl_phase) begin
      core_hold_n_q <= core_sync_n;
    end
  end

  always_ff @(posedge clk_ctl) begin
    ctl_core_reset_n_q <= core_hold_n_q;
  end

  assign ctl_core_reset_n = ctl_core_reset_n_q;

endmodule
