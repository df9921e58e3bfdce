deliberate test bug, never to be applied to the project: the core port's bound
compare of ECO 1 moves from 26 to 27, which lets a stalled core reach 27
requests accepted and not answered. The bench's stall run must fail with it.

--- a/eco/pba_core_port.patch
+++ b/eco/pba_core_port.patch
@@ -43 +43 @@
-+                 & ((open_next + {4'd0, ready_q}) < 5'd26);
++                 & ((open_next + {4'd0, ready_q}) < 5'd27);
