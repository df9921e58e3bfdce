ECO 1, the stalled-core bound: the bench change. make eco-source applies it
after the core port patch, to the copy of tb/ in the build folder, so tb/
stays the bench of release 1.2. The stall run holds every core at exactly 22
open requests with DELTAs alone and at exactly 6 with ALLOCs alone, and keeps
every mix of ALLOCs and DELTAs, including one with a stall that starts as a
response is offered, within 26. It sends 30 requests one at a time, and it
opens low-water rounds while one core with a full delta path or a full ALLOC
queue keeps its response channel stalled, on each core in turn. Each such
round must close within a set number of cycles of the last acknowledgement
and deliver PR_DONE, and another core's refills must resume, while the core
stays stalled. The greset run resets cores held stalled at their most and
checks the DELTA and ALLOC figures again after init, and the workload run
reports the most open requests on a core whose rsp_ready is high.

--- a/tb/pba_tb.sv
+++ b/tb/pba_tb.sv
@@ -125,10 +125,20 @@
   localparam int REFILL_INTERVAL = 9;
   localparam int REFILL_STEPS = 6;         // from the grant that sends a refill to the first grant of its pages
   localparam int EMPTY_LATENCY = 16;
-  localparam int STALL_LEAST = 22;         // 16 delta entries, 4 finished-delta slots, 2 output entries
+  localparam int STALL_DELTAS = 22;        // open on a stalled core, RELEASEs and DELTAs alone
+  localparam int STALL_ALLOCS = 6;         // open on a stalled core, ALLOCs alone
   localparam int STALL_MOST = 26;
   localparam int STALL_UNORDERED = 7;      // finished-delta slots, output entries, the buffer's response register
   localparam int STALL_SETTLE = 120;
+  localparam int READY_RETURN = 20;        // cycles allowed for req_ready to come back on an idle port
+  // After the last acknowledgement a round waits only for the deltas accepted before it. A stalled
+  // core holds at most 16 of them in delta-buffer entries, and deltas aimed at one reference bank
+  // are applied at one every two cycles, so with no other core sending they are all applied within
+  // 32 cycles. The note gives no time for the close itself. A round with every delta already
+  // applied closes 17 cycles after the last acknowledgement (stall run, figure
+  // close_lag_behind_stall_most), and 24 cycles are allowed for it.
+  localparam int ROUND_CLOSE_LIMIT = 2 * 16 + 24;
+  localparam int ROUND_CLOSE_WAIT = 400;   // cycles watched for pr_req to fall behind a stalled core
   // The response of the delta whose write lets a round close leaves the port three cycles before
   // pr_req is seen low (lowwater run, figure close_lag_most), so that is the latest a response
   // owed to the round may leave, one cycle later for each response of its core still ahead of it.
@@ -157,6 +167,16 @@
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
@@ -217,9 +237,17 @@
   bit     grant_seen [PAGES];
   int     grant_seen_count = 0;
   string  stall_mix = "";
+  string  stall_case = "";                 // case counted while a core of the mix holds its figure
+  int     stall_bound = STALL_MOST;        // most open that the mix allows
+  int     stall_figure = -1;               // open count that every core must hold, -1 for a mix
   int     stall_limit [CORES];             // DELTAs accepted before req_ready fell, one core stalled
   int     stall_most [string][CORES];      // largest number open on a stalled core, by mix
   longint stall_over [string][CORES];      // first cycle above the bound, by mix
+  int     stall_held [string][CORES];      // cycles at exactly the mix's figure, by mix
+  int     stall_bound_of [string];
+  int     stall_close_lag = -1;            // latest fall of pr_req after the last acknowledgement, behind a stall
+  int     open_most_ready = 0;             // largest number open on a core while its rsp_ready is high
+  logic [7:0] ready_watch = '0;            // stalled cores whose req_ready must stay low through a reset
   longint ack_edge [CORES];
   realtime evt_taken_at = -100.0;
   int     chain_page [CORES][CHAIN_PAGES]; // pages of the directed chains, each at one reference
@@ -537,7 +565,9 @@
             hit("grant_before_free_answered");
   endfunction
 
