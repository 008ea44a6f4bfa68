--- a/rtl/ahe.sv
+++ b/rtl/ahe.sv
@@ -73,6 +73,7 @@
 
   // control domain
   logic enable;
+  logic tex_defer;
   logic [PC_BITS-1:0] entry_pc;
   logic [7:0] step_limit;
   logic ucode_req;
@@ -111,6 +112,7 @@
     .axi_rdata(axi_rdata),
     .axi_rresp(axi_rresp),
     .enable(enable),
+    .tex_defer(tex_defer),
     .entry_pc(entry_pc),
     .step_limit(step_limit),
     .ucode_req(ucode_req),
@@ -248,6 +250,7 @@
     .start_mask(start_mask),
     .entry_pc(entry_pc),
     .step_limit(step_limit),
+    .tex_defer(tex_defer),
     .resident(resident),
     .freeing(freeing),
     .ctl_rst_n(ctl_rst_n),
--- a/rtl/ahe_ctl.sv
+++ b/rtl/ahe_ctl.sv
@@ -28,6 +28,7 @@
 
   // control registers
   output logic enable,
+  output logic tex_defer,
   output logic [PC_BITS-1:0] entry_pc,
   output logic [7:0] step_limit,
 
@@ -166,7 +167,7 @@
 
   always_comb begin
     case (read_register)
-      REG_CTRL: read_value = {31'b0, enable};
+      REG_CTRL: read_value = {30'b0, tex_defer, enable};
       REG_STATUS: read_value = {30'b0, core_in_reset, core_busy};
       REG_ENTRY_PC: read_value = {23'b0, entry_pc};
       REG_STEP_LIMIT: read_value = {24'b0, step_limit};
@@ -183,6 +184,7 @@
     if (!ctl_rst_n) begin
       state <= STATE_IDLE;
       enable <= 1'b0;
+      tex_defer <= 1'b0;
       entry_pc <= '0;
       step_limit <= 8'd64;
       holding <= '0;
@@ -198,7 +200,10 @@
         STATE_IDLE: begin
           if (serve_write) begin
             case (write_register)
-              REG_CTRL: enable <= w_data[0];
+              REG_CTRL: begin
+                enable <= w_data[0];
+                tex_defer <= w_data[1];
+              end
               REG_ENTRY_PC: entry_pc <= w_data[PC_BITS-1:0];
               REG_STEP_LIMIT: step_limit <= w_data[7:0];
               REG_UCODE_LO: holding <= w_data;
--- a/rtl/ahe_sequencer.sv
+++ b/rtl/ahe_sequencer.sv
@@ -16,6 +16,7 @@
   input logic [LANES-1:0] start_mask,
   input logic [PC_BITS-1:0] entry_pc,
   input logic [7:0] step_limit,
+  input logic tex_defer,
   output logic [WARPS-1:0] resident,
   output logic [WARPS-1:0] freeing,
 
@@ -264,8 +265,10 @@
   logic d_slot;
   logic finish;
 
+  // TEX_DEFER comes from the control domain, whose edges coincide with core edges
   assign unsupported = (instr.op > OP_BEQ) | (instr.reserved != '0) | ((instr.op <= OP_TEX) & (instr.rd == '0))
-                     | ((instr.op == OP_TEX) & instr.pair & (instr.rd == 3'd7));
+                     | ((instr.op == OP_TEX) & instr.pair & (instr.rd == 3'd7))
+                     | ((instr.op == OP_TEX) & tex_defer);
   assign forced = defer_pending[d_warp] | (remaining[d_warp] == '0) | unsupported;
   assign is_texel = ~forced & (instr.op == OP_TEX);
   assign is_verdict = forced | (instr.op == OP_VRD);
