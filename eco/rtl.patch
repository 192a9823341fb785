diff --git a/rtl/top/axi_control_registers.sv b/rtl/top/axi_control_registers.sv
index 98e6e56..f3d5d85 100644
--- a/rtl/top/axi_control_registers.sv
+++ b/rtl/top/axi_control_registers.sv
@@ -5,6 +5,7 @@
 module axi_control_registers (
     input  logic             clk_axi,
     input  logic             rst_n,
+    input  logic             core_rst_n,
     input  logic             test_mode,
 
     input  logic             axi_awvalid,
@@ -48,12 +49,13 @@ module axi_control_registers (
 
     localparam logic [1:0]  RespOkay    = 2'b00;
     localparam logic [1:0]  RespSlverr  = 2'b10;
-    localparam logic [31:0] IdentValue  = 32'h4457_0001;
+    localparam logic [31:0] IdentValue  = 32'h4457_0002;
 
     // Word addresses, byte address bits 11:2
     localparam logic [9:0]  WordId       = 10'h000;
     localparam logic [9:0]  WordControl  = 10'h001;
     localparam logic [9:0]  WordStatus   = 10'h002;
+    localparam logic [9:0]  WordFlags    = 10'h003;
     localparam logic [9:0]  WordRefDelay = 10'h004;
 
     function automatic logic [31:0] merge_bytes(
@@ -203,6 +205,8 @@ module axi_control_registers (
     always_comb begin
         if (write_word == WordControl) begin
             write_allowed = 1'b1;
+        end else if (write_word == WordFlags) begin
+            write_allowed = 1'b1;
         end else if (write_word == WordRefDelay) begin
             write_allowed = !ref_enable;
         end else if (write_slice_space) begin
@@ -315,6 +319,9 @@ module axi_control_registers (
     // MON_POWER_HI returns what the last MON_POWER_LO read captured
     logic [3:0][31:0] power_high_hold;
 
+    logic [3:0] window_ready;
+    logic [3:0] window_missed;
+
     always_comb begin
         read_mapped = 1'b1;
         read_value  = 32'd0;
@@ -324,6 +331,8 @@ module axi_control_registers (
             read_value = {23'd0, slice_adapt, slice_enable, ref_enable};
         end else if (read_word == WordStatus) begin
             read_value = {27'd0, slice_running, ref_running};
+        end else if (read_word == WordFlags) begin
+            read_value = {24'd0, window_missed, window_ready};
         end else if (read_word == WordRefDelay) begin
             read_value = {18'd0, fine_delay, coarse_delay};
         end else if (read_slice_space) begin
@@ -372,4 +381,40 @@ module axi_control_registers (
         end
     end
 
+    // ========================================================================
+    // Window flags
+    // ========================================================================
+
+    logic [3:0][15:0] windows_seen;
+    logic [3:0]       window_closed;
+    logic [3:0]       window_returned;
+    logic [3:0]       missed_clear;
+
+    // Loaded through both resets too, so that no window from before a
+    // reset sets a flag after it
+    always_ff @(posedge clk_axi) begin
+        windows_seen <= monitor_windows;
+    end
+
+    always_comb begin
+        for (int k = 0; k < 4; k++) begin
+            window_closed[k]   = monitor_windows[k] != windows_seen[k];
+            window_returned[k] = serve_read && read_power_low && (read_monitor_index == 2'(k));
+        end
+    end
+
+    assign missed_clear = (register_write && (write_word == WordFlags) && write_strobe[0]) ? write_data[7:4] : 4'd0;
+
+    // The core reset must clear the flags too, because the station word's
+    // return to 0 would otherwise be taken for a closed window
+    always_ff @(posedge clk_axi) begin
+        if (!rst_n || !core_rst_n) begin
+            window_ready  <= 4'd0;
+            window_missed <= 4'd0;
+        end else begin
+            window_ready  <= (window_ready | window_closed) & ~window_returned;
+            window_missed <= (window_missed & ~missed_clear) | (window_ready & window_closed);
+        end
+    end
+
 endmodule
diff --git a/rtl/top/duskwing.sv b/rtl/top/duskwing.sv
index e43d757..ddb4a8c 100644
--- a/rtl/top/duskwing.sv
+++ b/rtl/top/duskwing.sv
@@ -140,7 +140,7 @@ module duskwing (
         .out_rst_n (north_rst_n)
     );
 
-    // The status station beside the register file
+    // The status station and the window flags beside the register file
     reset_station u_east_reset_station (
         .clk       (clk),
         .in_rst_n  (trunk_rst_n),
@@ -168,6 +168,7 @@ module duskwing (
     axi_control_registers u_registers (
         .clk_axi         (clk_axi),
         .rst_n           (axi_rst_n),
+        .core_rst_n      (east_rst_n),
         .test_mode       (test_mode),
         .axi_awvalid     (axi_awvalid),
         .axi_awready     (axi_awready),
