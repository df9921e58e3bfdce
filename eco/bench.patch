ECO 1, the stalled-core bound: the bench change. make eco-source applies it
after the core port patch, to the copy of tb/ in the build folder, so tb/
stays the bench of release 1.2. The stall run drives every core to exactly 26
open requests in mixes of ALLOCs and DELTAs, with a stall that starts as a
response is offered, and sends 30 requests one at a time. The greset run
resets cores held at the bound, and the workload run reports the most open
requests on a core whose rsp_ready is high.

diff --git a/tb/pba_tb.sv b/tb/pba_tb.sv
index 34798a4..90e7a5e 100644
--- a/tb/pba_tb.sv
+++ b/tb/pba_tb.sv
@@ -129,6 +129,7 @@ module pba_tb;
   localparam int STALL_MOST = 26;
   localparam int STALL_UNORDERED = 7;      // finished-delta slots, output entries, the buffer's response register
   localparam int STALL_SETTLE = 120;
+  localparam int READY_RETURN = 20;        // cycles allowed for req_ready to come back on an idle port
   // The response of the delta whose write lets a round close leaves the port three cycles before
   // pr_req is seen low (lowwater run, figure close_lag_most), so that is the latest a response
   // owed to the round may leave, one cycle later for each response of its core still ahead of it.
@@ -157,6 +158,16 @@ module pba_tb;
   localparam int READY_RANDOM = 1;
   localparam int READY_OFF = 2;
   localparam int READY_PULSE = 3;          // high one cycle in four
+  localparam int READY_UNTIL_OFFER = 4;    // high until a response is offered, then off from that cycle
+
+  localparam int MIX_DELTAS = 0;
+  localparam int MIX_ALLOCS = 1;
+  localparam int MIX_ALLOCS_BEHIND_DELTAS = 2;
+  localparam int MIX_DELTAS_BEHIND_ALLOCS = 3;
+  localparam int MIX_BOUND_ALLOCS_BEHIND_DELTAS = 4;
+  localparam int MIX_BOUND_DELTAS_BEHIND_ALLOCS = 5;
+  localparam int MIX_STALL_ON_OFFER = 6;
+  localparam int MIXES = 7;
 
   pba_reference model = new();
   string  run_name;
@@ -217,9 +228,13 @@ module pba_tb;
   bit     grant_seen [PAGES];
   int     grant_seen_count = 0;
   string  stall_mix = "";
+  bit     stall_case = 0;                  // cycles at exactly the bound count as the mix's case
   int     stall_limit [CORES];             // DELTAs accepted before req_ready fell, one core stalled
   int     stall_most [string][CORES];      // largest number open on a stalled core, by mix
   longint stall_over [string][CORES];      // first cycle above the bound, by mix
+  int     stall_held [string][CORES];      // cycles at exactly the bound, by mix
+  int     open_most_ready = 0;             // largest number open on a core while its rsp_ready is high
+  logic [7:0] ready_watch = '0;            // stalled cores whose req_ready must stay low through a reset
   longint ack_edge [CORES];
   realtime evt_taken_at = -100.0;
   int     chain_page [CORES][CHAIN_PAGES]; // pages of the directed chains, each at one reference
@@ -551,9 +566,15 @@ module pba_tb;
           for (int d = 0; d < CORES; d++) begin
             stall_most[mix][d] = 0;
             stall_over[mix][d] = -1;
+            stall_held[mix][d] = 0;
           end
         if (open_count > stall_most[mix][c])
           stall_most[mix][c] = open_count;
