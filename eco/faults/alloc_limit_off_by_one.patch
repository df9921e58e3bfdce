deliberate test bug, never to be applied to the project: the core port's
limit on ALLOCs held moves from 4 to 5, which lets a stalled core that sends
ALLOCs alone reach 7 open requests where the interface note gives 6. The
bench's stall run must fail with it.

--- a/eco/pba_core_port.patch
+++ b/eco/pba_core_port.patch
@@ -41 +41 @@
-+  wire       allocs_room = (accepted & !in_is_delta) ? (allocs_early < 3'd3) : (allocs_early < 3'd4);
++  wire       allocs_room = (accepted & !in_is_delta) ? (allocs_early < 3'd4) : (allocs_early < 3'd5);
