--- a/rtl/ahe.sv
+++ b/rtl/ahe.sv
@@ -1,7 +1,7 @@
 module ahe
   import ahe_pkg::*;
 #(
-  parameter int LANES = 10
+  parameter int LANES = 8
 ) (
   input logic core_clk,
   input logic ctl_clk,
