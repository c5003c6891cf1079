diff --git a/rtl/top/vcarb.sv b/rtl/top/vcarb.sv
index 7e06608..16cf06e 100644
--- a/rtl/top/vcarb.sv
+++ b/rtl/top/vcarb.sv
@@ -166,6 +166,7 @@ module vcarb (
   logic [3:0]        late_count_clear;
   logic [3:0]        iso_maxlat_clear;
   logic [3:0]        irq_enable;
+  logic              irq_force;
   logic [2:0][7:0]   weight;
   logic [3:0][15:0]  bound;
   logic [3:0][15:0]  tcmap;
@@ -529,6 +530,7 @@ module vcarb (
     .late_count_clear(late_count_clear),
     .iso_maxlat_clear(iso_maxlat_clear),
     .irq_enable(irq_enable),
+    .irq_force(irq_force),
     .weight(weight),
     .bound(bound),
     .tcmap(tcmap),
@@ -549,6 +551,7 @@ module vcarb (
     .late_count_clear(late_count_clear),
     .iso_maxlat_clear(iso_maxlat_clear),
     .irq_enable(irq_enable),
+    .irq_force(irq_force),
     .late_flag(late_flag),
     .late_count(late_count),
     .iso_maxlat(iso_maxlat),
diff --git a/rtl/top/vcarb_deadline.sv b/rtl/top/vcarb_deadline.sv
index 490e067..884a162 100644
--- a/rtl/top/vcarb_deadline.sv
+++ b/rtl/top/vcarb_deadline.sv
@@ -16,6 +16,7 @@ module vcarb_deadline
   input  logic [3:0]       late_count_clear,
   input  logic [3:0]       iso_maxlat_clear,
   input  logic [3:0]       irq_enable,
+  input  logic             irq_force,
 
   output logic [3:0]       late_flag,
   output logic [3:0][15:0] late_count,
@@ -97,7 +98,7 @@ module vcarb_deadline
     if (!rst_n) begin
       irq_q <= 1'b0;
     end else begin
-      irq_q <= |(late_flag_q & irq_enable);
+      irq_q <= |(late_flag_q & irq_enable) || irq_force;
     end
   end
 
diff --git a/rtl/top/vcarb_regs.sv b/rtl/top/vcarb_regs.sv
index e42b38b..d18248a 100644
--- a/rtl/top/vcarb_regs.sv
+++ b/rtl/top/vcarb_regs.sv
@@ -30,6 +30,7 @@ module vcarb_regs
   output logic [3:0]       late_count_clear,
   output logic [3:0]       iso_maxlat_clear,
   output logic [3:0]       irq_enable,
+  output logic             irq_force,
 
   output logic [2:0][7:0]  weight,
   output logic [3:0][15:0] bound,
@@ -48,7 +49,7 @@ module vcarb_regs
   logic [3:0]                 tcmap_hit;
   logic [3:0]                 bound_hit;
   logic                       ttab_hit;
-  logic [3:0]                 ctrl_q;
+  logic [4:0]                 ctrl_q;
   logic [2:0][7:0]            weight_q;
   logic [3:0][15:0]           tcmap_q;
   logic [3:0][15:0]           bound_q;
@@ -81,12 +82,12 @@ module vcarb_regs
   assign late_flag_clear = (reg_write && reg_waddr == 12'h030 && reg_wstrb[0]) ? reg_wdata[3:0] : 4'b0000;
 
   // Control register
-  vcarb_gated_reg #(.WIDTH(4), .RESET_VALUE(4'h0)) u_ctrl (
+  vcarb_gated_reg #(.WIDTH(5), .RESET_VALUE(5'h00)) u_ctrl (
     .clk(clk_ctl),
     .rst_n(ctl_rst_n),
     .scan_en(scan_en),
     .write(ctrl_hit && reg_wstrb[0]),
-    .data(reg_wdata[3:0]),
+    .data(reg_wdata[4:0]),
     .value(ctrl_q)
   );
 
@@ -147,7 +148,7 @@ module vcarb_regs
     end else begin
       case (reg_raddr)
         12'h000: ctl_rdata = ID_VALUE;
-        12'h004: ctl_rdata = {28'h0, ctrl_q};
+        12'h004: ctl_rdata = {27'h0, ctrl_q};
         12'h008: ctl_rdata = {8'h0, weight_q[2], weight_q[1], weight_q[0]};
         12'h010: ctl_rdata = {16'h0, tcmap_q[0]};
         12'h014: ctl_rdata = {16'h0, tcmap_q[1]};
@@ -222,7 +223,8 @@ module vcarb_regs
     end
   end
 
-  assign irq_enable = ctrl_q;
+  assign irq_enable = ctrl_q[3:0];
+  assign irq_force = ctrl_q[4];
   assign weight = weight_core_q;
   assign bound = bound_core_q;
   assign tcmap = tcmap_core_q;
