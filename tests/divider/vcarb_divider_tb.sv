// Divided clock phase testbench
`timescale 1ns/1ps

module vcarb_divider_tb;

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

  // Divided clocks: clk_ctl inside the design, then the four port clock pins
  localparam int CLOCKS = 5;
  localparam int WINDOW = 40;
  string clock_name [CLOCKS] = '{"clk_ctl", "clk_port0", "clk_port1", "clk_port2", "clk_port3"};
  int clock_period [CLOCKS] = '{2, 4, 4, 4, 4};
  logic [CLOCKS-1:0] divided;
  logic clk_ctl;
  assign divided = {clk_port3, clk_port2, clk_port1, clk_port0, clk_ctl};

  // Take clk_ctl at the output of its clock mux, which a netlist keeps as a cell
`ifdef GATE_LEVEL
  assign clk_ctl = dut.\u_ctl_clock_mux.u_mux .Y;
`else
  assign clk_ctl = dut.u_ctl_clock_mux.clk_out;
`endif

  // Bench state
  int period_ps;
  int errors;
  bit watching;
  longint rise_edges [CLOCKS][$];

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

  // Core edge n rises at (n + 1/2) periods: the clock starts low for its first half period
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic longint edge_now();
    return (now_ps() - (period_ps - period_ps / 2)) / period_ps;
  endfunction

  function automatic bit on_core_edge();
    return (now_ps() - (period_ps - period_ps / 2)) % period_ps == 0;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("DIVIDER FAIL: %s", message);
  endtask

  // Record the core edge of every divided clock rise while watching
  for (genvar c = 0; c < CLOCKS; c++) begin : g_rise
    always @(posedge divided[c]) begin
      if (watching) begin
        if (!on_core_edge())
          fail($sformatf("%s rose at %0d ps, between core edges", clock_name[c], now_ps()));
        rise_edges[c].push_back(edge_now());
      end
    end
  end

  // Stand half a cycle after the next core edge, where the bench changes pins
  task automatic to_falling_edge();
    @(posedge clk_core);
    @(negedge clk_core);
  endtask

  task automatic start_watching();
    for (int c = 0; c < CLOCKS; c++)
      rise_edges[c].delete();
    watching = 1;
  endtask

  // Compare the rises of each clock from ignore_before on with one at first, then one every period
  task automatic check_rises(input string when, input longint origin, input longint first, input longint ignore_before);
    longint last;
    last = first + WINDOW - 1;
    for (int c = 0; c < CLOCKS; c++) begin
      longint seen [$];
      longint expected [$];
      string seen_text;
      string expected_text;
      for (int i = 0; i < rise_edges[c].size(); i++)
        if (rise_edges[c][i] >= ignore_before && rise_edges[c][i] <= last)
          seen.push_back(rise_edges[c][i]);
      for (longint e = first; e <= last; e += clock_period[c])
        expected.push_back(e);
      if (seen.size() == 0) begin
        fail($sformatf("%s: %s never rose", when, clock_name[c]));
        continue;
      end
      $display("divider: %s: %s rises first at edge +%0d", when, clock_name[c], seen[0] - origin);
      if (seen == expected)
        continue;
      seen_text = "";
      expected_text = "";
      for (int i = 0; i < 4; i++) begin
        if (i < seen.size())
          seen_text = {seen_text, $sformatf(" +%0d", seen[i] - origin)};
        if (i < expected.size())
          expected_text = {expected_text, $sformatf(" +%0d", expected[i] - origin)};
      end
      fail($sformatf("%s: %s rose %0d times at edges%s ..., expected %0d times at%s ...", when, clock_name[c],
                     seen.size(), seen_text, expected.size(), expected_text));
    end
  endtask

  // Check that the divided clocks are known while they run
  task automatic check_known(input string when, input int edges);
    repeat (edges) begin
      @(negedge clk_core);
      if ($isunknown(divided))
        fail($sformatf("%s: divided clocks %b are unknown at edge %0d", when, divided, edge_now()));
    end
  endtask

  task automatic leave_shift(input string when, input logic fill, input int shift_cycles);
    longint origin;
    longint common;
    to_falling_edge();
    test_mode = 1'b1;
    scan_en = 1'b1;

    // Shift ones, then the chosen fill, into every chain input, each for the length of the longest chain
    scan_in = '1;
    repeat (shift_cycles)
      to_falling_edge();
    scan_in = {12{fill}};
    repeat (shift_cycles)
      to_falling_edge();
    scan_en = 1'b0;
    repeat (2)
      to_falling_edge();

    // Leave test mode between edges, so the first register sees the 0 at the next edge
    start_watching();
    test_mode = 1'b0;
    origin = edge_now() + 1;
    $display("divider: %s: test_mode falls before edge %0d", when, origin);
    check_known(when, WINDOW + 12);
    watching = 0;
    common = -1;
    for (int c = 0; c < CLOCKS; c++)
      if (rise_edges[c].size() > 0 && (common < 0 || rise_edges[c][0] < common))
        common = rise_edges[c][0];
    if (common < 0 || common > origin + 8) begin
      fail($sformatf("%s: the divided clocks did not restart within 8 edges", when));
      return;
    end
    check_rises(when, origin, common, origin);
  endtask

  initial begin
    longint e0;
    int shift_cycles;
    errors = 0;
    watching = 0;
    if (!$value$plusargs("shift_cycles=%d", shift_cycles))
      shift_cycles = 64;

    // Start from X, with the resets asserted and the link and fabric idle
    rst_core_n = 1'b0;
    rst_ctl_n = 1'b0;
    rst_port0_n = 1'b0;
    rst_port1_n = 1'b0;
    rst_port2_n = 1'b0;
    rst_port3_n = 1'b0;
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
    repeat (6)
      to_falling_edge();

    // Pulse div_sync for one core cycle; the first register captures it at E0
    start_watching();
    div_sync = 1'b1;
    e0 = edge_now() + 1;
    to_falling_edge();
    div_sync = 1'b0;
    $display("divider: div_sync captured at edge E0 = %0d", e0);

    // Confirm E0 at the first div_sync register, which the RTL names
`ifndef GATE_LEVEL
    if (dut.u_div_pipe.div_sync_q !== 1'b1)
      fail($sformatf("div_sync_q is %b after edge E0, not 1", dut.u_div_pipe.div_sync_q));
`endif
    repeat (2)
      to_falling_edge();
    check_known("after div_sync", WINDOW + 4);
    watching = 0;
    check_rises("after div_sync", e0, e0 + 4, e0 + 3);

    // Run traffic-free with the resets released, then leave scan shift twice
    rst_core_n = 1'b1;
    rst_ctl_n = 1'b1;
    {rst_port0_n, rst_port1_n, rst_port2_n, rst_port3_n} = 4'hf;
    repeat (40)
      to_falling_edge();
    leave_shift("after shift ending in ones", 1'b1, shift_cycles);
    leave_shift("after shift ending in X", 1'bx, shift_cycles);

    if (errors == 0)
      $display("DIVIDER PASS: all five divided clocks rise together after div_sync (E0+4) and after scan shift");
    else
      $error("DIVIDER FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $error("DIVIDER FAIL: watchdog");
    $finish;
  end

endmodule
