deliberate test bug, never to be applied to the project: the core port's
limit on RELEASEs and DELTAs held moves from 16 to 17, which lets a stalled
core hold one delta more than the delta buffer can take. The bench's stall
run must fail with it.

--- a/eco/pba_core_port.patch
+++ b/eco/pba_core_port.patch
@@ -43 +43 @@
-+  wire       deltas_room = delta_arriving ? (deltas_early < 5'd15) : (deltas_early < 5'd16);
++  wire       deltas_room = delta_arriving ? (deltas_early < 5'd16) : (deltas_early < 5'd17);
