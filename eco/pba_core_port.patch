ECO 1, the stalled-core bound: the change to the core port, as a patch
against rtl/pba_core_port.v of release 1.2. make applies it to a copy of rtl/
in the build folder (eco/eco.mk); rtl/ itself stays frozen. The plan's section
"ECO 1: the stalled-core bound" gives the change and its reasons.

--- a/rtl/pba_core_port.v
+++ b/rtl/pba_core_port.v
@@ -174,6 +174,39 @@
     skid_word1 <= in_entry;
   end
 
+  // REQUESTS HELD
+  // Every accepted request must reach a place of its own without the core
+  // taking a response, or a stalled response channel would hold up a
+  // low-water round: a delta one of the delta buffer's 16 entries, which it
+  // keeps until its response moves to the finished-delta slots, and an ALLOC
+  // one of the ALLOC queue's four places, since an ALLOC at the skid's head
+  // stops the deltas behind it. deltas_held counts the deltas accepted at the
+  // pins, seen one cycle later through the pin registers, whose entries are
+  // still in use. The ALLOCs held are those in the queue, the skid and the pin
+  // registers; a pop lowers them one cycle late, through the queue's count.
+  reg  [4:0] deltas_held;
+  wire       delta_arriving = accepted & in_is_delta;
+  wire       delta_left = delta_done_valid & delta_done_ready;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      deltas_held <= 5'd0;
+    end else begin
+      deltas_held <= deltas_held + {4'd0, delta_arriving} - {4'd0, delta_left};
+    end
+  end
+
+  // Limits
+  // Each limit keeps room for the request that a high ready may still bring
+  // in this cycle and for one more. The sums come from registers alone, and
+  // the request in the pin registers only picks the compare.
+  wire       skid_head_alloc = !skid_empty & !skid_head[34];
+  wire       skid_tail_alloc = tail_in_skid & !skid_tail[13];
+  wire [2:0] allocs_early = alloc_count + {2'd0, skid_head_alloc} + {2'd0, skid_tail_alloc} + {2'd0, ready_q};
+  wire       allocs_room = (accepted & !in_is_delta) ? (allocs_early < 3'd3) : (allocs_early < 3'd4);
+  wire [4:0] deltas_early = deltas_held + {4'd0, ready_q} - {4'd0, delta_left};
+  wire       deltas_room = delta_arriving ? (deltas_early < 5'd15) : (deltas_early < 5'd16);
+
   // The ready register cannot see whether the word shown with it is taken,
   // so it counts one transfer whenever it was high. The skid then never holds
   // more than two words.
@@ -181,7 +214,8 @@
     if (!rst_n) begin
       ready_q <= 1'b0;
     end else begin
-      ready_q <= init_q & ((skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & !ready_q));
+      ready_q <= init_q & ((skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & !ready_q))
+                 & allocs_room & deltas_room;
     end
   end
 