-  // A stalled core must never hold more than the bound of requests accepted and not answered.
+  // A stalled core must never hold more requests accepted and not answered than its mix allows.
+  // A mix without a figure counts its case in the cycles that a core holds more than deltas alone
+  // can.
   function automatic void check_stall_bound(longint edge_index);
     int open_count;
     string mix;
@@ -547,14 +577,21 @@
         mix = stall_mix == "" ? "mixed" : stall_mix;
         if (stall_mix != "")
           reach({"most_", stall_mix}, open_count);
-        if (!stall_most.exists(mix))
+        if (!stall_most.exists(mix)) begin
           for (int d = 0; d < CORES; d++) begin
             stall_most[mix][d] = 0;
             stall_over[mix][d] = -1;
+            stall_held[mix][d] = 0;
           end
+          stall_bound_of[mix] = stall_mix == "" ? STALL_MOST : stall_bound;
+        end
         if (open_count > stall_most[mix][c])
           stall_most[mix][c] = open_count;
-        if (open_count > STALL_MOST && stall_over[mix][c] < 0) begin
+        if (stall_mix != "" && open_count == stall_figure)
+          stall_held[mix][c]++;
+        if (stall_mix != "" && stall_case != "" && (stall_figure < 0 ? open_count > STALL_DELTAS : open_count == stall_figure))
+          hit(stall_case);
+        if (open_count > stall_bound_of[mix] && stall_over[mix][c] < 0) begin
           stall_over[mix][c] = edge_index;
           $display("MISS at %0.3f ns: core %0d has %0d requests accepted and not answered with its response channel stalled (%s)",
                    $realtime, c, open_count, mix);
@@ -562,6 +599,29 @@
       end
   endfunction
 
+  function automatic void note_open_ready();
+    for (int c = 0; c < CORES; c++)
+      if (rsp_ready[c] === 1'b1 && model.outstanding[c].size() > open_most_ready)
+        open_most_ready = model.outstanding[c].size();
+  endfunction
+
+  // Every core of a mix of one kind must stop at exactly its figure. A lower figure means req_ready
+  // fell early.
+  function automatic void check_stall_reached(string mix, int figure);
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
+      defer({"reached_", mix}, $sformatf("stalled core figure, %s: cores%s never held exactly %0d requests accepted and not answered (most open on cores 0 to 7:%s)",
+                                        mix, cores, figure, most));
+  endfunction
+
   function automatic void report_stall_bound();
     string cores;
     foreach (stall_most[mix]) begin
@@ -571,7 +631,7 @@
           cores = {cores, $sformatf(" core %0d from cycle %0d, at most %0d;", c, stall_over[mix][c], stall_most[mix][c])};
       if (cores != "")
         model.fail($sformatf("stalled core bound, %s: requests accepted and not answered with the response channel stalled exceed the %0d of the interface note:%s",
-                             mix, STALL_MOST, cores));
+                             mix, stall_bound_of[mix], cores));
     end
   endfunction
 
@@ -592,6 +652,9 @@
       if (greset_cycles == 0)
         begin_gclk_reset(edge_index);
       greset_cycles++;
