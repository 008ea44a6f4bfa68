--- a/rtl/ahe.sv
+++ b/rtl/ahe.sv
@@ -141,7 +141,7 @@
 
   ahe_clock_gate u_root_gate (
     .clk(core_clk),
-    .enable(~core_rst_n | hit_valid | tex_rsp_valid | core_busy | ~fill_open | ucode_req | ucode_ack),
+    .enable(~core_rst_n | hit_valid | core_busy | ~fill_open | ucode_req | ucode_ack),
     .scan_en(scan_en),
     .gated_clk(core_gclk)
   );
--- a/rtl/ahe_texel_port.sv
+++ b/rtl/ahe_texel_port.sv
@@ -117,7 +117,9 @@
   logic [63:0] rsp_data;
   logic [7:0] rsp_tag;
 
-  always_ff @(posedge port_clk) begin
+  // The return register runs on the free clock, as the ready does, so that a
+  // return needs no gate to be opened from the east pins in its own cycle.
+  always_ff @(posedge core_clk) begin
     if (!rst_n)
       rsp_valid <= 1'b0;
     else
@@ -127,7 +129,7 @@
   logic rsp_clk;
 
   ahe_clock_gate u_rsp_gate (
-    .clk(port_clk),
+    .clk(core_clk),
     .enable((tex_rsp_valid & tex_rsp_ready) | ~rst_n),
     .scan_en(scan_en),
     .gated_clk(rsp_clk)
@@ -368,7 +370,7 @@
 
   ahe_clock_gate u_port_gate (
     .clk(clk),
-    .enable(~rst_n | issue | reserve | fill_valid | queue_busy | tex_rsp_valid | rsp_valid | attach | drain_active),
+    .enable(~rst_n | issue | reserve | fill_valid | queue_busy | rsp_valid | attach | drain_active),
     .scan_en(scan_en),
     .gated_clk(port_clk)
   );
