// Reset synchronizer

module vcarb_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic meta_n;
  logic stable_n;

  // Sample the reset pin twice
  always_ff @(posedge clk) begin
    meta_n <= rst_in_n;
    stable_n <= meta_n;
  end

  // Release reset in test so scan alone controls the flops
  assign rst_out_n = stable_n | test_mode;

endmodule