+      for (int c = 0; c < CORES; c++)
+        if (ready_watch[c] && req_ready[c] !== 1'b0)
+          fail($sformatf("core %0d: req_ready %b in cycle %0d of the gclk reset, held stalled at its most before it", c, req_ready[c], greset_cycles));
       if (greset_cycles >= RESET_ACTS) begin
         reset_acted = 1;
         expect_quiet("during gclk reset", 1);
@@ -631,6 +694,7 @@
         take_response(c, edge_index);
     drive_requests(edge_index);
     check_stall_bound(edge_index);
+    note_open_ready();
     step_commands(edge_index);
     step_rounds(edge_index);
     if (window_open)
@@ -664,7 +728,9 @@
   // The cores are reset with the allocator, so the bench drops its own requests too.
   function automatic void begin_gclk_reset(longint edge_index);
     for (int c = 0; c < CORES; c++)
-      if (model.outstanding[c].size() > 0)
+      if (ready_watch[c])
+        hit("reset_at_bound");
+      else if (model.outstanding[c].size() > 0)
         hit("reset_mid_traffic");
     if (evt_seen_valid && !evt_seen_fire && erst_n)
       hit("gclk_reset_with_event_offered");
@@ -755,6 +821,12 @@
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
@@ -1608,6 +1680,7 @@
     merges = hundredths(window_merges, window_cycles);
     figure("grants_per_cycle", grants);
     figure("merges_per_cycle", merges);
+    figure_count("open_requests_most_ready", open_most_ready);
     figure_count("window_cycles", window_cycles);
     for (int b = 0; b < REF_BANKS; b++)
       figure_count($sformatf("merges_bank%0d", b), window_ref_merges[b]);
@@ -2717,7 +2790,7 @@
     end
     tick(500);
     for (int c = 0; c < CORES && pipelined; c++)
-      if (req_ready[c] !== 1'b0 || accepted[c] - first_accepted[c] < STALL_LEAST || accepted[c] - first_accepted[c] > STALL_MOST)
+      if (req_ready[c] !== 1'b0 || accepted[c] - first_accepted[c] < STALL_DELTAS || accepted[c] - first_accepted[c] > STALL_MOST)
         fail($sformatf("core %0d: req_ready %b with %0d requests accepted since its response channel stalled",
                        c, req_ready[c], accepted[c] - first_accepted[c]));
     for (int c = 0; c < CORES; c++)
@@ -4112,6 +4185,9 @@
     aim("first_cycle_accepts");
     aim("reset_in_round");
     aim("second_ack");
+    aim("reset_at_bound");
+    aim("first_request_after_bound_reset");
+    aim("after_reset_to_bound");
     offered = !cut("gclk_reset_with_event_offered");
     first_cycle = !cut("first_cycle_accepts");
     evt_mode = offered ? READY_OFF : READY_ON;
@@ -4199,6 +4275,71 @@
       fail("round closed without the acknowledgement of core 7");
     ack(CORES - 1);
     wait_round(0, 40);
+
+    bound_reset();
+  endtask
+
+  // A gclk reset while every core is stalled at its most with ALLOCs behind a full delta path, with
+  // a request on offer from the first cycle after the reset. The port's counts must start from zero
+  // again, so after init each core is answered and again holds exactly the figures of DELTAs alone
+  // and of ALLOCs alone.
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
+      settle_mix("before_reset", "", STALL_MOST, -1);
+      for (int c = 0; c < CORES; c++)
+        if (model.outstanding[c].size() > STALL_MOST || req_ready[c] !== 1'b0 || req_valid[c] !== 1'b1)
+          defer($sformatf("before_reset_%0d", c),
+                $sformatf("core %0d: %0d requests accepted and not answered, req_ready %b and req_valid %b before the gclk reset, expected at most %0d, 0 and 1",
+                          c, model.outstanding[c].size(), req_ready[c], req_valid[c], STALL_MOST));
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
+        fail($sformatf("core %0d: ALLOC 1 after a reset of a stalled core answered status %0d", c, last_response(c).status));
+      else if (offered)
+        hit("first_request_after_bound_reset");
+
+    // DELTAs alone, then ALLOCs alone, after the reset
+    for (int form = 0; form < 2 && !cut("after_reset_to_bound"); form++) begin
+      hold_pages(8);
+      send_stall_mix(form == 0 ? MIX_DELTAS : MIX_ALLOCS, kept);
+      settle_mix(form == 0 ? "after_reset_deltas" : "after_reset_allocs", "after_reset_to_bound",
+                 form == 0 ? STALL_DELTAS : STALL_ALLOCS, form == 0 ? STALL_DELTAS : STALL_ALLOCS);
+      check_stall_reached(form == 0 ? "after_reset_deltas" : "after_reset_allocs", form == 0 ? STALL_DELTAS : STALL_ALLOCS);
+      for (int c = 0; c < CORES; c++)
+        rsp_mode[c] = READY_ON;
+      wait_all(2000);
+      return_mix_pages(kept);
+    end
   endtask
 
   // RUN: ECLK RESET ALONE AND EVENT OVERFLOW
@@ -4320,6 +4461,15 @@
     aim("one_out_one_in_releases");
     aim("one_out_one_in_allocs");
     aim("alloc_one_behind_stalled_allocs");
+    aim("allocs_behind_deltas_to_bound");
+    aim("deltas_behind_allocs_to_bound");
+    aim("stall_on_offer_to_bound");
+    aim("single_pairs_past_bound");
+    aim("round_close_23_deltas");
+    aim("round_close_21_deltas_behind_allocs");
+    aim("round_close_26_deltas_offered");
+    aim("round_close_behind_alloc_queue");
+    aim("round_close_every_core");
     start_run();
     tick(40);
     if (!cut("grant_before_free_answered"))
@@ -4346,8 +4496,8 @@
     taken = accepted[0] - stall_start;
     figure_count("stalled_core_accepted", taken);
     figure_count("pages_granted_before_release_answered", model.early_grants);
-    if (taken < STALL_LEAST || taken > STALL_MOST)
-      fail($sformatf("stalled core accepted %0d requests, expected %0d to %0d", taken, STALL_LEAST, STALL_MOST));
+    if (taken != STALL_DELTAS)
+      fail($sformatf("stalled core accepted %0d RELEASEs, expected %0d", taken, STALL_DELTAS));
     if (req_ready[0] !== 1'b0)
       fail("stalled core still ready after its delta buffer filled");
     others = rate(window_merges - window_core_merges[0], window_cycles);
@@ -4393,7 +4543,7 @@
     end
     tick(STALL_SETTLE);
     for (int c = 0; c < CORES; c++)
-      for (int k = 0; k < STALL_LEAST - 14; k++)
+      for (int k = 0; k < STALL_DELTAS - 14; k++)
         release_page(c, take_page(c, -1));
     tick(STALL_SETTLE);
     for (int c = 0; c < CORES; c++)
@@ -4424,8 +4574,172 @@
       alloc_one_behind(form);
 
     // stalled cores under every mix of requests
-    for (int mix = 0; mix < 4; mix++)
+    for (int mix = 0; mix < MIXES; mix++)
       stall_mix_run(mix);
+
+    // one request at a time, well past the bound
+    if (!cut("single_pairs_past_bound"))
+      single_pairs(30);
+
+    // a round closes while a core with a full delta path stays stalled
+    hold_pages(32);
+    if (!cut("round_close_23_deltas"))
+      close_behind_stall(5, 0, 23, 0, 6, 0, "round_close_23_deltas");
+    if (!cut("round_close_21_deltas_behind_allocs"))
+      close_behind_stall(5, 2, 21, 0, 6, 0, "round_close_21_deltas_behind_allocs");
+    if (!cut("round_close_26_deltas_offered"))
+      close_behind_stall(5, 0, 26, 0, 6, 0, "round_close_26_deltas_offered");
+    if (!cut("round_close_behind_alloc_queue"))
+      close_behind_stall(5, STALL_ALLOCS, 0, 12, 6, 0, "round_close_behind_alloc_queue");
+    for (int c = 0; c < CORES && !cut("round_close_every_core"); c++)
+      close_behind_stall(c, 0, 23, 0, (c + 3) % CORES, 1, "round_close_every_core");
+    figure_count("close_lag_behind_stall_most", stall_close_lag);
+  endtask
+
+  // ROUND CLOSE BEHIND A STALLED CORE
+  // Core c stops taking responses and sends, back to back, allocs ALLOCs of one page, deltas
+  // DELTA +1 to pages of its own and then mixed requests that alternate ALLOC and DELTA +1. A
+  // round opens and every core acknowledges once, c last, or c first when first is set. While c
+  // stays stalled, pr_req must fall within ROUND_CLOSE_LIMIT cycles of the last acknowledgement,
+  // PR_DONE must be delivered, and core other must be granted more single pages than its cache
+  // holds.
+  task automatic close_behind_stall(input int c, input int allocs, input int deltas, input int mixed,
+                                    input int other, input bit first, input string name);
+    int pages [$];
+    int page;
+    int kept_core;
+    int kept_other;
+    int first_answered;
+    int first_delivered;
+    int first_response;
+    int falls;
+    int open_count;
+    int granted;
+    int refused;
+    int lag;
+    longint last_ack;
+    bit closed;
+    bit done_seen;
+    bit acks_in_round;
+    string where;
+    string key;
+    string outcome;
+
+    // pages at one reference
+    kept_core = held_pages(c);
+    kept_other = held_pages(other);
+    for (int k = 0; k < deltas + mixed / 2; k++) begin
+      page = take_page(c, -1);
+      if (page < 0 || model.count[page] != 1)
+        fail($sformatf("bench: core %0d has no page at one reference for %s", c, name));
+      pages.push_back(page);
+    end
+    tick(40);
+    if (model.events_waiting() > 0)
+      wait_events();
+
+    // stall and requests
+    first_answered = answered[c];
+    first_delivered = model.delivered.size();
+    stall_mix = name;
+    stall_bound = allocs == 0 && mixed == 0 ? STALL_DELTAS : STALL_MOST;
+    rsp_mode[c] = READY_OFF;
+    for (int k = 0; k < allocs; k++)
+      alloc(c, 1);
+    for (int k = 0; k < deltas; k++)
+      delta(c, pages[k], 1);
+    for (int k = 0; k < mixed; k++)
+      if (k % 2 == 0)
+        alloc(c, 1);
+      else
+        delta(c, pages[deltas + k / 2], 1);
+    tick(34);
+    open_count = model.outstanding[c].size();
+
+    // round, acknowledged by every core
+    configure(REG_THRESHOLD, 0, 16383);
+    wait_round(1, 40);
+    configure(REG_THRESHOLD, 0, 512);
+    falls = fall_edges.size();
+    for (int k = 0; k < CORES; k++)
+      ack((c + k + (first ? 0 : 1)) % CORES);
+    acks_in_round = acked == 8'hFF && fall_edges.size() == falls;
+    last_ack = -1;
+    for (int o = 0; o < CORES; o++)
+      if (ack_edge[o] > last_ack)
+        last_ack = ack_edge[o];
+    where = $sformatf("%s, core %0d stalled with %0d open and %0d still to send",
+                      name, c, open_count, pending[c].size() + req_valid[c]);
+    key = $sformatf("%s_%0d", name, c);
+
+    // pr_req falls
+    for (int i = 0; i < ROUND_CLOSE_WAIT && fall_edges.size() == falls; i++)
+      tick();
+    closed = fall_edges.size() > falls;
+    lag = closed ? fall_edges[falls] - last_ack : -1;
+    if (!closed)
+      defer({key, "_close"}, $sformatf("%s: pr_req still high %0d cycles after the last acknowledgement in cycle %0d",
+                                        where, cycle - last_ack, last_ack));
+    else if (lag > ROUND_CLOSE_LIMIT)
+      defer({key, "_close"}, $sformatf("%s: pr_req fell %0d cycles after the last acknowledgement in cycle %0d, the limit is %0d",
+                                        where, lag, last_ack, ROUND_CLOSE_LIMIT));
+    if (lag > stall_close_lag)
+      stall_close_lag = lag;
+
+    // PR_DONE delivered
+    done_seen = 0;
+    for (int i = 0; i < 100 && closed && !done_seen; i++) begin
+      tick();
+      for (int k = first_delivered; k < model.delivered.size(); k++)
+        if (model.delivered[k].data[15])
+          done_seen = 1;
+    end
+    if (!done_seen)
+      defer({key, "_done"}, $sformatf("%s: no PR_DONE delivered %0d cycles after the last acknowledgement", where, cycle - last_ack));
+
+    // refills of another core
+    first_response = responses[other].size();
+    for (int k = 0; k < DEPTH + 8; k++) begin
+      alloc(other, 1);
+      wait_core(other);
+    end
+    granted = 0;
+    refused = -1;
+    for (int k = first_response; k < responses[other].size(); k++)
+      if (responses[other][k].status == ST_OK)
+        granted++;
+      else if (refused < 0)
+        refused = responses[other][k].status;
+    if (granted != DEPTH + 8)
+      defer({key, "_refill"}, $sformatf("%s: core %0d granted %0d of %0d ALLOCs of one page after the last acknowledgement, the first refused answered status %0d",
+                                         where, other, granted, DEPTH + 8, refused));
+
+    if (answered[c] != first_answered)
+      fail($sformatf("bench: stalled core %0d took %0d responses", c, answered[c] - first_answered));
+    outcome = closed ? $sformatf("pr_req low %0d cycles after the last acknowledgement", lag) : "pr_req still high";
+    outcome = {outcome, done_seen ? ", PR_DONE delivered" : ", no PR_DONE"};
+    $display("%s: %s, %0d of %0d single pages granted to core %0d", where, outcome, granted, DEPTH + 8, other);
+    if (open_count > 0 && acks_in_round)
+      hit(name);
+
+    // channel open again, counts back to one
+    stall_mix = "";
+    stall_bound = STALL_MOST;
+    rsp_mode[c] = READY_ON;
+    wait_all(2000);
+    wait_round(0, 600);
+    foreach (pages[k])
+      if (model.count[pages[k]] > 1)
+        delta(c, pages[k], 1 - model.count[pages[k]]);
+    wait_all();
+    foreach (pages[k])
+      idle_pages[c][pages[k] % REF_BANKS].push_back(pages[k]);
+    for (int k = held_pages(c); k > kept_core; k--)
+      release_page(c, take_page(c, -1));
+    for (int k = held_pages(other); k > kept_other; k--)
+      release_page(other, take_page(other, -1));
+    wait_all();
+    wait_events();
   endtask
 
   function automatic void own_pages(int c, output int list [$]);
@@ -4467,13 +4781,15 @@
     for (int k = 0; k < 30; k++)
       delta(c, list[k % list.size()], 0);
     stall_mix = "one_core";
+    stall_bound = STALL_DELTAS;
     settle_stall(300);
     stall_mix = "";
+    stall_bound = STALL_MOST;
     taken = accepted[c] - first;
     stall_limit[c] = taken;
-    if (req_ready[c] !== 1'b0 || taken < STALL_LEAST)
+    if (req_ready[c] !== 1'b0 || taken < STALL_DELTAS)
       fail($sformatf("core %0d: req_ready %b with %0d DELTAs accepted since its response channel stalled", c, req_ready[c], taken));
-    full = delta_out[c] >= STALL_LEAST;
+    full = delta_out[c] >= STALL_DELTAS;
     rsp_mode[c] = READY_ON;
     wait_core(c);
     if (full && answered[c] == accepted[c])
@@ -4572,46 +4888,153 @@
 
   // Every core stalls at once and sends 30 requests of one mix. Where a mix has ALLOCs and deltas,
   // each core splits them at its own point, so one pass covers eight splits. The largest number
-  // accepted and not answered is counted for the mix while the channels are stalled.
-  task automatic stall_mix_run(input int mix);
-    string names [4];
+  // accepted and not answered is counted for the mix while the channels are stalled. DELTAs alone
+  // and ALLOCs alone must stop at exactly their figures on every core, and no mix may pass the
+  // bound. The bound mixes put enough deltas ahead of the ALLOCs, or few enough ALLOCs ahead of the
+  // deltas, that a core can hold ALLOCs beside a full delta path, and count the cycles in which it
+  // holds more than deltas alone can. In the last one each channel stalls in the cycle that its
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
+  function automatic int mix_figure(int mix);
+    if (mix == MIX_DELTAS)
+      return STALL_DELTAS;
+    if (mix == MIX_ALLOCS)
+      return STALL_ALLOCS;
+    return -1;
+  endfunction
+
+  function automatic int mix_bound(int mix);
+    return mix_figure(mix) < 0 ? STALL_MOST : mix_figure(mix);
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
+  task automatic settle_mix(input string name, input string counted, input int bound, input int figure);
+    stall_mix = name;
+    stall_case = counted;
+    stall_bound = bound;
+    stall_figure = figure;
     settle_stall(400);
     stall_mix = "";
+    stall_case = "";
+    stall_bound = STALL_MOST;
+    stall_figure = -1;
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
+    settle_mix(name, mix_at_bound(mix) ? name : "", mix_bound(mix), mix_figure(mix));
+    if (mix_figure(mix) >= 0)
+      check_stall_reached(name, mix_figure(mix));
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
