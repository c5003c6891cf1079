// Payload buffer

module vcarb_payload_buf
  import vcarb_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        port_phase,

  input  logic [3:0]        pw_valid,
  input  logic [3:0][6:0]   pw_addr,
  input  logic [3:0][255:0] pw_data,

  input  logic [3:0]        read_enable,
  input  logic [6:0]        read_addr,
  output logic [3:0][255:0] read_data
);

  logic              capture;
  logic [3:0]        land_enable;
  logic [3:0]        land_clk;
  logic [3:0]        land_valid_q;
  logic [3:0][6:0]   land_addr;
  logic [3:0][255:0] land_data;

  // Capture in the first core cycle of each port cycle
  assign capture = port_phase == 2'd0;

  for (genvar n = 0; n < NUM_PORT; n++) begin : g_rank
    logic [6:0]   addr_q;
    logic [255:0] data_q;

    assign land_enable[n] = capture && pw_valid[n];

    // Land the beat launched on the port clock
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        land_valid_q[n] <= 1'b0;
      end else begin
        land_valid_q[n] <= land_enable[n];
      end
    end

    vcarb_clock_gate u_land_gate (
      .clk(clk_core),
      .enable(land_enable[n]),
      .test_enable(scan_en),
      .gated_clk(land_clk[n])
    );

    always_ff @(posedge land_clk[n]) begin
      addr_q <= pw_addr[n];
      data_q <= pw_data[n];
    end

    assign land_addr[n] = addr_q;
    assign land_data[n] = data_q;

    // Write the rank one core cycle later
    vcarb_payload_rank u_rank (
      .clk(clk_core),
      .write_enable(land_valid_q[n]),
      .write_addr(land_addr[n]),
      .write_data(land_data[n]),
      .read_enable(read_enable[n]),
      .read_addr(read_addr),
      .read_data(read_data[n])
    );
  end

endmodule
