// Clock mux wrapper

module vcarb_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Invert the static select off the clock path
  INVx1_ASAP7_75t_R u_select_inv (
    .Y(select_n),
    .A(select)
  );

  // Pass each clock through one AND-OR cell
  AO22x2_ASAP7_75t_R u_mux (
    .Y(clk_out),
    .A1(clk1),
    .A2(select),
    .B1(clk0),
    .B2(select_n)
  );

endmodule
