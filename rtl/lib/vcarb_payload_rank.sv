// Payload rank wrapper

module vcarb_payload_rank (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [6:0]   write_addr,
  input  logic [255:0] write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_addr,
  output logic [255:0] read_data
);

  // Four 64-bit lanes side by side
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    fakeregfile_128x64 u_sram (
      .wclk(clk),
      .wen_in(write_enable),
      .waddr_in(write_addr),
      .wdata_in(write_data[64*lane +: 64]),
      .wmask_in({64{1'b1}}),
      .rclk(clk),
      .ren_in(read_enable),
      .raddr_in(read_addr),
      .rdata_out(read_data[64*lane +: 64])
    );
  end

endmodule
