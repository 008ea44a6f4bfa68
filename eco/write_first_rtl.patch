--- a/rtl/ahe_ctl.sv
+++ b/rtl/ahe_ctl.sv
@@ -149,6 +149,7 @@
   register_t read_register;
   logic serve_write;
   logic serve_read;
+  logic write_waiting;
   logic ucode_allowed;
   logic [31:0] holding;
   logic [31:0] read_value;
@@ -158,7 +159,12 @@
   assign ucode_allowed = ~enable & ~core_busy;
   assign serve_write = (state == STATE_IDLE) & aw_held & w_held
                      & ~((write_register == REG_UCODE_HI) & ucode_allowed & ucode_ack);
-  assign serve_read = (state == STATE_IDLE) & ~(aw_held & w_held) & ar_held
+
+  // A write offered at the port counts as waiting. Its halves are taken only in
+  // the first idle cycle after the previous write, and a read held during that
+  // write would otherwise pass it.
+  assign write_waiting = (aw_held | axi_awvalid) & (w_held | axi_wvalid);
+  assign serve_read = (state == STATE_IDLE) & ~write_waiting & ar_held
                     & ~((read_register inside {REG_UCODE_LO, REG_UCODE_HI}) & ucode_allowed & ucode_ack);
   assign write_done = (state == STATE_WRITE_RESPONSE) & axi_bready;
   assign read_done = (state == STATE_READ_RESPONSE) & axi_rready;
