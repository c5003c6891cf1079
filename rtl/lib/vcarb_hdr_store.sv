// Header store wrapper

module vcarb_hdr_store (
  input  logic         clk_write,
  input  logic         write_enable,
  input  logic [5:0]   write_addr,
  input  logic [191:0] write_data,
  input  logic         clk_read,
  input  logic         read_enable,
  input  logic [5:0]   read_addr,
  output logic [191:0] read_data
);

  // Three 64-bit lanes side by side
  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    fakeregfile_64x64 u_sram (
      .wclk(clk_write),
      .wen_in(write_enable),
      .waddr_in(write_addr),
      .wdata_in(write_data[64*lane +: 64]),
      .wmask_in({64{1'b1}}),
      .rclk(clk_read),
      .ren_in(read_enable),
      .raddr_in(read_addr),
      .rdata_out(read_data[64*lane +: 64])
    );
  end

endmodule
