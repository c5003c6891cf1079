// Clock-gated configuration register

module vcarb_gated_reg #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  logic             gated_clk;
  logic [WIDTH-1:0] value_q;

  // Clock the register only to write or reset it
  vcarb_clock_gate u_gate (
    .clk(clk),
    .enable(write || !rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      value_q <= RESET_VALUE;
    end else begin
      value_q <= data;
    end
  end

  assign value = value_q;

endmodule