+        if (open_count == STALL_MOST) begin
+          stall_held[mix][c]++;
+          if (stall_case)
+            hit(stall_mix);
+        end
         if (open_count > STALL_MOST && stall_over[mix][c] < 0) begin
           stall_over[mix][c] = edge_index;
           $display("MISS at %0.3f ns: core %0d has %0d requests accepted and not answered with its response channel stalled (%s)",
@@ -562,6 +583,29 @@ module pba_tb;
       end
   endfunction
 
+  function automatic void note_open_ready();
+    for (int c = 0; c < CORES; c++)
+      if (rsp_ready[c] === 1'b1 && model.outstanding[c].size() > open_most_ready)
+        open_most_ready = model.outstanding[c].size();
+  endfunction
+
+  // Every core of a mix that can fill the ALLOC queue behind a full delta buffer must stop at
+  // exactly the bound. A lower figure means req_ready fell early.
+  function automatic void check_stall_reached(string mix);
+    string cores;
+    string most;
+    cores = "";
+    most = "";
+    for (int c = 0; c < CORES; c++) begin
+      most = {most, $sformatf(" %0d", stall_most.exists(mix) ? stall_most[mix][c] : 0)};
+      if (!stall_most.exists(mix) || stall_held[mix][c] == 0)
+        cores = {cores, $sformatf(" %0d", c)};
+    end
+    if (cores != "")
+      defer({"reached_", mix}, $sformatf("stalled core bound, %s: cores%s never held exactly %0d requests accepted and not answered (most open on cores 0 to 7:%s)",
+                                        mix, cores, STALL_MOST, most));
+  endfunction
+
   function automatic void report_stall_bound();
     string cores;
     foreach (stall_most[mix]) begin
@@ -592,6 +636,9 @@ module pba_tb;
       if (greset_cycles == 0)
         begin_gclk_reset(edge_index);
       greset_cycles++;
+      for (int c = 0; c < CORES; c++)
+        if (ready_watch[c] && req_ready[c] !== 1'b0)
+          fail($sformatf("core %0d: req_ready %b in cycle %0d of the gclk reset, stalled at the bound before it", c, req_ready[c], greset_cycles));
       if (greset_cycles >= RESET_ACTS) begin
         reset_acted = 1;
         expect_quiet("during gclk reset", 1);
@@ -631,6 +678,7 @@ module pba_tb;
         take_response(c, edge_index);
     drive_requests(edge_index);
     check_stall_bound(edge_index);
+    note_open_ready();
     step_commands(edge_index);
     step_rounds(edge_index);
     if (window_open)
@@ -664,7 +712,9 @@ module pba_tb;
   // The cores are reset with the allocator, so the bench drops its own requests too.
   function automatic void begin_gclk_reset(longint edge_index);
     for (int c = 0; c < CORES; c++)
-      if (model.outstanding[c].size() > 0)
+      if (rsp_mode[c] == READY_OFF && model.outstanding[c].size() == STALL_MOST)
+        hit("reset_at_bound");
+      else if (model.outstanding[c].size() > 0)
         hit("reset_mid_traffic");
     if (evt_seen_valid && !evt_seen_fire && erst_n)
       hit("gclk_reset_with_event_offered");
@@ -755,6 +805,12 @@ module pba_tb;
       else case (rsp_mode[c])
         READY_OFF: rsp_ready[c] = 1'b0;
         READY_RANDOM: rsp_ready[c] = ($urandom_range(0, 3) != 0);
+        READY_UNTIL_OFFER:
+          if (rsp_valid[c] === 1'b1) begin
+            rsp_ready[c] = 1'b0;
+            rsp_mode[c] = READY_OFF;
+          end else
+            rsp_ready[c] = 1'b1;
         default: rsp_ready[c] = 1'b1;
       endcase
   endfunction
@@ -1608,6 +1664,7 @@ module pba_tb;
     merges = hundredths(window_merges, window_cycles);
     figure("grants_per_cycle", grants);
     figure("merges_per_cycle", merges);
+    figure_count("open_requests_most_ready", open_most_ready);
     figure_count("window_cycles", window_cycles);
     for (int b = 0; b < REF_BANKS; b++)
       figure_count($sformatf("merges_bank%0d", b), window_ref_merges[b]);
@@ -4112,6 +4169,9 @@ module pba_tb;
     aim("first_cycle_accepts");
     aim("reset_in_round");
     aim("second_ack");
+    aim("reset_at_bound");
+    aim("first_request_after_bound_reset");
+    aim("after_reset_to_bound");
     offered = !cut("gclk_reset_with_event_offered");
     first_cycle = !cut("first_cycle_accepts");
     evt_mode = offered ? READY_OFF : READY_ON;
@@ -4199,6 +4259,69 @@ module pba_tb;
       fail("round closed without the acknowledgement of core 7");
     ack(CORES - 1);
     wait_round(0, 40);
+
+    bound_reset();
+  endtask
+
+  // A gclk reset while every core is stalled at the bound, with a request on offer from the first
+  // cycle after the reset. The port's count must start from zero again, so after init each core
+  // is answered and can again reach exactly the bound.
+  task automatic bound_reset();
+    int kept [CORES];
+    bit stalled;
+    bit offered;
+    stalled = !cut("reset_at_bound");
+    offered = !cut("first_request_after_bound_reset");
+    for (int c = 0; c < CORES; c++)
+      if (model.quota[c] != QUOTA_MAX)
+        configure(REG_QUOTA, c, QUOTA_MAX);
+    hold_pages(8);
+    if (stalled) begin
+      send_stall_mix(MIX_BOUND_ALLOCS_BEHIND_DELTAS, kept);
+      settle_mix("before_reset", 0);
+      for (int c = 0; c < CORES; c++)
+        if (model.outstanding[c].size() != STALL_MOST || req_ready[c] !== 1'b0)
+          defer($sformatf("before_reset_%0d", c),
+                $sformatf("core %0d: %0d requests accepted and not answered and req_ready %b before the gclk reset, expected %0d and 0",
+                          c, model.outstanding[c].size(), req_ready[c], STALL_MOST));
+        else
+          ready_watch[c] = 1'b1;
+    end
+
+    set_greset(0);
+    tick(8);
+    for (int c = 0; c < CORES; c++) begin
+      rsp_mode[c] = READY_ON;
+      if (offered)
+        alloc(c, 1);
+    end
+    set_greset(1);
+    wait_init();
+    ready_watch = '0;
+    if (!offered)
+      for (int c = 0; c < CORES; c++)
+        alloc(c, 1);
+    wait_all();
+    for (int c = 0; c < CORES; c++)
+      if (offered && first_accept[c] != ready_edge[c])
+        fail($sformatf("core %0d: request offered from the first cycle after the reset accepted in cycle %0d, its port became ready in cycle %0d",
+                       c, first_accept[c], ready_edge[c]));
+      else if (last_response(c).status != ST_OK)
+        fail($sformatf("core %0d: ALLOC 1 after a reset at the bound answered status %0d", c, last_response(c).status));
+      else if (offered)
+        hit("first_request_after_bound_reset");
+
+    // the same stall again after the reset
+    if (!cut("after_reset_to_bound")) begin
+      hold_pages(8);
+      send_stall_mix(MIX_BOUND_ALLOCS_BEHIND_DELTAS, kept);
+      settle_mix("after_reset_to_bound", 1);
+      check_stall_reached("after_reset_to_bound");
+      for (int c = 0; c < CORES; c++)
+        rsp_mode[c] = READY_ON;
+      wait_all(2000);
+      return_mix_pages(kept);
+    end
   endtask
 
   // RUN: ECLK RESET ALONE AND EVENT OVERFLOW
@@ -4320,6 +4443,10 @@ module pba_tb;
     aim("one_out_one_in_releases");
     aim("one_out_one_in_allocs");
     aim("alloc_one_behind_stalled_allocs");
+    aim("allocs_behind_deltas_to_bound");
+    aim("deltas_behind_allocs_to_bound");
+    aim("stall_on_offer_to_bound");
+    aim("single_pairs_past_bound");
     start_run();
     tick(40);
     if (!cut("grant_before_free_answered"))
@@ -4424,8 +4551,12 @@ module pba_tb;
       alloc_one_behind(form);
 
     // stalled cores under every mix of requests
-    for (int mix = 0; mix < 4; mix++)
+    for (int mix = 0; mix < MIXES; mix++)
       stall_mix_run(mix);
+
+    // one request at a time, well past the bound
+    if (!cut("single_pairs_past_bound"))
+      single_pairs(30);
   endtask
 
   function automatic void own_pages(int c, output int list [$]);
@@ -4572,46 +4703,135 @@ module pba_tb;
 
   // Every core stalls at once and sends 30 requests of one mix. Where a mix has ALLOCs and deltas,
   // each core splits them at its own point, so one pass covers eight splits. The largest number
-  // accepted and not answered is counted for the mix while the channels are stalled.
-  task automatic stall_mix_run(input int mix);
-    string names [4];
+  // accepted and not answered is counted for the mix while the channels are stalled. The bound
+  // mixes put enough deltas ahead of the ALLOCs, or few enough ALLOCs ahead of the deltas, that
+  // every core can reach the bound. In the last one each channel stalls in the cycle that its
+  // first response is offered.
+  function automatic string mix_name(int mix);
+    string names [MIXES];
+    names = '{"deltas", "allocs", "allocs_behind_deltas", "deltas_behind_allocs",
+              "allocs_behind_deltas_to_bound", "deltas_behind_allocs_to_bound", "stall_on_offer_to_bound"};
+    return names[mix];
+  endfunction
+
+  function automatic bit mix_at_bound(int mix);
+    return mix >= MIX_BOUND_ALLOCS_BEHIND_DELTAS;
+  endfunction
+
+  task automatic send_stall_mix(input int mix, output int kept [CORES]);
     int list [$];
-    int page;
-    int kept [CORES];
-    names = '{"deltas", "allocs", "allocs_behind_deltas", "deltas_behind_allocs"};
-    if (cut({"most_", names[mix]}))
-      return;
     for (int c = 0; c < CORES; c++) begin
       own_pages(c, list);
       kept[c] = list.size();
-      rsp_mode[c] = READY_OFF;
+      rsp_mode[c] = mix == MIX_STALL_ON_OFFER ? READY_UNTIL_OFFER : READY_OFF;
       for (int k = 0; k < 30; k++) begin
         case (mix)
-          0: delta(c, list[k % list.size()], 0);
-          1: alloc(c, 1);
-          2: if (k < 12 + 2 * c)
-               delta(c, list[k % list.size()], 0);
-             else
-               alloc(c, 1);
-          default: if (k < 1 + c)
-                     alloc(c, 1);
-                   else
-                     delta(c, list[k % list.size()], 0);
+          MIX_DELTAS: delta(c, list[k % list.size()], 0);
+          MIX_ALLOCS: alloc(c, 1);
+          MIX_ALLOCS_BEHIND_DELTAS:
+            if (k < 12 + 2 * c)
+              delta(c, list[k % list.size()], 0);
+            else
+              alloc(c, 1);
+          MIX_DELTAS_BEHIND_ALLOCS:
+            if (k < 1 + c)
+              alloc(c, 1);
+            else
+              delta(c, list[k % list.size()], 0);
+          MIX_BOUND_DELTAS_BEHIND_ALLOCS:
+            if (k < 3 + c % 4)
+              alloc(c, 1);
+            else
+              delta(c, list[k % list.size()], 0);
+          default:
+            if (k < 20 + c % 5)
+              delta(c, list[k % list.size()], 0);
+            else
+              alloc(c, 1);
         endcase
       end
     end
-    stall_mix = names[mix];
+  endtask
+
+  // Releases the pages that the ALLOCs of a mix were granted.
+  task automatic return_mix_pages(input int kept [CORES]);
+    int list [$];
+    for (int c = 0; c < CORES; c++) begin
+      own_pages(c, list);
+      for (int k = list.size(); k > kept[c]; k--)
+        release_page(c, take_page(c, -1));
+    end
+    wait_all();
+  endtask
+
+  function automatic void print_stall_most(string mix);
+    string most;
+    most = "";
+    for (int c = 0; c < CORES; c++)
+      most = {most, $sformatf(" %0d", stall_most.exists(mix) ? stall_most[mix][c] : 0)};
+    $display("stall mix %s, most open on cores 0 to 7:%s", mix, most);
+  endfunction
+
+  task automatic settle_mix(input string name, input bit counted);
+    stall_mix = name;
+    stall_case = counted;
     settle_stall(400);
     stall_mix = "";
+    stall_case = 0;
+    print_stall_most(name);
+  endtask
+
+  task automatic stall_mix_run(input int mix);
+    int kept [CORES];
+    string name;
+    name = mix_name(mix);
+    if (cut(mix_at_bound(mix) ? name : {"most_", name}))
+      return;
+    send_stall_mix(mix, kept);
+    settle_mix(name, mix_at_bound(mix));
+    if (mix_at_bound(mix))
+      check_stall_reached(name);
     for (int c = 0; c < CORES; c++)
       rsp_mode[c] = READY_ON;
     wait_all(2000);
+    return_mix_pages(kept);
+  endtask
+
+  // Every core sends ALLOC 1 and RELEASE in turn, one request at a time, each answered before the
+  // next is sent. Every response is then taken in a cycle without a request, and the number sent
+  // passes the bound, so a response that failed to lower the port's count would stop the core.
+  task automatic single_pairs(input int count);
+    int first [CORES];
+    int late [CORES];
+    int waited;
     for (int c = 0; c < CORES; c++) begin
-      own_pages(c, list);
-      for (int k = list.size(); k > kept[c]; k--)
-        release_page(c, take_page(c, -1));
+      first[c] = answered[c];
+      late[c] = 0;
     end
-    wait_all();
+    for (int k = 0; k < count; k++) begin
+      for (int c = 0; c < CORES; c++)
+        if (k % 2 == 0)
+          alloc(c, 1);
+        else
+          release_page(c, take_page(c, -1));
+      wait_all();
+      waited = 0;
+      while (req_ready !== 8'hFF && waited < READY_RETURN) begin
+        tick();
+        waited++;
+      end
+      for (int c = 0; c < CORES; c++)
+        if (req_ready[c] !== 1'b1 && late[c] == 0) begin
+          late[c] = k + 1;
+          fail($sformatf("core %0d: req_ready still %b %0d cycles after the answer to request %0d of %0d sent one at a time",
+                         c, req_ready[c], READY_RETURN, k + 1, count));
+        end
+    end
+    for (int c = 0; c < CORES; c++)
+      if (answered[c] - first[c] != count)
+        fail($sformatf("core %0d: %0d of %0d requests sent one at a time answered", c, answered[c] - first[c], count));
+      else if (late[c] == 0)
+        hit("single_pairs_past_bound");
   endtask
 
   // RUN SELECTION
