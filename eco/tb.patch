diff --git a/designs/duskwing.json b/designs/duskwing.json
index 0a2db28..8c5286e 100644
--- a/designs/duskwing.json
+++ b/designs/duskwing.json
@@ -37,17 +37,17 @@
     ],
     "plusargs": [
       "+test=workload",
-      "+test=core_reset",
-      "+test=axi_reset",
-      "+test=both_resets",
-      "+test=reset_sweep",
-      "+test=full_scale",
-      "+test=monitor",
-      "+test=registers",
-      "+test=config",
-      "+test=delay",
+      "+test=core_reset +then=cancel_reset",
+      "+test=axi_reset +then=both_resets",
+      "+test=registers +then=reset_sweep",
+      "+test=full_scale +then=delay",
+      "+test=config +then=monitor",
       "+test=window_count",
-      "+test=reset_edges"
+      "+test=reset_edges",
+      "+test=flags_reset",
+      "+test=flags_missed",
+      "+test=flags_edges",
+      "+test=window_stop +then=stop_restart"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/duskwing_tb.sv b/tb/duskwing_tb.sv
index 114e485..2bdd514 100644
--- a/tb/duskwing_tb.sv
+++ b/tb/duskwing_tb.sv
@@ -34,6 +34,8 @@ module duskwing_tb;
     localparam int         CHECK_PAIRED      = 201;
     localparam int         CHECK_HOLD        = 202;
     localparam int         CHECK_PROMPT      = 203;
+    localparam int         FLAG_FIRST_EDGE   = 129;
+    localparam int         FLAG_EXACT        = 130;
 
     logic [31:0]  info       [INFO_WORDS];
     logic [71:0]  stimulus   [STIMULUS_DEPTH];
@@ -41,6 +43,7 @@ module duskwing_tb;
     logic [63:0]  expected   [EXPECTED_DEPTH];
 
     string        test_name;
+    string        next_name      = "";
     string        folder;
     int           stimulus_count;
     int           operation_count;
@@ -57,11 +60,37 @@ module duskwing_tb;
     int           rx_to_output;
     int           core_init_rx;
 
+    // A run may name a second case after +then, which starts from both
+    // resets once the first has finished
     initial begin
         if (!$value$plusargs("test=%s", test_name)) begin
             test_name = "workload";
         end
-        folder = {"tests/cases/", test_name, "/"};
+        void'($value$plusargs("then=%s", next_name));
+        load_case();
+    end
+
+    // Cases are read from the tree that holds this file, since a patched copy
+    // of the sources is simulated from the project's root
+    function automatic string source_root();
+        string path;
+        int    slashes;
+
+        path    = `__FILE__;
+        slashes = 0;
+        for (int i = path.len() - 1; i >= 0; i--) begin
+            if (path.getc(i) == "/") begin
+                slashes++;
+                if (slashes == 2) begin
+                    return path.substr(0, i);
+                end
+            end
+        end
+        return "";
+    endfunction
+
+    task automatic load_case();
+        folder = {source_root(), "tests/cases/", test_name, "/"};
         $readmemh({folder, "info.hex"}, info);
         $readmemh({folder, "stimulus.hex"}, stimulus);
         $readmemh({folder, "operations.hex"}, operations);
@@ -87,16 +116,18 @@ module duskwing_tb;
             $display("ERROR case %s could not be read from %s", test_name, folder);
             $display("BENCH FAIL");
             $finish;
+            return;
         end
         if (stimulus_count > STIMULUS_DEPTH || operation_count > OPERATION_DEPTH ||
             expected_base[3] + expected_count[3] > EXPECTED_DEPTH) begin
             $display("ERROR case %s is larger than the bench's tables", test_name);
             $display("BENCH FAIL");
             $finish;
+            return;
         end
         $display("case %s: %0d stimulus events, %0d transfers, %0d cycles",
                  test_name, stimulus_count, operation_count, end_cycle);
-    end
+    endtask
 
     // ------------------------------------------------------------------------
     // Clock
@@ -114,8 +145,15 @@ module duskwing_tb;
         end
     end
 
+    bit          restart   = 1'b0;
+
     always @(posedge clk) begin
-        cycle <= cycle + 1;
+        if (restart) begin
+            cycle   <= 0;
+            restart <= 1'b0;
+        end else begin
+            cycle <= cycle + 1;
+        end
     end
 
     // ------------------------------------------------------------------------
@@ -401,6 +439,8 @@ module duskwing_tb;
     int           w_delay;
     int           aw_delay;
     bit           edge_checked;
+    bit           served_checked;
+    int           taken_edge;
     bit           op_touched;
     int           op_edges;
     bit           hs_aw          = 1'b0;
@@ -415,6 +455,8 @@ module duskwing_tb;
     int           ops_aborted    = 0;
     int           first_edges    = 0;
     int           prompt_edges   = 0;
+    int           exact_served   = 0;
+    int           alternatives   = 0;
     int           b_stalls       = 0;
     int           r_stalls       = 0;
     int           pair_choice    [4];
@@ -457,6 +499,7 @@ module duskwing_tb;
         if (op[CHECK_EITHER]) begin
             if (as_expected || as_other) begin
                 pair_choice[slot] = as_expected && as_other ? 2 : (as_expected ? 0 : 1);
+                alternatives += pair_choice[slot] == 1;
             end else begin
                 fail(TRANSFER, $sformatf("transfer %0d read of %03h: data %08h, expected %08h or %08h",
                                op_index, op[123:112], data, expected_value, other_value));
@@ -540,7 +583,9 @@ module duskwing_tb;
         need_ar    = kind == OP_READ || kind == OP_BOTH;
         need_r     = need_ar;
         edge_checked = 1'b0;
-        if (cycle > op_cycle(op) + 1) begin
+        served_checked = 1'b0;
+        taken_edge   = -1;
+        if (cycle > op_cycle(op) + 1 || (op[FLAG_EXACT] && !op[FLAG_FIRST_EDGE] && cycle != op_cycle(op))) begin
             fail(SCHEDULE, $sformatf("transfer %0d issued at cycle %0d, scheduled for %0d",
                            op_index, cycle, op_cycle(op)));
         end
@@ -548,7 +593,7 @@ module duskwing_tb;
         // Writes alternate between address first, data first and both together
         aw_delay = 0;
         w_delay  = 0;
-        if (kind == OP_WRITE && !op[129] && !op[CHECK_PROMPT]) begin
+        if (kind == OP_WRITE && !op[FLAG_FIRST_EDGE] && !op[CHECK_PROMPT] && !op[FLAG_EXACT]) begin
             case (op_index % 3)
                 1: aw_delay = 2;
                 2: w_delay  = 2;
@@ -691,8 +736,8 @@ module duskwing_tb;
         // is cut after STALL_LIMIT edges, since the sequence's long runs of
         // zeros would otherwise push a transfer past the next one's slot.
         stall_sequence = {stall_sequence[14:0], stall_sequence[15] ^ stall_sequence[13] ^ stall_sequence[12] ^ stall_sequence[10]};
-        axi_bready = stall_sequence[1:0] != 2'b00 || b_stalls >= STALL_LIMIT;
-        axi_rready = stall_sequence[3:2] != 2'b00 || r_stalls >= STALL_LIMIT;
+        axi_bready = stall_sequence[1:0] != 2'b00 || b_stalls >= STALL_LIMIT || (op_active && op[FLAG_EXACT]);
+        axi_rready = stall_sequence[3:2] != 2'b00 || r_stalls >= STALL_LIMIT || (op_active && op[FLAG_EXACT]);
         b_stalls   = axi_bready ? 0 : b_stalls + 1;
         r_stalls   = axi_rready ? 0 : r_stalls + 1;
 
@@ -710,6 +755,7 @@ module duskwing_tb;
         axi_bresp_taken = axi_bresp;
         axi_rresp_taken = axi_rresp;
         axi_rdata_taken = axi_rdata;
+        check_served();
 
         // The first transfer after an AXI reset is taken on a fixed edge, and
         // one offered right after a core reset on the first edge it is offered
@@ -731,6 +777,38 @@ module duskwing_tb;
         end
     endtask
 
+    // ------------------------------------------------------------------------
+    // Served edges
+    // ------------------------------------------------------------------------
+
+    // An exact transfer is offered whole on its own cycle with the response
+    // readies high. Its expected data assume that it is taken on the clk_axi
+    // edge that ends that cycle, or on the fixed edge after an AXI reset, and
+    // served on the next one. Edges are named by the cycle that they end.
+    task automatic check_served();
+        bit waiting;
+
+        if (!op_active || !op[FLAG_EXACT] || op[135:132] == OP_BOTH) begin
+            return;
+        end
+        if (taken_edge < 0 && (hs_ar || ((hs_aw || !need_aw) && (hs_w || !need_w) && (hs_aw || hs_w)))) begin
+            taken_edge = cycle;
+            if (!op[FLAG_FIRST_EDGE] && cycle != op_cycle(op)) begin
+                fail(SCHEDULE, $sformatf("exact transfer %0d to %03h taken on clk_axi edge %0d, offered on edge %0d",
+                               op_index, op[123:112], cycle, op_cycle(op)));
+            end
+        end
+        waiting = (need_r && !need_ar && axi_rvalid === 1'b1) || (need_b && !need_aw && !need_w && axi_bvalid === 1'b1);
+        if (waiting && !served_checked) begin
+            served_checked = 1'b1;
+            exact_served++;
+            if (taken_edge < 0 || cycle - 2 != taken_edge + 2) begin
+                fail(TRANSFER, $sformatf("transfer %0d to %03h served on clk_axi edge %0d, taken on edge %0d, expected the next edge",
+                               op_index, op[123:112], cycle - 2, taken_edge));
+            end
+        end
+    endtask
+
     // ------------------------------------------------------------------------
     // Cycle loop
     // ------------------------------------------------------------------------
@@ -751,7 +829,9 @@ module duskwing_tb;
             if (cycle % 2 == 0) begin
                 axi_step();
             end
-            if (cycle >= end_cycle) begin
+            // A following case needs an odd last cycle, so that clk_axi_en
+            // keeps alternating across the switch
+            if (cycle >= end_cycle && (next_name == "" || cycle % 2 == 1)) begin
                 finish_run();
             end
         end
@@ -761,6 +841,56 @@ module duskwing_tb;
     // End of run
     // ------------------------------------------------------------------------
 
+    // Both resets are asserted at the falling edge of an odd cycle, and the
+    // next case counts from 0 at the rising edge that follows
+    task automatic next_case();
+        rst_core_n  = 1'b0;
+        rst_axi_n   = 1'b0;
+        tx_valid    = 1'b0;
+        axi_awvalid = 1'b0;
+        axi_wvalid  = 1'b0;
+        axi_arvalid = 1'b0;
+        axi_bready  = 1'b0;
+        axi_rready  = 1'b0;
+        for (int k = 0; k < 4; k++) begin
+            rx_valid[k]       = 1'b0;
+            received[k]       = 0;
+            last_output[k]    = -1;
+            residual_sum[k]   = 0;
+            residual_count[k] = 0;
+            first_due[k]      = -1;
+            first_sent[k]     = -1;
+            pair_choice[k]    = 2;
+        end
+        longest_gap    = 0;
+        core_low       = 0;
+        core_defined   = 0;
+        core_release   = -1;
+        firsts_seen    = 0;
+        stimulus_index = 0;
+        op_index       = 0;
+        op_active      = 1'b0;
+        hs_aw          = 1'b0;
+        hs_w           = 1'b0;
+        hs_ar          = 1'b0;
+        hs_b           = 1'b0;
+        hs_r           = 1'b0;
+        axi_edges      = 0;
+        axi_low_before = 1'b0;
+        ready_in_reset = 1'b0;
+        ops_checked    = 0;
+        ops_aborted    = 0;
+        first_edges    = 0;
+        prompt_edges   = 0;
+        exact_served   = 0;
+        alternatives   = 0;
+        b_stalls       = 0;
+        r_stalls       = 0;
+        stall_sequence = 16'hACE1;
+        restart        = 1'b1;
+        load_case();
+    endtask
+
     task automatic finish_run();
         longint mean;
 
@@ -790,9 +920,18 @@ module duskwing_tb;
         $display("checked %0d %0d %0d %0d cancelled samples, %0d transfers, %0d aborted, %0d first-edge, %0d prompt, %0d first samples",
                  received[0], received[1], received[2], received[3], ops_checked, ops_aborted,
                  first_edges, prompt_edges, firsts_seen);
+        $display("%0d exact transfers served on their edge, %0d open reads gave the alternative value",
+                 exact_served, alternatives);
         if (workload) begin
             $display("FIGURE cycles_per_sample %0d", longest_gap);
         end
+        if (next_name != "") begin
+            $display("case %s: %0d errors", test_name, errors);
+            test_name = next_name;
+            next_name = "";
+            next_case();
+            return;
+        end
         if (errors == 0) begin
             $display("BENCH PASS");
         end else begin
