--- a/rtl/ahe_ctl.sv
+++ b/rtl/ahe_ctl.sv
@@ -50,6 +50,7 @@
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
+  localparam logic [1:0] RESP_DECERR = 2'b11;
 
   typedef enum logic [3:0] {
     REG_CTRL,
@@ -209,8 +210,12 @@
               state <= STATE_UCODE;
             end else begin
               axi_bvalid <= 1'b1;
-              axi_bresp <= (write_register inside {REG_CTRL, REG_ENTRY_PC, REG_STEP_LIMIT, REG_UCODE_LO})
-                         ? RESP_OKAY : RESP_SLVERR;
+              if (write_register == REG_NONE)
+                axi_bresp <= RESP_DECERR;
+              else if (write_register inside {REG_CTRL, REG_ENTRY_PC, REG_STEP_LIMIT, REG_UCODE_LO})
+                axi_bresp <= RESP_OKAY;
+              else
+                axi_bresp <= RESP_SLVERR;
               state <= STATE_WRITE_RESPONSE;
             end
           end else if (serve_read) begin
@@ -221,7 +226,12 @@
             end else begin
               axi_rvalid <= 1'b1;
               axi_rdata <= read_value;
-              axi_rresp <= (read_register inside {REG_NONE, REG_UCODE_LO, REG_UCODE_HI}) ? RESP_SLVERR : RESP_OKAY;
+              if (read_register == REG_NONE)
+                axi_rresp <= RESP_DECERR;
+              else if (read_register inside {REG_UCODE_LO, REG_UCODE_HI})
+                axi_rresp <= RESP_SLVERR;
+              else
+                axi_rresp <= RESP_OKAY;
               state <= STATE_READ_RESPONSE;
             end
           end
