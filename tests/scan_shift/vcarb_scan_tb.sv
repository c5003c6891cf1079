// Scan shift testbench
`timescale 1ns/1ps

module vcarb_scan_tb;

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

  // Pattern of each chain: a walking one, a walking zero, then a code of its own
  localparam int CHAINS = 12;
  localparam int PATTERN = 80;

  function automatic logic pattern_bit(input int chain, input int t);
    logic [15:0] code;
    code = 16'hA5C3 ^ (16'h1111 * chain[15:0]);
    if (t < 32)
      return t == 8 + chain;
    if (t < 64)
      return t != 40 + chain;
    if (t < PATTERN)
      return code[t - 64];
    return 1'b0;
  endfunction

  // Bench state
  int period_ps;
  int errors;
  int length [CHAINS];
  int chain_errors [CHAINS];

  // Core clock at the shift period, 10 ns unless +period_ns says otherwise
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    period_ps = int'(period_ns * 1000.0);
    clk_core = 1'b0;
    forever begin
      #((period_ps - period_ps / 2) * 1ps);
      clk_core = 1'b1;
      #((period_ps / 2) * 1ps);
      clk_core = 1'b0;
    end
  end

  initial begin
    int longest;
    errors = 0;
    longest = 0;

    // Read the chain lengths of the flow's record
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", c), length[c])) begin
        $error("SCAN FAIL: no +length_%0d given", c);
        $finish;
      end
      chain_errors[c] = 0;
      if (length[c] > longest)
        longest = length[c];
    end
    $display("scan: %0d chains, the longest has %0d flops, %0d pattern bits each", CHAINS, longest, PATTERN);

    // Hold the design in shift, with the functional inputs idle
    rst_core_n = 1'b1;
    rst_ctl_n = 1'b1;
    {rst_port0_n, rst_port1_n, rst_port2_n, rst_port3_n} = 4'hf;
    div_sync = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    {rx0_hdr_valid, rx0_data_valid, rx1_hdr_valid, rx1_data_valid} = '0;
    {rx2_hdr_valid, rx2_data_valid, rx3_hdr_valid, rx3_data_valid} = '0;
    {rx0_hdr, rx1_hdr, rx2_hdr, rx3_hdr} = '0;
    {rx0_data, rx1_data, rx2_data, rx3_data} = '0;
    {eg_credit_valid, eg_credit_vc, eg_credit_type, eg_credit_hdr, eg_credit_data} = '0;
    {axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata, axi_wstrb, axi_bready} = '0;
    {axi_arvalid, axi_araddr, axi_rready} = '0;

    // Shift: bit t goes in before edge t+1, and leaves after edge t+length, inverted once per flop
    @(negedge clk_core);
    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = pattern_bit(c, 0);
    for (int t = 0; t < longest + PATTERN; t++) begin
      @(negedge clk_core);
      for (int c = 0; c < CHAINS; c++) begin
        int position;
        logic expected;
        position = t + 1 - length[c];
        if (position < 0 || position >= PATTERN)
          continue;
        expected = pattern_bit(c, position) ^ logic'(length[c] % 2);
        if (scan_out[c] !== expected) begin
          if (chain_errors[c] < 4)
            $display("SCAN FAIL: chain %0d bit %0d after %0d edges: scan_out %b, expected %b", c, position, t + 1,
                     scan_out[c], expected);
          chain_errors[c]++;
        end
      end
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = pattern_bit(c, t + 1);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_errors[c] == 0)
        $display("scan: chain %0d: %0d flops, %0d pattern bits out as expected", c, length[c], PATTERN);
      else
        $display("SCAN FAIL: chain %0d: %0d flops, %0d of %0d pattern bits wrong", c, length[c], chain_errors[c],
                 PATTERN);
      errors += chain_errors[c];
    end

    if (errors == 0)
      $display("SCAN PASS: every chain shifts its pattern through");
    else
      $error("SCAN FAIL: %0d wrong bits", errors);
    $finish;
  end

endmodule
