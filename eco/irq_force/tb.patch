diff --git a/tb/vcarb_ref_pkg.sv b/tb/vcarb_ref_pkg.sv
index 99f5f12..f4c4871 100644
--- a/tb/vcarb_ref_pkg.sv
+++ b/tb/vcarb_ref_pkg.sv
@@ -239,6 +239,7 @@ package vcarb_ref_pkg;
     errors_shown = 0;
     e0_cycle = -1;
     time_zero_cycle = 0;
+    irq_model_reset();
   endfunction
 
   // Create a TLP and queue it on its link
@@ -548,4 +549,166 @@ package vcarb_ref_pkg;
   localparam int REG_TTAB = 'h400;
   localparam int ID_VALUE = 'h56434152;
 
+  // CTRL fields, all in byte lane 0
+  localparam int CTRL_IRQ_EN = 'h0f;
+  localparam int CTRL_IRQ_FORCE = 'h10;
+  localparam int CTRL_MASK = 'h1f;
+
+  // Interrupt model, stepped once per core cycle by the bench's monitor
+  // A flag that is changing at an edge the model does not know must stay masked by IRQ_FORCE or IRQ_EN, or the
+  // model cannot tell irq. A rising flag is one whose set edge irq itself will show.
+  localparam int FLAG_CLEAR = 0;
+  localparam int FLAG_SET = 1;
+  localparam int FLAG_SETTING = 2;
+  localparam int FLAG_CLEARING = 3;
+  localparam int FLAG_RISING = 4;
+  localparam int FLAG_DUE = 5;
+
+  int ctrl_held;
+  int ctrl_written;
+  int ctrl_due_value;
+  longint ctrl_due_cycle;
+  bit ctrl_write_open;
+  longint ctrl_response_cycle;
+  longint ctrl_effect_cycle;
+  int flag_state[4];
+  longint flag_edge[4];
+
+  function automatic void irq_model_reset();
+    ctrl_held = 0;
+    ctrl_written = 0;
+    ctrl_due_value = 0;
+    ctrl_due_cycle = -1;
+    ctrl_write_open = 0;
+    ctrl_response_cycle = -1;
+    ctrl_effect_cycle = -1;
+    for (int n = 0; n < 4; n++) begin
+      flag_state[n] = FLAG_CLEAR;
+      flag_edge[n] = -1;
+    end
+  endfunction
+
+  // Core reset in effect: every register at its reset value
+  function automatic void irq_model_core_reset();
+    ctrl_held = 0;
+    ctrl_written = 0;
+    ctrl_due_cycle = -1;
+    ctrl_write_open = 0;
+    for (int n = 0; n < 4; n++)
+      flag_state[n] = FLAG_CLEAR;
+  endfunction
+
+  // CTRL write sent, and the value that CTRL reads back after it
+  function automatic void ctrl_write_sent(input int value, input int strobe);
+    if (strobe & 1)
+      ctrl_written = value & CTRL_MASK;
+    ctrl_write_open = 1;
+  endfunction
+
+  function automatic int ctrl_expected();
+    return ctrl_written;
+  endfunction
+
+  // Write response rising at core edge `cycle`; the write takes effect at the next clk_ctl edge
+  function automatic void ctrl_response(input longint cycle);
+    if (!ctrl_write_open)
+      return;
+    ctrl_write_open = 0;
+    ctrl_due_value = ctrl_written;
+    ctrl_due_cycle = cycle + 2;
+    ctrl_response_cycle = cycle;
+    ctrl_effect_cycle = cycle + 2;
+  endfunction
+
+  // Registers as they stand in core cycle `cycle`
+  function automatic void irq_model_step(input longint cycle);
+    if (ctrl_due_cycle >= 0 && cycle >= ctrl_due_cycle) begin
+      ctrl_held = ctrl_due_value;
+      ctrl_due_cycle = -1;
+    end
+    for (int n = 0; n < 4; n++)
+      if (flag_state[n] == FLAG_DUE && cycle >= flag_edge[n])
+        flag_state[n] = FLAG_SET;
+  endfunction
+
+  // irq in the core cycle after the one last stepped
+  localparam int IRQ_LOW = 0;
+  localparam int IRQ_HIGH = 1;
+  localparam int IRQ_UNKNOWN = 2;
+  localparam int IRQ_LOW_OR_RISING = 3;
+
+  function automatic int irq_expected();
+    int result;
+    result = IRQ_LOW;
+    if ((ctrl_held & CTRL_IRQ_FORCE) != 0)
+      return IRQ_HIGH;
+    for (int n = 0; n < 4; n++)
+      if ((((ctrl_held & CTRL_IRQ_EN) >> n) & 1) != 0) begin
+        if (flag_state[n] == FLAG_SET)
+          return IRQ_HIGH;
+        if (flag_state[n] == FLAG_SETTING || flag_state[n] == FLAG_CLEARING)
+          result = IRQ_UNKNOWN;
+        else if (flag_state[n] == FLAG_RISING && result == IRQ_LOW)
+          result = IRQ_LOW_OR_RISING;
+      end
+    return result;
+  endfunction
+
+  // irq rose for a rising flag at core edge `cycle`, so the flag set at the edge before
+  function automatic void flag_rose(input longint cycle);
+    for (int n = 0; n < 4; n++)
+      if ((((ctrl_held & CTRL_IRQ_EN) >> n) & 1) != 0 && flag_state[n] == FLAG_RISING) begin
+        flag_state[n] = FLAG_SET;
+        flag_edge[n] = cycle - 1;
+      end
+  endfunction
+
+  function automatic void flag_setting(input int n);
+    if (flag_state[n] != FLAG_SET)
+      flag_state[n] = FLAG_SETTING;
+  endfunction
+
+  function automatic void flag_rising(input int n);
+    flag_state[n] = FLAG_RISING;
+    flag_edge[n] = -1;
+  endfunction
+
+  function automatic void flag_due(input int n, input longint cycle);
+    flag_state[n] = FLAG_DUE;
+    flag_edge[n] = cycle;
+  endfunction
+
+  function automatic void flag_clearing(input int n);
+    flag_state[n] = FLAG_CLEARING;
+  endfunction
+
+  // LATE_FLAG as read: a set bit stays set, and a clear bit ends a W1C
+  function automatic void late_flag_read(input logic [31:0] value, input string where);
+    for (int n = 0; n < 4; n++)
+      if (value[n] === 1'b1) begin
+        if (flag_state[n] == FLAG_CLEAR || flag_state[n] == FLAG_CLEARING)
+          fail($sformatf("%s: LATE_FLAG[%0d] reads 1 with no late entry since it was cleared", where, n));
+        flag_state[n] = FLAG_SET;
+      end else begin
+        if (flag_state[n] == FLAG_SET)
+          fail($sformatf("%s: LATE_FLAG[%0d] reads 0 after it was set", where, n));
+        if (flag_state[n] == FLAG_CLEARING)
+          flag_state[n] = FLAG_CLEAR;
+      end
+  endfunction
+
+  function automatic string flag_text();
+    string text;
+    text = "";
+    for (int n = 3; n >= 0; n--)
+      case (flag_state[n])
+        FLAG_CLEAR: text = {text, "0"};
+        FLAG_SET: text = {text, "1"};
+        FLAG_RISING: text = {text, "r"};
+        FLAG_DUE: text = {text, "d"};
+        default: text = {text, "?"};
+      endcase
+    return text;
+  endfunction
+
 endpackage
diff --git a/tb/vcarb_tb.sv b/tb/vcarb_tb.sv
index 85c96ff..6fe7d8a 100644
--- a/tb/vcarb_tb.sv
+++ b/tb/vcarb_tb.sv
@@ -86,6 +86,13 @@ module vcarb_tb;
   bit auto_credit_on;
   int starve_vc_mask;
   bit background_done;
+  bit irq_monitor_on;
+  longint irq_checked_cycles;
+  int irq_low_cycles;
+  longint irq_moved_cycle;
+  logic irq_monitor_previous;
+  logic bvalid_previous;
+  longint core_reset_fall_cycle;
 
   vcarb dut (
     .clk_core(clk_core),
@@ -336,6 +343,46 @@ module vcarb_tb;
     irq_previous = irq;
   end
 
+  // Interrupt against the model in every core cycle of the IRQ_FORCE checks
+  always @(negedge clk_core) begin
+    longint cycle;
+    int expected;
+    if (irq_monitor_on) begin
+      cycle = now_cycle();
+      expected = irq_expected();
+      if (expected == IRQ_LOW_OR_RISING) begin
+        expected = IRQ_LOW;
+        if (irq === 1'b1) begin
+          flag_rose(cycle);
+          expected = IRQ_HIGH;
+        end
+      end
+      if (expected == IRQ_UNKNOWN)
+        fail($sformatf("irq_force: the model cannot tell irq at core edge %0d (CTRL %02x, flags %s)", cycle,
+                       ctrl_held, flag_text()));
+      else if (irq !== 1'(expected))
+        fail($sformatf("irq_force: irq is %b at core edge %0d, expected %0d (CTRL %02x, flags %s)", irq, cycle,
+                       expected, ctrl_held, flag_text()));
+      irq_checked_cycles++;
+      if (irq === 1'b0)
+        irq_low_cycles++;
+      if (irq !== irq_monitor_previous)
+        irq_moved_cycle = cycle;
+      irq_monitor_previous = irq;
+
+      // Step the model to the registers of this cycle
+      if (axi_bvalid === 1'b1 && bvalid_previous !== 1'b1)
+        ctrl_response(cycle);
+      bvalid_previous = axi_bvalid;
+      irq_model_step(cycle);
+      if (rst_core_n === 1'b0 && core_reset_fall_cycle >= 0 && cycle >= core_reset_fall_cycle + 2)
+        irq_model_core_reset();
+    end
+  end
+
+  always @(negedge rst_core_n)
+    core_reset_fall_cycle = now_cycle();
+
   // Credits granted packet by packet, for runs that must keep the fabric's credit exact
   always @(posedge clk_core) begin
     if (auto_credit_on && now_cycle() % 4 == 0)
@@ -1119,7 +1166,7 @@ module vcarb_tb;
 
   function automatic logic [31:0] rw_mask(input int address);
     if (address == REG_CTRL)
-      return 'hf;
+      return CTRL_MASK;
     if (address == REG_WEIGHT)
       return 'hffffff;
     if (address >= REG_TCMAP && address < REG_TCMAP + 16)
@@ -2905,6 +2952,301 @@ module vcarb_tb;
     scarce_data_round();
   endtask
 
+  // IRQ_FORCE, with irq checked against the model in every core cycle
+
+  // Return once the model holds the written value, so that the flag events the test announces next come after it
+  task automatic ctrl_write(input int value, input int strobe = 'hf);
+    ctrl_write_sent(value, strobe);
+    reg_write(REG_CTRL, value, strobe);
+    while (ctrl_write_open || ctrl_due_cycle >= 0)
+      @(negedge clk_core);
+  endtask
+
+  task automatic ctrl_expect(input string what);
+    reg_expect(REG_CTRL, ctrl_expected(), what);
+  endtask
+
+  task automatic irq_moved(input string what);
+    cycles(6);
+    note($sformatf("%s: bvalid rose at core edge %0d, irq is %b and last moved at edge %0d", what,
+                   ctrl_response_cycle, irq, irq_moved_cycle));
+  endtask
+
+  task automatic late_flag_expect(input logic [31:0] expected, input string what);
+    logic [31:0] value;
+    reg_read(REG_LATE_FLAG, value);
+    if (value !== expected)
+      fail($sformatf("%s: LATE_FLAG reads %h, expected %h", what, value, expected));
+    late_flag_read(value, what);
+  endtask
+
+  // Clear LATE_FLAG[n] while IRQ_FORCE or IRQ_EN[n] hides it from irq
+  task automatic late_flag_clear(input int n, input string what);
+    flag_clearing(n);
+    reg_write(REG_LATE_FLAG, 1 << n);
+    late_flag_expect(0, what);
+  endtask
+
+  task automatic drop_port_entries(input int port, input string what);
+    pulse_port_reset(port, 0, 32);
+    wait_links_ready(what);
+  endtask
+
+  task automatic wait_time_phase(input int phase);
+    while (((now_cycle() - time_zero_cycle) & 63) != phase)
+      cycles(1);
+  endtask
+
+  // Edge at which a late VC3 read of port 2 sets LATE_FLAG[2], learned from irq with IRQ_FORCE clear, and the
+  // core edges from a CTRL write's call to the edge at which it takes effect
+  task automatic flag_calibration(input int bound, input int tag, output longint offset, output longint flag_set,
+                                  output longint lead);
+    int serial;
+    longint issue;
+    reg_write(REG_BOUND + 8, bound);
+    issue = now_cycle();
+    ctrl_write('h04);
+    lead = ctrl_effect_cycle - issue;
+    cycles(64);
+    wait_time_phase(0);
+    flag_rising(2);
+    serial = new_tlp(2, K_MRD, 0, 7, 0, 0, 1, 'h100, tag, 0);
+    wait_accepted(serial, 200, "irq_force: calibration");
+    while (flag_state[2] == FLAG_RISING && now_cycle() < db[serial].accept_cycle + bound + 200)
+      cycles(1);
+    offset = -1;
+    flag_set = -1;
+    if (flag_state[2] != FLAG_SET) begin
+      fail($sformatf("irq_force: irq did not rise for a late entry of port 2 with bound %0d", bound));
+    end else begin
+      flag_set = flag_edge[2];
+      offset = flag_set - db[serial].accept_cycle;
+      note($sformatf("irq_force: bound %0d, LATE_FLAG[2] set at core edge E0+%0d, %0d edges after acceptance", bound,
+                     flag_set - e0_cycle, offset));
+    end
+    ctrl_write('h14);
+    late_flag_expect('h4, "irq_force: LATE_FLAG after calibration");
+    late_flag_clear(2, "irq_force: LATE_FLAG cleared after calibration");
+    drop_port_entries(2, "irq_force: calibration entry dropped");
+  endtask
+
+  // Rst_core_n alone for 32 core cycles, with the bench's maps and time base following it
+  task automatic core_reset_pulse(input string where);
+    after_edge();
+    rst_core_n = 1'b0;
+    cycles(32);
+    #0.45;
+    rst_core_n = 1'b1;
+    time_zero_cycle = now_cycle() + 1;
+    tcmap_reset_all();
+    for (int p = 0; p < 4; p++)
+      link_map_set(p, 0);
+    wait_links_ready(where);
+  endtask
+
+  task automatic irq_force_checks();
+    logic [31:0] value;
+    int serial;
+    int bound;
+    longint offset;
+    longint flag_set;
+    longint lead;
+    int clears_met;
+    int clears_before;
+    int clears_after;
+    irq_model_reset();
+    bvalid_previous = axi_bvalid;
+    irq_monitor_previous = irq;
+    irq_monitor_on = 1;
+    for (int p = 1; p < 3; p++)
+      set_tcmap(p, 'hc000);
+
+    // Set, read back and clear, with no flag set
+    note("irq_force: set, read back and clear IRQ_FORCE");
+    ctrl_write('h10);
+    irq_moved("irq_force: IRQ_FORCE set");
+    ctrl_expect("irq_force: IRQ_FORCE set");
+    ctrl_write('hffffffef, 'he);
+    ctrl_expect("irq_force: CTRL write with lane 0 strobe off");
+    ctrl_write('h0, 'h0);
+    ctrl_expect("irq_force: CTRL write with no strobe");
+    ctrl_write('hffffffff);
+    ctrl_expect("irq_force: CTRL all ones");
+    ctrl_write('hffffffe0);
+    irq_moved("irq_force: IRQ_FORCE cleared by a write with the upper bits set");
+    ctrl_expect("irq_force: CTRL upper bits");
+    ctrl_write('h10, 'h1);
+    irq_moved("irq_force: IRQ_FORCE set with lane 0 strobe alone");
+    ctrl_expect("irq_force: IRQ_FORCE set with lane 0 strobe alone");
+    ctrl_write('h0f);
+    irq_moved("irq_force: IRQ_FORCE cleared with IRQ_EN set and no flag");
+    ctrl_expect("irq_force: IRQ_EN kept");
+    ctrl_write('h10);
+    ctrl_write('h00);
+    irq_moved("irq_force: IRQ_FORCE set and cleared back to back");
+    ctrl_write_sent('h10, 'hf);
+    u_axi.write_read(12'(REG_CTRL), 'h10, 'hf, value);
+    if (value !== ctrl_expected())
+      fail($sformatf("irq_force: read with a write to CTRL returns %h, expected %h", value, ctrl_expected()));
+    ctrl_write('h00);
+    ctrl_expect("irq_force: IRQ_FORCE cleared");
+
+    // Clear IRQ_FORCE while LATE_FLAG[1] and IRQ_EN[1] are set
+    note("irq_force: IRQ_FORCE cleared while an enabled LATE_FLAG is set");
+    reg_write(REG_BOUND + 4, 50);
+    ctrl_write('h12);
+    cycles(64);
+    flag_setting(1);
+    serial = new_tlp(1, K_MRD, 0, 7, 0, 0, 1, 'h100, 1, 0);
+    wait_accepted(serial, 200, "irq_force: late entry of port 1");
+    while (now_cycle() < db[serial].accept_cycle + 50 + 200)
+      cycles(4);
+    late_flag_expect('h2, "irq_force: LATE_FLAG[1] set");
+    ctrl_write('h02);
+    irq_moved("irq_force: IRQ_FORCE cleared with LATE_FLAG[1] enabled");
+    ctrl_expect("irq_force: IRQ_FORCE cleared with LATE_FLAG[1] enabled");
+    cycles(32);
+    ctrl_write('h12);
+    ctrl_write('h00);
+    irq_moved("irq_force: IRQ_FORCE and IRQ_EN[1] cleared together");
+    late_flag_clear(1, "irq_force: LATE_FLAG[1] cleared");
+    reg_write(REG_BOUND + 4, 'hffff);
+    drop_port_entries(1, "irq_force: port 1 entry dropped");
+
+    // Find a bound that sets LATE_FLAG[2] at a clk_ctl edge, where a clear of IRQ_FORCE can meet it
+    note("irq_force: LATE_FLAG[2] set at the edge at which a clear of IRQ_FORCE takes effect");
+    bound = 60;
+    flag_calibration(bound, 'h10, offset, flag_set, lead);
+    if (flag_set >= 0 && (flag_set - e0_cycle) % 2 != 0) begin
+      bound = 61;
+      flag_calibration(bound, 'h11, offset, flag_set, lead);
+    end
+    if (flag_set < 0 || (flag_set - e0_cycle) % 2 != 0)
+      fail("irq_force: neither bound 60 nor 61 sets LATE_FLAG[2] at a clk_ctl edge");
+
+    // Sweep the clear across the flag's edge. Where the clear comes first, irq must be low from the clear's edge
+    // to the flag's, which confirms the predicted edge; where they meet or the flag comes first, it must stay high.
+    clears_met = 0;
+    clears_before = 0;
+    clears_after = 0;
+    for (int trial = 0; trial < 10 && offset >= 0; trial++) begin
+      longint due;
+      longint target;
+      int delta;
+      ctrl_write('h14);
+      wait_time_phase(0);
+      serial = new_tlp(2, K_MRD, 0, 7, 0, 0, 1, 'h100, 'h20 + trial, 0);
+      wait_accepted(serial, 200, "irq_force: sweep");
+      due = db[serial].accept_cycle + offset;
+      flag_due(2, due);
+      target = due - lead + trial - 4;
+      if (now_cycle() >= target)
+        fail($sformatf("irq_force: trial %0d reached its clear too late", trial));
+      while (now_cycle() < target)
+        cycles(1);
+      irq_low_cycles = 0;
+      ctrl_write('h04);
+      delta = int'(ctrl_effect_cycle - due);
+      cycles(24);
+      note($sformatf("irq_force: trial %0d, clear takes effect %0d core edges after the flag sets, irq low for %0d cycles",
+                     trial, delta, irq_low_cycles));
+      if (delta < 0 && irq_low_cycles != -delta)
+        fail($sformatf("irq_force: trial %0d, irq low for %0d cycles between the clear and the flag, expected %0d",
+                       trial, irq_low_cycles, -delta));
+      if (delta >= 0 && irq_low_cycles != 0)
+        fail($sformatf("irq_force: trial %0d, irq low for %0d cycles with the flag set by the clear's edge", trial,
+                       irq_low_cycles));
+      if (delta == 0)
+        clears_met++;
+      else if (delta < 0)
+        clears_before++;
+      else
+        clears_after++;
+      late_flag_expect('h4, "irq_force: LATE_FLAG[2] after the sweep trial");
+      ctrl_write('h14);
+      late_flag_clear(2, "irq_force: LATE_FLAG[2] cleared after the sweep trial");
+      drop_port_entries(2, "irq_force: sweep entry dropped");
+    end
+    note($sformatf("irq_force: sweep with bound %0d, %0d clears before the flag's edge, %0d at it, %0d after it", bound,
+                   clears_before, clears_met, clears_after));
+    if (clears_met == 0 || clears_before == 0 || clears_after == 0)
+      fail("irq_force: the sweep did not put a clear before, at and after the flag's edge");
+    ctrl_write('h00);
+    reg_write(REG_BOUND + 8, 'hffff);
+
+    // Rst_ctl_n alone leaves IRQ_FORCE and irq
+    note("irq_force: rst_ctl_n alone while IRQ_FORCE is set");
+    ctrl_write('h13);
+    cycles(8);
+    u_axi.after_fabric_edges(2);
+    rst_ctl_n = 1'b0;
+    u_axi.after_fabric_edges(8);
+    rst_ctl_n = 1'b1;
+    ctrl_expect("irq_force: CTRL after rst_ctl_n");
+    cycles(20);
+    ctrl_write('h03);
+    irq_moved("irq_force: IRQ_FORCE cleared after rst_ctl_n");
+    ctrl_expect("irq_force: IRQ_FORCE cleared after rst_ctl_n");
+
+    // Rst_core_n alone clears IRQ_FORCE, and irq stays low until it is set again
+    note("irq_force: rst_core_n alone while IRQ_FORCE is set");
+    ctrl_write('h1f);
+    cycles(8);
+    core_reset_pulse("irq_force: rst_core_n");
+    note($sformatf("irq_force: rst_core_n fell in core cycle %0d, irq fell at edge %0d", core_reset_fall_cycle,
+                   irq_moved_cycle));
+    ctrl_expect("irq_force: CTRL after rst_core_n");
+    late_flag_expect(0, "irq_force: LATE_FLAG after rst_core_n");
+    cycles(100);
+    ctrl_write('h10);
+    irq_moved("irq_force: IRQ_FORCE set after rst_core_n");
+    ctrl_expect("irq_force: IRQ_FORCE set after rst_core_n");
+    ctrl_write('h00);
+    irq_moved("irq_force: IRQ_FORCE cleared at the end");
+    irq_monitor_on = 0;
+    note($sformatf("irq_force: irq checked against the model in %0d core cycles", irq_checked_cycles));
+  endtask
+
+  task automatic test_irq_force();
+    watchdog_cycles = 12000;
+    set_fabric_all(8, 128, 8);
+    power_on();
+    irq_force_checks();
+  endtask
+
+  // The regs run goes on with the IRQ_FORCE checks. The register test leaves CTRL and the bounds written,
+  // LATE_FLAG[3] set with irq high, time-table slots valid and VC3 entries held on ports 2 and 3. A core reset alone
+  // clears them, because div_sync must not pulse a second time.
+  task automatic irq_force_after_regs();
+    logic [31:0] ctrl;
+    logic [31:0] flags;
+    watchdog_cycles = now_cycle() + 12000;
+    reg_read(REG_CTRL, ctrl);
+    reg_read(REG_LATE_FLAG, flags);
+    note($sformatf("regs: core reset before the IRQ_FORCE checks, CTRL %h, LATE_FLAG %h, irq %b, %0d TLPs held", ctrl,
+                   flags, irq, outstanding()));
+    set_fabric_all(8, 128, 8);
+    core_reset_pulse("regs: core reset before the IRQ_FORCE checks");
+    for (int s = 0; s < 256; s++) begin
+      ttab_valid[s] = 0;
+      ttab_port[s] = 0;
+    end
+
+    // Confirm the reset state that the checks start from
+    check_register_defaults("regs: after the core reset");
+    reg_expect(REG_TTAB + 16, 0, "regs: TTAB[4] after the core reset");
+    reg_expect(REG_LATE_FLAG, 0, "regs: LATE_FLAG after the core reset");
+    for (int n = 0; n < 4; n++) begin
+      reg_expect(REG_LATE_COUNT + 4 * n, 0, "regs: LATE_COUNT after the core reset");
+      reg_expect(REG_MAXLAT + 4 * n, 0, "regs: ISO_MAXLAT after the core reset");
+    end
+    if (outstanding() != 0)
+      report_outstanding("regs: after the core reset");
+    if (irq !== 1'b0)
+      fail($sformatf("regs: irq is %b after the core reset", irq));
+    irq_force_checks();
+  endtask
+
   // Run selection
 
   initial begin
@@ -2924,6 +3266,13 @@ module vcarb_tb;
     auto_credit_on = 0;
     starve_vc_mask = 0;
     perturb_on = 0;
+    irq_monitor_on = 0;
+    irq_checked_cycles = 0;
+    irq_low_cycles = 0;
+    irq_moved_cycle = -1;
+    irq_monitor_previous = 1'b0;
+    bvalid_previous = 1'b0;
+    core_reset_fall_cycle = -1;
     for (int p = 0; p < 4; p++) begin
       port_rise_cycle[p] = -1;
       port_rises[p] = 0;
@@ -2944,12 +3293,16 @@ module vcarb_tb;
       "ordering": test_ordering();
       "credits": test_credits();
       "iso": test_iso();
-      "regs": test_regs();
+      "regs": begin
+        test_regs();
+        irq_force_after_regs();
+      end
       "resets": test_resets();
       "stamp": test_stamp();
       "phase": test_phase();
       "window": test_window();
       "sched": test_sched();
+      "irq_force": test_irq_force();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     cycles(20);
