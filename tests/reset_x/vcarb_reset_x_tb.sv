// Reset X testbench
`timescale 1ns/1ps

module vcarb_reset_x_tb;

  // Clocks, resets and test pins
  logic         clk_core;
  logic         rst_core_n;
  logic         rst_ctl_n;
  logic         div_sync;
  logic         irq;
  logic         test_mode;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;
  logic         clk_port0;
  logic         clk_port1;
  logic         clk_port2;
  logic         clk_port3;
  logic         rst_port0_n;
  logic         rst_port1_n;
  logic         rst_port2_n;
  logic         rst_port3_n;

  // Link receive
  logic         rx0_hdr_valid;
  logic         rx0_hdr_ready;
  logic [127:0] rx0_hdr;
  logic         rx0_data_valid;
  logic         rx0_data_ready;
  logic [255:0] rx0_data;
  logic         rx0_fc_valid;
  logic [1:0]   rx0_fc_vc;
  logic [1:0]   rx0_fc_type;
  logic [7:0]   rx0_fc_hdr;
  logic [11:0]  rx0_fc_data;
  logic         rx0_flush;
  logic         rx1_hdr_valid;
  logic         rx1_hdr_ready;
  logic [127:0] rx1_hdr;
  logic         rx1_data_valid;
  logic         rx1_data_ready;
  logic [255:0] rx1_data;
  logic         rx1_fc_valid;
  logic [1:0]   rx1_fc_vc;
  logic [1:0]   rx1_fc_type;
  logic [7:0]   rx1_fc_hdr;
  logic [11:0]  rx1_fc_data;
  logic         rx1_flush;
  logic         rx2_hdr_valid;
  logic         rx2_hdr_ready;
  logic [127:0] rx2_hdr;
  logic         rx2_data_valid;
  logic         rx2_data_ready;
  logic [255:0] rx2_data;
  logic         rx2_fc_valid;
  logic [1:0]   rx2_fc_vc;
  logic [1:0]   rx2_fc_type;
  logic [7:0]   rx2_fc_hdr;
  logic [11:0]  rx2_fc_data;
  logic         rx2_flush;
  logic         rx3_hdr_valid;
  logic         rx3_hdr_ready;
  logic [127:0] rx3_hdr;
  logic         rx3_data_valid;
  logic         rx3_data_ready;
  logic [255:0] rx3_data;
  logic         rx3_fc_valid;
  logic [1:0]   rx3_fc_vc;
  logic [1:0]   rx3_fc_type;
  logic [7:0]   rx3_fc_hdr;
  logic [11:0]  rx3_fc_data;
  logic         rx3_flush;

  // Fabric egress
  logic         eg_hdr_valid;
  logic [127:0] eg_hdr;
  logic [1:0]   eg_port;
  logic [1:0]   eg_vc;
  logic [1:0]   eg_type;
  logic         eg_data_valid;
  logic [255:0] eg_data;
  logic         eg_data_last;
  logic         eg_credit_valid;
  logic [1:0]   eg_credit_vc;
  logic [1:0]   eg_credit_type;
  logic [7:0]   eg_credit_hdr;
  logic [11:0]  eg_credit_data;
  logic         eg_flush;

  // AXI4-Lite
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  vcarb dut (.*);

  // Control outputs, each checked by name
  localparam int CONTROLS = 29;
  logic [CONTROLS-1:0] control;
  string control_name [CONTROLS] = '{
    "irq", "eg_hdr_valid", "eg_data_valid", "eg_flush",
    "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid",
    "clk_port0", "clk_port1", "clk_port2", "clk_port3",
    "rx0_hdr_ready", "rx0_data_ready", "rx0_fc_valid", "rx0_flush",
    "rx1_hdr_ready", "rx1_data_ready", "rx1_fc_valid", "rx1_flush",
    "rx2_hdr_ready", "rx2_data_ready", "rx2_fc_valid", "rx2_flush",
    "rx3_hdr_ready", "rx3_data_ready", "rx3_fc_valid", "rx3_flush"};
  assign control = {
    irq, eg_hdr_valid, eg_data_valid, eg_flush,
    axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid,
    clk_port0, clk_port1, clk_port2, clk_port3,
    rx0_hdr_ready, rx0_data_ready, rx0_fc_valid, rx0_flush,
    rx1_hdr_ready, rx1_data_ready, rx1_fc_valid, rx1_flush,
    rx2_hdr_ready, rx2_data_ready, rx2_fc_valid, rx2_flush,
    rx3_hdr_ready, rx3_data_ready, rx3_fc_valid, rx3_flush};

  // Bench state
  int period_ps;
  int errors;
  int reported [CONTROLS];

  // Core clock from +period_ns, in whole picoseconds
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8928;
    period_ps = int'(period_ns * 1000.0);
    clk_core = 1'b0;
    forever begin
      #((period_ps - period_ps / 2) * 1ps);
      clk_core = 1'b1;
      #((period_ps / 2) * 1ps);
      clk_core = 1'b0;
    end
  end

  task automatic to_falling_edge();
    @(posedge clk_core);
    @(negedge clk_core);
  endtask

  // Report each unknown control output once, with the cycle after release where it was first seen
  task automatic check_controls(input int cycle);
    for (int i = 0; i < CONTROLS; i++) begin
      logic value;
      value = control[CONTROLS - 1 - i];
      if ($isunknown(value) && reported[i] == 0) begin
        reported[i] = 1;
        errors++;
        $display("RESET_X FAIL: %s is %b at core cycle %0d after the resets were released", control_name[i],
                 value, cycle);
      end
    end
  endtask

  initial begin
    int hold;
    int after;
    errors = 0;
    if (!$value$plusargs("hold=%d", hold))
      hold = 48;
    if (!$value$plusargs("after=%d", after))
      after = 400;

    // Start from X with every reset asserted and the inputs idle
    rst_core_n = 1'b0;
    rst_ctl_n = 1'b0;
    {rst_port0_n, rst_port1_n, rst_port2_n, rst_port3_n} = 4'h0;
    div_sync = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    {rx0_hdr_valid, rx0_data_valid, rx1_hdr_valid, rx1_data_valid} = '0;
    {rx2_hdr_valid, rx2_data_valid, rx3_hdr_valid, rx3_data_valid} = '0;
    {rx0_hdr, rx1_hdr, rx2_hdr, rx3_hdr} = '0;
    {rx0_data, rx1_data, rx2_data, rx3_data} = '0;
    {eg_credit_valid, eg_credit_vc, eg_credit_type, eg_credit_hdr, eg_credit_data} = '0;
    {axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata, axi_wstrb, axi_bready} = '0;
    {axi_arvalid, axi_araddr, axi_rready} = '0;
    $display("reset_x: resets low from an unknown start, %0d core cycles", hold);

    // Pulse div_sync once during reset
    repeat (2)
      to_falling_edge();
    div_sync = 1'b1;
    to_falling_edge();
    div_sync = 1'b0;
    repeat (hold - 3)
      to_falling_edge();

    // Release every reset together, then watch the control outputs
    rst_core_n = 1'b1;
    rst_ctl_n = 1'b1;
    {rst_port0_n, rst_port1_n, rst_port2_n, rst_port3_n} = 4'hf;
    $display("reset_x: resets released, checking %0d control outputs for %0d core cycles", CONTROLS, after);
    for (int cycle = 1; cycle <= after; cycle++) begin
      to_falling_edge();
      check_controls(cycle);
    end

    if (errors == 0)
      $display("RESET_X PASS: no control output unknown in %0d core cycles after reset", after);
    else
      $error("RESET_X FAIL: %0d control outputs unknown after reset", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    $error("RESET_X FAIL: watchdog");
    $finish;
  end

endmodule
