ECO 1, the stalled-core bound: the change to the core port, as a patch
against rtl/pba_core_port.v of release 1.2. make applies it to a copy of rtl/
in the build folder (eco/eco.mk); rtl/ itself stays frozen. The plan's section
"ECO 1: the stalled-core bound" gives the change and its reasons.

--- a/rtl/pba_core_port.v
+++ b/rtl/pba_core_port.v
@@ -174,14 +174,36 @@
     skid_word1 <= in_entry;
   end
 
+  // OPEN REQUESTS
+  // The count rises for each request accepted at the pins, seen one cycle
+  // later through the pin registers, and falls for each response taken, seen
+  // one cycle later through rsp_taken, so it never reads below the requests
+  // accepted and not answered. Both registers load every cycle.
+  reg        rsp_taken;
+  reg  [4:0] open_count;
+  wire [4:0] open_next = open_count + {4'd0, accepted} - {4'd0, rsp_taken};
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      rsp_taken <= 1'b0;
+      open_count <= 5'd0;
+    end else begin
+      rsp_taken <= rsp_valid & rsp_ready;
+      open_count <= open_next;
+    end
+  end
+
   // The ready register cannot see whether the word shown with it is taken,
   // so it counts one transfer whenever it was high. The skid then never holds
-  // more than two words.
+  // more than two words. It also loads low before the open requests can pass
+  // 26: the next count, with the request that a high ready may still bring
+  // in this cycle, must leave room for one more.
   always @(posedge clk) begin
     if (!rst_n) begin
       ready_q <= 1'b0;
     end else begin
-      ready_q <= init_q & ((skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & !ready_q));
+      ready_q <= init_q & ((skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & !ready_q))
+                 & ((open_next + {4'd0, ready_q}) < 5'd26);
     end
   end
 
