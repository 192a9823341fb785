--- a/tests/four_state_tb.sv
+++ b/tests/four_state_tb.sv
@@ -13,7 +13,7 @@
     localparam int          TRAFFIC_FRAMES = 40;
     localparam int          AXI_TIMEOUT    = 100;
     localparam int          ERROR_PRINTS   = 10;
-    localparam logic [31:0] ID_VALUE       = 32'h44570001;
+    localparam logic [31:0] ID_VALUE       = 32'h44570002;
     localparam logic [31:0] ALL_ENABLED    = 32'h000001FF;
     localparam logic [31:0] ALL_RUNNING    = 32'h0000001F;
 
