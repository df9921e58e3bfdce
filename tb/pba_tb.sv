`timescale 1ns/1ps

module pba_tb;
  import pba_model::*;

  // CLOCKS AND RESETS
  real  gclk_period = 1.176;
  real  eclk_period = 2.5;
  logic gclk = 1'b0;
  logic eclk = 1'b0;
  logic grst_n = 1'b0;
  logic erst_n = 1'b0;

  // CORE PORTS
  logic [7:0]  req_valid = '0;
  wire  [7:0]  req_ready;
  logic [63:0] req_data [CORES];
  wire  [7:0]  rsp_valid;
  logic [7:0]  rsp_ready = '1;
  wire  [63:0] rsp_data [CORES];
  wire  [7:0]  pr_req;
  logic [7:0]  pr_ack = '0;

  // COMMAND, EVENT AND SCAN PORTS
  logic        cmd_in_valid = 1'b0;
  wire         cmd_in_ready;
  logic [63:0] cmd_in_data = '0;
  wire         cmd_out_valid;
  logic        cmd_out_ready = 1'b1;
  wire  [63:0] cmd_out_data;
  wire         evt_valid;
  logic        evt_ready = 1'b0;
  wire  [15:0] evt_data;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  pba dut (
    .gclk            (gclk),
    .eclk            (eclk),
    .grst_n          (grst_n),
    .erst_n          (erst_n),
    .core0_req_valid (req_valid[0]),
    .core0_req_ready (req_ready[0]),
    .core0_req_data  (req_data[0]),
    .core0_rsp_valid (rsp_valid[0]),
    .core0_rsp_ready (rsp_ready[0]),
    .core0_rsp_data  (rsp_data[0]),
    .core0_pr_req    (pr_req[0]),
    .core0_pr_ack    (pr_ack[0]),
    .core1_req_valid (req_valid[1]),
    .core1_req_ready (req_ready[1]),
    .core1_req_data  (req_data[1]),
    .core1_rsp_valid (rsp_valid[1]),
    .core1_rsp_ready (rsp_ready[1]),
    .core1_rsp_data  (rsp_data[1]),
    .core1_pr_req    (pr_req[1]),
    .core1_pr_ack    (pr_ack[1]),
    .core2_req_valid (req_valid[2]),
    .core2_req_ready (req_ready[2]),
    .core2_req_data  (req_data[2]),
    .core2_rsp_valid (rsp_valid[2]),
    .core2_rsp_ready (rsp_ready[2]),
    .core2_rsp_data  (rsp_data[2]),
    .core2_pr_req    (pr_req[2]),
    .core2_pr_ack    (pr_ack[2]),
    .core3_req_valid (req_valid[3]),
    .core3_req_ready (req_ready[3]),
    .core3_req_data  (req_data[3]),
    .core3_rsp_valid (rsp_valid[3]),
    .core3_rsp_ready (rsp_ready[3]),
    .core3_rsp_data  (rsp_data[3]),
    .core3_pr_req    (pr_req[3]),
    .core3_pr_ack    (pr_ack[3]),
    .core4_req_valid (req_valid[4]),
    .core4_req_ready (req_ready[4]),
    .core4_req_data  (req_data[4]),
    .core4_rsp_valid (rsp_valid[4]),
    .core4_rsp_ready (rsp_ready[4]),
    .core4_rsp_data  (rsp_data[4]),
    .core4_pr_req    (pr_req[4]),
    .core4_pr_ack    (pr_ack[4]),
    .core5_req_valid (req_valid[5]),
    .core5_req_ready (req_ready[5]),
    .core5_req_data  (req_data[5]),
    .core5_rsp_valid (rsp_valid[5]),
    .core5_rsp_ready (rsp_ready[5]),
    .core5_rsp_data  (rsp_data[5]),
    .core5_pr_req    (pr_req[5]),
    .core5_pr_ack    (pr_ack[5]),
    .core6_req_valid (req_valid[6]),
    .core6_req_ready (req_ready[6]),
    .core6_req_data  (req_data[6]),
    .core6_rsp_valid (rsp_valid[6]),
    .core6_rsp_ready (rsp_ready[6]),
    .core6_rsp_data  (rsp_data[6]),
    .core6_pr_req    (pr_req[6]),
    .core6_pr_ack    (pr_ack[6]),
    .core7_req_valid (req_valid[7]),
    .core7_req_ready (req_ready[7]),
    .core7_req_data  (req_data[7]),
    .core7_rsp_valid (rsp_valid[7]),
    .core7_rsp_ready (rsp_ready[7]),
    .core7_rsp_data  (rsp_data[7]),
    .core7_pr_req    (pr_req[7]),
    .core7_pr_ack    (pr_ack[7]),
    .cmd_in_valid    (cmd_in_valid),
    .cmd_in_ready    (cmd_in_ready),
    .cmd_in_data     (cmd_in_data),
    .cmd_out_valid   (cmd_out_valid),
    .cmd_out_ready   (cmd_out_ready),
    .cmd_out_data    (cmd_out_data),
    .evt_valid       (evt_valid),
    .evt_ready       (evt_ready),
    .evt_data        (evt_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // LIMITS
  localparam int INIT_LIMIT = 266;         // rising edges from grst_n to the one that raises the readies
  localparam int RESET_ACTS = 6;           // cycles of reset before its outputs are judged
  localparam int HIT_LATENCY = 3;
  localparam int REFILL_INTERVAL = 9;
  localparam int REFILL_STEPS = 6;         // from the grant that sends a refill to the first grant of its pages
  localparam int EMPTY_LATENCY = 16;
  localparam int STALL_LEAST = 22;         // 16 delta entries, 4 finished-delta slots, 2 output entries
  localparam int STALL_MOST = 26;
  localparam int STALL_UNORDERED = 7;      // finished-delta slots, output entries, the buffer's response register
  localparam int STALL_SETTLE = 120;
  // The response of the delta whose write lets a round close leaves the port three cycles before
  // pr_req is seen low (lowwater run, figure close_lag_most), so that is the latest a response
  // owed to the round may leave, one cycle later for each response of its core still ahead of it.
  localparam int CLOSE_LAG = -3;
  localparam int CHAIN_CLOSE_CORES = 8;     // cores that send a chain across a round close
  localparam int FREEING_CHAIN_MOST = 8;    // longest freeing chain ahead of a round close
  localparam int CHAIN_PAGES = 21;          // P, D, 18 fillers and one page of another bank
  localparam int SHARE_WINDOW = 16;         // cycles within which two grants from one bank count as meeting
  localparam int PROGRESS_LIMIT = 500;
  localparam int EVENT_WAIT_LIMIT = 40;     // eclk cycles between deliveries
  localparam real CROSSING_NS = 12.0;

  // GENERATOR SETTINGS
  localparam int GEN_OFF = 0;
  localparam int GEN_ALLOC = 1;
  localparam int GEN_MIXED = 2;
  localparam int GEN_RELEASE = 3;

  localparam int ROLE_NONE = 0;
  localparam int ROLE_RELEASE = 1;
  localparam int ROLE_RAISE = 2;
  localparam int ROLE_LOWER = 3;
  localparam int ROLE_HOT = 4;

  localparam int READY_ON = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_OFF = 2;
  localparam int READY_PULSE = 3;          // high one cycle in four

  pba_reference model = new();
  string  run_name;
  bit     started = 0;
  longint cycle = 0;
  int     error_limit = 1;
  bit     audit = 1;                       // count the free pages at the end of the run
  int     trace_core = -1;                 // prints the transfers of one core
  bit     sweep_trace = 0;

  int     gen_mode [CORES];
  int     alloc_size [CORES];
  real    token_rate [CORES];
  real    tokens [CORES];
  int     delta_credit [CORES];
  logic [3:0] bank_mask [CORES];
  int     delta_turn [CORES];
  int     hot_page [CORES];
  int     hot_left [CORES];
  int     hot_busy [CORES];
  int     hot_sign [CORES];
  int     rsp_mode [CORES];
  bit     rsp_script [CORES][$];           // rsp_ready of the next cycles, ahead of rsp_mode

  // PAGE BOOKKEEPING
  logic [63:0] pending [CORES][$];
  bit     pending_keep [CORES][$];         // the word carries its own tag
  int     idle_pages [CORES][REF_BANKS][$];
  int     raised_pages [CORES][REF_BANKS][$];
  int     extra [PAGES];                   // count above one for generator pages
  int     tag_role [CORES][256];
  int     tag_page [CORES][256];
  logic [7:0] tag_next [CORES];

  // REQUEST AND RESPONSE STATE
  bit     req_fire [CORES];
  int     req_wait [CORES];
  bit     rsp_seen_valid [CORES];
  bit     rsp_seen_fire [CORES];
  logic [63:0] rsp_seen_data [CORES];
  int     accepted [CORES];
  int     answered [CORES];
  longint first_accept [CORES];
  int     alloc_out [CORES];
  int     delta_out [CORES];
  int     silent [CORES];
  response_t responses [CORES][$];

  // CASE COUNTS
  int     case_count [string];
  string  case_aims [$];
  string  cut_case = "";
  string  deferred [string];               // checks reported last in the run
  bit     tag_older_same_page [CORES][256];
  bit     tag_other_core [CORES][256];
  longint bank_grant_edge [CORES][BANKS];
  bit     grant_once_open = 0;
  bit     grant_seen [PAGES];
  int     grant_seen_count = 0;
  string  stall_mix = "";
  int     stall_limit [CORES];             // DELTAs accepted before req_ready fell, one core stalled
  int     stall_most [string][CORES];      // largest number open on a stalled core, by mix
  longint stall_over [string][CORES];      // first cycle above the bound, by mix
  longint ack_edge [CORES];
  realtime evt_taken_at = -100.0;
  int     chain_page [CORES][CHAIN_PAGES]; // pages of the directed chains, each at one reference

  // MEASUREMENT WINDOW
  bit     window_open = 0;
  int     window_cycles;
  int     window_grants;
  int     window_merges;
  int     window_core_grants [CORES];
  int     window_core_merges [CORES];
  int     window_core_accepted [CORES];
  int     window_core_bank_deltas [CORES][REF_BANKS];
  int     window_bank_pages [CORES][BANKS];
  int     window_ref_merges [REF_BANKS];

  // RESETS AND INIT
  int     greset_cycles = 0;
  bit     reset_acted = 0;
  bit     initializing = 0;
  int     init_cycles = 0;
  bit     init_done = 0;
  longint init_edge = 0;
  int     init_longest = 0;
  int     ready_rise [9];                  // init cycle of each port's first ready, command port last
  longint ready_edge [9];
  int     ereset_cycles = 0;
  bit     eclk_acted = 0;

  // ROUNDS
  bit     round_open = 0;
  bit     busy_round = 0;                // the round of lowwater that releases everything is running
  longint held_edge = -100;
  longint rise_edge = 0;
  longint fall_edge = 0;
  longint fall_edges [$];
  int     rounds = 0;
  logic [7:0] acked = '0;
  bit     ack_request [CORES];
  int     low_water_sum [2] = '{-1, -1};   // exact range for the next LOW_WATER, when set
  int     done_sum [2] = '{-1, -1};

  // COMMAND STREAM
  logic [63:0] cmd_pending [$];
  logic [63:0] cmd_expected [$];
  int     cmd_mode = READY_ON;
  bit     cmd_in_fire = 0;
  bit     cmd_seen_valid = 0;
  bit     cmd_seen_fire = 0;
  logic [63:0] cmd_seen_data;
  int     cmd_forwarded = 0;
  longint cmd_accept_edge = 0;
  longint cmd_forward_edge = 0;
  longint config_edge = -100;

  // EVENT PORT
  int     evt_mode = READY_ON;
  bit     evt_seen_valid = 0;
  bit     evt_seen_fire = 0;
  logic [15:0] evt_seen_data;
  realtime evt_offered = 0;
  int     events_taken = 0;
  int     event_wait = 0;

  // CLOCKS
  initial begin
    if ($value$plusargs("period_ns=%f", gclk_period))
      $display("gclk period %0.3f ns", gclk_period);
    forever #(gclk_period / 2.0) gclk = ~gclk;
  end

  initial begin
    #0.37;
    forever #(eclk_period / 2.0) eclk = ~eclk;
  end

  always @(posedge gclk)
    cycle <= cycle + 1;

  // WATCHDOG
  initial begin
    real limit_ns;
    limit_ns = 40000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    model.fail($sformatf("watchdog: run %s still going after %0.0f ns", run_name, limit_ns));
    stop_failed();
  end

  // VERDICT
  function automatic void stop_failed();
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH FAIL");
    $error("run %s failed with %0d errors", run_name, model.errors);
    $finish;
  endfunction

  function automatic void check_errors();
    if (model.errors >= error_limit)
      stop_failed();
  endfunction

  function automatic void fail(string text);
    model.fail(text);
    check_errors();
  endfunction

  // CASE COUNTING AT THE PORTS
  function automatic void aim(string name);
    case_aims.push_back(name);
    if (!case_count.exists(name))
      case_count[name] = 0;
  endfunction

  function automatic void hit(string name, int value = 1);
    if (!case_count.exists(name))
      case_count[name] = 0;
    case_count[name] += value;
  endfunction

  function automatic void reach(string name, int value);
    if (!case_count.exists(name) || value > case_count[name])
      case_count[name] = value;
  endfunction

  // +cut=NAME drops the stimulus of one case, to show that its count then fails the run.
  function automatic bit cut(string name);
    return cut_case == name;
  endfunction

  // A check that may fail records its first miss and fails the run only at its end, after
  // every other check of the run has had its turn.
  function automatic void defer(string key, string text);
    if (!deferred.exists(key)) begin
      deferred[key] = text;
      $display("MISS at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void report_cases();
    bit known;
    known = cut_case == "";
    foreach (case_aims[i]) begin
      $display("CASE %s.%s %0d", run_name, case_aims[i], case_count[case_aims[i]]);
      if (case_aims[i] == cut_case)
        known = 1;
    end
    foreach (case_aims[i])
      if (case_count[case_aims[i]] == 0)
        model.fail($sformatf("case %s.%s was never reached", run_name, case_aims[i]));
    if (!known)
      model.fail($sformatf("+cut=%s names no case of run %s", cut_case, run_name));
    foreach (deferred[key])
      model.fail(deferred[key]);
    report_stall_bound();
  endfunction

  function automatic string sign_name(int value);
    if (value > 0)
      return "plus";
    if (value < 0)
      return "minus";
    return "zero";
  endfunction

  // A new DELTA or RELEASE is compared with the unanswered ones to the same page. The count that
  // an older delta of the same core leaves assumes that no delta between is refused.
  function automatic void note_accept(int c, logic [63:0] word);
    logic [7:0] tag;
    logic [1:0] opcode;
    int page;
    int value;
    int older;
    int prior;
    int projected;
    tag = word[7:0];
    opcode = word[9:8];
    tag_older_same_page[c][tag] = 0;
    tag_other_core[c][tag] = 0;
    if (opcode == OP_ALLOC || opcode == OP_RESERVED) begin
      if (model.tag_busy(c, tag))
        hit("same_tag_allocs");
      if (alloc_out[c] > 0 && (opcode == OP_RESERVED || word[12:10] == 0 || word[12:10] > 4))
        hit("malformed_behind_alloc");
      return;
    end

    page = word[28:16];
    value = (opcode == OP_RELEASE) ? -1 : int'($signed(word[39:32]));
    older = -1;
    projected = model.count[page];
    prior = projected;
    for (int i = 0; i < model.outstanding[c].size(); i++)
      if (!model.outstanding[c][i].ordered && !model.outstanding[c][i].applied && model.outstanding[c][i].page == page) begin
        older = i;
        prior = projected;
        projected = model.step_count(projected, model.outstanding[c][i].delta);
      end
    if (older >= 0) begin
      tag_older_same_page[c][tag] = 1;
      hit($sformatf("same_page_core%0d_%s_then_%s", c, sign_name(model.outstanding[c][older].delta), sign_name(value)));
      if (model.outstanding[c][older].delta < 0 && prior > 0 && projected == 0 && value > 0)
        hit("plus_behind_freeing_minus");
      if (model.outstanding[c][older].delta > 0 && projected > 0 && projected + value == 0)
        hit("freeing_behind_plus");
    end

    for (int o = 0; o < CORES; o++)
      if (o != c)
        for (int i = 0; i < model.outstanding[o].size(); i++)
          if (!model.outstanding[o][i].ordered && model.outstanding[o][i].page == page) begin
            tag_other_core[c][tag] = 1;
            tag_other_core[o][model.outstanding[o][i].tag] = 1;
          end
    if (tag_other_core[c][tag])
      hit("two_cores_one_page");
  endfunction

  // Seen before the model takes the response, while the older requests are still listed.
  function automatic void note_response_order(int c, logic [63:0] word);
    int index;
    int older_release;
    logic [1:0] status;
    index = -1;
    for (int i = 0; i < model.outstanding[c].size(); i++)
      if (index < 0 && model.outstanding[c][i].tag == word[7:0])
        index = i;
    if (index < 0 || !model.outstanding[c][index].ordered || model.outstanding[c][index].bad)
      return;
    status = word[9:8];
    window_check(c, model.outstanding[c][index]);
    older_release = 0;
    for (int i = 0; i < index; i++)
      if (!model.outstanding[c][i].ordered) begin
        hit("alloc_ahead_of_delta");
        if (model.outstanding[c][i].delta < 0)
          older_release += model.outstanding[c][i].delta;
      end
    if (status == ST_QUOTA && older_release < 0
        && model.held[c] + model.outstanding[c][index].count > model.quota[c]
        && model.held[c] + older_release + model.outstanding[c][index].count <= model.quota[c])
      hit("alloc_passes_release");
  endfunction

  // An ALLOC whose quota outcome differs between the old and the new value of a packet.
  function automatic void window_check(int c, request_t request);
    longint written;
    bit over_old;
    bit over_new;
    written = model.quota_written[c];
    over_old = model.held[c] + request.count > model.quota_before[c];
    over_new = model.held[c] + request.count > model.quota[c];
    if (over_old == over_new)
      return;
    if (request.accepted > written && request.accepted < written + CONFIG_LATENCY)
      hit("quota_window_either");
    if (request.accepted == written + CONFIG_LATENCY)
      hit("quota_new_value_t4");
  endfunction

  function automatic void note_response(int c, response_t response, longint edge_index);
    int page;
    int bank;
    bit younger;
    if (response.opcode == OP_ALLOC && response.status == ST_OK) begin
      for (int i = 0; i < response.pages; i++) begin
        page = response.page[i];
        if (page < 0)
          continue;
        bank = page / BANK_PAGES;
        for (int d = 0; d < CORES; d++)
          if (d != c && edge_index - bank_grant_edge[d][bank] <= SHARE_WINDOW) begin
            if (bank != model.home[c] && bank != model.home[d])
              hit("cores_stealing_one_bank");
            if (bank == model.home[c] && bank == model.home[d])
              hit("cores_sharing_home_bank");
          end
        bank_grant_edge[c][bank] = edge_index;
        if (grant_once_open) begin
          if (grant_seen[page] && grant_seen_count < PAGES)
            fail($sformatf("page %0d granted a second time after init while only %0d pages had been granted", page, grant_seen_count));
          if (!grant_seen[page])
            grant_seen_count++;
          grant_seen[page] = 1;
        end
      end
      return;
    end
    if (response.opcode != OP_RELEASE && response.opcode != OP_DELTA)
      return;

    younger = 0;
    for (int i = 0; i < model.outstanding[c].size(); i++)
      if (!model.outstanding[c][i].ordered && model.outstanding[c][i].page == response.target)
        younger = 1;
    if (response.status == ST_ERROR && tag_older_same_page[c][response.word[7:0]] && younger)
      hit("refused_between");
    if (response.status == ST_ERROR && model.bank_full[response.target / BANK_PAGES])
      hit("free_into_full_bank");
    if (tag_other_core[c][response.word[7:0]]) begin
      if (response.status == ST_ERROR)
        hit("two_cores_one_refused");
      if (response.status == ST_OK && response.delta < 0 && model.count[response.target] == 0)
        hit("two_cores_free_page");
    end
  endfunction

  // A page granted while the RELEASE or DELTA that freed it waits on a stalled response channel.
  function automatic void note_early_grant(response_t response);
    for (int k = 0; k < response.pages; k++)
      for (int o = 0; o < CORES; o++)
        for (int i = 0; i < model.outstanding[o].size(); i++)
          if (!model.outstanding[o][i].ordered && model.outstanding[o][i].applied
              && model.outstanding[o][i].page == response.page[k] && rsp_mode[o] == READY_OFF)
            hit("grant_before_free_answered");
  endfunction

  // A stalled core must never hold more than the bound of requests accepted and not answered.
  function automatic void check_stall_bound(longint edge_index);
    int open_count;
    string mix;
    for (int c = 0; c < CORES; c++)
      if (rsp_mode[c] == READY_OFF) begin
        open_count = model.outstanding[c].size();
        mix = stall_mix == "" ? "mixed" : stall_mix;
        if (stall_mix != "")
          reach({"most_", stall_mix}, open_count);
        if (!stall_most.exists(mix))
          for (int d = 0; d < CORES; d++) begin
            stall_most[mix][d] = 0;
            stall_over[mix][d] = -1;
          end
        if (open_count > stall_most[mix][c])
          stall_most[mix][c] = open_count;
        if (open_count > STALL_MOST && stall_over[mix][c] < 0) begin
          stall_over[mix][c] = edge_index;
          $display("MISS at %0.3f ns: core %0d has %0d requests accepted and not answered with its response channel stalled (%s)",
                   $realtime, c, open_count, mix);
        end
      end
  endfunction

  function automatic void report_stall_bound();
    string cores;
    foreach (stall_most[mix]) begin
      cores = "";
      for (int c = 0; c < CORES; c++)
        if (stall_over[mix][c] >= 0)
          cores = {cores, $sformatf(" core %0d from cycle %0d, at most %0d;", c, stall_over[mix][c], stall_most[mix][c])};
      if (cores != "")
        model.fail($sformatf("stalled core bound, %s: requests accepted and not answered with the response channel stalled exceed the %0d of the interface note:%s",
                             mix, STALL_MOST, cores));
    end
  endfunction

  // GCLK SIDE, ONE STEP EACH CYCLE
  // Inputs change and outputs are sampled at the falling edge, so every transfer is known half a
  // cycle before the rising edge that makes it.
  always @(negedge gclk)
    if (started)
      gclk_step();

  // Delta responses are taken first, so a page freed in this cycle may be granted in the same one.
  function automatic void gclk_step();
    longint edge_index;
    bit ordered [CORES];
    edge_index = cycle + 1;

    if (!grst_n) begin
      if (greset_cycles == 0)
        begin_gclk_reset(edge_index);
      greset_cycles++;
      if (greset_cycles >= RESET_ACTS) begin
        reset_acted = 1;
        expect_quiet("during gclk reset", 1);
      end
      drive_idle();
      check_errors();
      return;
    end
    if (greset_cycles > 0) begin
      greset_cycles = 0;
      initializing = 1;
      init_cycles = 0;
      for (int i = 0; i < 9; i++) begin
        ready_rise[i] = -1;
        ready_edge[i] = -1;
      end
    end
    if (!reset_acted) begin
      drive_idle();
      return;
    end

    if (initializing)
      track_init(edge_index);
    if (init_done && edge_index <= init_edge + 20)
      track_ready(edge_index);

    drive_response_ready();
    sample_responses();
    for (int c = 0; c < CORES; c++)
      ordered[c] = rsp_seen_fire[c] && model.is_ordered(c, rsp_data[c][7:0]);
    for (int c = 0; c < CORES; c++)
      if (rsp_seen_fire[c] && !ordered[c])
        take_response(c, edge_index);
    for (int c = 0; c < CORES; c++)
      if (ordered[c])
        take_response(c, edge_index);
    drive_requests(edge_index);
    check_stall_bound(edge_index);
    step_commands(edge_index);
    step_rounds(edge_index);
    if (window_open)
      window_cycles++;
    check_progress();
    check_errors();
  endfunction

  function automatic void drive_idle();
    req_valid = '0;
    cmd_in_valid = 1'b0;
    pr_ack = '0;
    for (int c = 0; c < CORES; c++)
      req_fire[c] = 0;
    cmd_in_fire = 0;
  endfunction

  function automatic void expect_quiet(string where, bit ready_too);
    if (rsp_valid !== 8'h00)
      fail($sformatf("rsp_valid %b %s", rsp_valid, where));
    if (cmd_out_valid !== 1'b0)
      fail($sformatf("cmd_out_valid %b %s", cmd_out_valid, where));
    if (pr_req !== 8'h00)
      fail($sformatf("pr_req %b %s", pr_req, where));
    if (ready_too && req_ready !== 8'h00)
      fail($sformatf("req_ready %b %s", req_ready, where));
    if (ready_too && cmd_in_ready !== 1'b0)
      fail($sformatf("cmd_in_ready %b %s", cmd_in_ready, where));
  endfunction

  // The cores are reset with the allocator, so the bench drops its own requests too.
  function automatic void begin_gclk_reset(longint edge_index);
    for (int c = 0; c < CORES; c++)
      if (model.outstanding[c].size() > 0)
        hit("reset_mid_traffic");
    if (evt_seen_valid && !evt_seen_fire && erst_n)
      hit("gclk_reset_with_event_offered");
    if (round_open)
      hit("reset_in_round");
    model.gclk_reset(evt_seen_valid && erst_n, edge_index);
    for (int c = 0; c < CORES; c++) begin
      pending[c].delete();
      pending_keep[c].delete();
      gen_mode[c] = GEN_OFF;
      for (int b = 0; b < REF_BANKS; b++) begin
        idle_pages[c][b].delete();
        raised_pages[c][b].delete();
      end
      for (int t = 0; t < 256; t++)
        tag_role[c][t] = ROLE_NONE;
      alloc_out[c] = 0;
      delta_out[c] = 0;
      hot_left[c] = 0;
      hot_busy[c] = 0;
      silent[c] = 0;
      req_wait[c] = 0;
      rsp_seen_valid[c] = 0;
      rsp_seen_fire[c] = 0;
      first_accept[c] = -1;
      ack_request[c] = 0;
    end
    cmd_pending.delete();
    cmd_expected.delete();
    cmd_seen_valid = 0;
    cmd_seen_fire = 0;
    round_open = 0;
    acked = '0;
    init_done = 0;
    initializing = 0;
  endfunction

  // Every port is ready in the first cycle after init, since nothing can be waiting in it. A port
  // is first seen ready one edge after the edge that raised its ready.
  function automatic void track_ready(longint edge_index);
    string rises;
    int missing;
    missing = 0;
    for (int i = 0; i < 9; i++) begin
      if (ready_rise[i] < 0 && (i < CORES ? req_ready[i] === 1'b1 : cmd_in_ready === 1'b1)) begin
        ready_rise[i] = init_cycles + (edge_index - init_edge);
        ready_edge[i] = edge_index;
        if (ready_rise[i] > INIT_LIMIT + 1)
          fail($sformatf("port %0d (cores 0 to 7, then cmd_in) became ready %0d cycles after grst_n rose", i, ready_rise[i] - 1));
      end
      if (ready_rise[i] != ready_rise[0])
        missing++;
    end
    if (edge_index == init_edge + 20 && missing > 0) begin
      rises = "";
      for (int i = 0; i < 9; i++)
        rises = {rises, $sformatf(" %0d", ready_rise[i])};
      fail($sformatf("ports became ready in different cycles after the reset (cores 0 to 7, then cmd_in):%s", rises));
    end
  endfunction

  function automatic void track_init(longint edge_index);
    init_cycles++;
    if (req_ready === 8'h00 && cmd_in_ready === 1'b0) begin
      expect_quiet("during init", 1);
      if (init_cycles > INIT_LIMIT + 1)
        fail($sformatf("init still running %0d cycles after the reset ended", init_cycles));
      return;
    end
    expect_quiet("in the first cycle after init", 0);
    initializing = 0;
    init_done = 1;
    init_edge = edge_index;
    if (init_cycles > init_longest)
      init_longest = init_cycles;
    if (done_sum[0] >= 0)
      model.expect_event(1, done_sum[0], done_sum[1], $realtime);
    else
      model.expect_event(1, PAGES - CORES * DEPTH, PAGES, $realtime);
    done_sum = '{-1, -1};
  endfunction

  // RESPONSE CHANNELS
  function automatic void drive_response_ready();
    for (int c = 0; c < CORES; c++)
      if (rsp_script[c].size() > 0)
        rsp_ready[c] = rsp_script[c].pop_front();
      else case (rsp_mode[c])
        READY_OFF: rsp_ready[c] = 1'b0;
        READY_RANDOM: rsp_ready[c] = ($urandom_range(0, 3) != 0);
        default: rsp_ready[c] = 1'b1;
      endcase
  endfunction

  function automatic void sample_responses();
    for (int c = 0; c < CORES; c++) begin
      if ($isunknown(rsp_valid[c]))
        fail($sformatf("core %0d: rsp_valid unknown", c));
      if (rsp_seen_valid[c] && !rsp_seen_fire[c]) begin
        if (rsp_valid[c] !== 1'b1)
          fail($sformatf("core %0d: rsp_valid fell before its transfer", c));
        else if (rsp_data[c] !== rsp_seen_data[c])
          fail($sformatf("core %0d: rsp_data changed from %h to %h before its transfer", c, rsp_seen_data[c], rsp_data[c]));
      end
      if (rsp_valid[c] === 1'b1 && $isunknown(rsp_data[c]))
        fail($sformatf("core %0d: rsp_data %h has unknown bits", c, rsp_data[c]));
      rsp_seen_valid[c] = rsp_valid[c] === 1'b1;
      rsp_seen_data[c] = rsp_data[c];
      rsp_seen_fire[c] = rsp_valid[c] === 1'b1 && rsp_ready[c];
    end
  endfunction

  function automatic void take_response(int c, longint edge_index);
    response_t response;
    logic [7:0] tag;
    int role;
    int page;
    int early;
    tag = rsp_data[c][7:0];
    role = tag_role[c][tag];
    page = tag_page[c][tag];
    tag_role[c][tag] = ROLE_NONE;
    if (c == trace_core)
      $display("cycle %0d core %0d response %h", edge_index, c, rsp_data[c]);
    note_response_order(c, rsp_data[c]);
    early = model.early_grants;
    response = model.respond(c, rsp_data[c], edge_index, held_edge);
    if (model.early_grants > early)
      note_early_grant(response);
    note_response(c, response, edge_index);
    responses[c].push_back(response);
    answered[c]++;
    silent[c] = 0;
    if (response.opcode == OP_ALLOC || response.opcode == OP_RESERVED) begin
      alloc_out[c]--;
      for (int i = 0; i < response.pages; i++) begin
        page = response.page[i];
        if (page < 0)
          continue;
        extra[page] = 0;
        idle_pages[c][page % REF_BANKS].push_back(page);
        if (window_open) begin
          window_grants++;
          window_core_grants[c]++;
          window_bank_pages[c][page / BANK_PAGES]++;
        end
      end
      return;
    end

    delta_out[c]--;
    if (window_open) begin
      window_merges++;
      window_core_merges[c]++;
      window_ref_merges[response.target % REF_BANKS]++;
    end
    case (role)
      ROLE_RELEASE:
        if (response.status != ST_OK)
          idle_pages[c][page % REF_BANKS].push_back(page);
      ROLE_RAISE:
        if (response.status == ST_OK) begin
          extra[page] += response.delta;
          raised_pages[c][page % REF_BANKS].push_back(page);
        end else
          idle_pages[c][page % REF_BANKS].push_back(page);
      ROLE_LOWER:
        if (response.status == ST_OK) begin
          extra[page] = 0;
          idle_pages[c][page % REF_BANKS].push_back(page);
        end else
          raised_pages[c][page % REF_BANKS].push_back(page);
      ROLE_HOT:
        hot_busy[c]--;
      default: ;
    endcase
  endfunction

  // REQUEST CHANNELS
  function automatic void drive_requests(longint edge_index);
    for (int c = 0; c < CORES; c++) begin
      if ($isunknown(req_ready[c]))
        fail($sformatf("core %0d: req_ready unknown", c));
      if (req_fire[c]) begin
        req_valid[c] = 1'b0;
        req_fire[c] = 0;
      end
      tokens[c] += token_rate[c];
      if (tokens[c] > 2 * alloc_size[c] + 4)
        tokens[c] = 2 * alloc_size[c] + 4;
      if (!req_valid[c])
        load_request(c);
      if (req_valid[c] && req_ready[c] === 1'b1) begin
        req_fire[c] = 1;
        req_wait[c] = 0;
        if (c == trace_core)
          $display("cycle %0d core %0d request %h", edge_index, c, req_data[c]);
        note_accept(c, req_data[c]);
        model.accept(c, req_data[c], edge_index);
        accepted[c]++;
        if (window_open) begin
          window_core_accepted[c]++;
          if (req_data[c][9:8] == OP_RELEASE || req_data[c][9:8] == OP_DELTA)
            window_core_bank_deltas[c][req_data[c][17:16]]++;
        end
        if (first_accept[c] < 0)
          first_accept[c] = edge_index;
        if (model.is_ordered(c, req_data[c][7:0]))
          alloc_out[c]++;
        else
          delta_out[c]++;
      end else if (req_valid[c])
        req_wait[c]++;
    end
  endfunction

  function automatic void load_request(int c);
    logic [63:0] word;
    int role;
    int page;
    bit keep;
    keep = pending[c].size() > 0 && pending_keep[c][0];
    if (!next_request(c, word, role, page))
      return;
    if (keep) begin
      tag_role[c][word[7:0]] = role;
      tag_page[c][word[7:0]] = page;
      req_data[c] = word;
      req_valid[c] = 1'b1;
      return;
    end
    for (int i = 0; i < 256 && model.tag_busy(c, tag_next[c]); i++)
      tag_next[c]++;
    word[7:0] = tag_next[c];
    tag_role[c][tag_next[c]] = role;
    tag_page[c][tag_next[c]] = page;
    tag_next[c]++;
    req_data[c] = word;
    req_valid[c] = 1'b1;
  endfunction

  function automatic bit next_request(int c, output logic [63:0] word, output int role, output int page);
    role = ROLE_NONE;
    page = -1;
    word = '0;
    if (pending[c].size() > 0) begin
      word = pending[c].pop_front();
      void'(pending_keep[c].pop_front());
      return 1;
    end
    case (gen_mode[c])
      GEN_ALLOC:
        if (tokens[c] >= alloc_size[c]) begin
          tokens[c] -= alloc_size[c];
          word = request_word(0, OP_ALLOC, alloc_size[c], 0, 0);
          return 1;
        end
      GEN_MIXED: begin
        if (alloc_size[c] > 0 && tokens[c] >= alloc_size[c] && alloc_out[c] < 4) begin
          tokens[c] -= alloc_size[c];
          word = request_word(0, OP_ALLOC, alloc_size[c], 0, 0);
          return 1;
        end
        if (hot_left[c] > 0 && hot_busy[c] < 2) begin
          hot_left[c]--;
          hot_busy[c]++;
          hot_sign[c] = -hot_sign[c];
          role = ROLE_HOT;
          page = hot_page[c];
          word = request_word(0, OP_DELTA, 0, page, hot_sign[c]);
          return 1;
        end
        if (delta_out[c] < delta_credit[c])
          return pick_delta(c, word, role, page);
      end
      GEN_RELEASE:
        if (delta_out[c] < delta_credit[c])
          for (int b = 0; b < REF_BANKS; b++)
            if (idle_pages[c][b].size() > 0) begin
              page = idle_pages[c][b].pop_front();
              role = ROLE_RELEASE;
              word = request_word(0, OP_RELEASE, 0, page, 0);
              return 1;
            end
      default: ;
    endcase
    return 0;
  endfunction

  // Each core sends its deltas to the reference banks in strict rotation (page bits 1:0), a page at
  // a time, so no page has two of them waiting. When the bank whose turn it is has no page of this
  // core, the core sends no delta until it has one.
  function automatic bit pick_delta(int c, output logic [63:0] word, output int role, output int page);
    int b;
    int step;
    word = '0;
    role = ROLE_NONE;
    page = -1;
    b = delta_turn[c] % REF_BANKS;
    for (int k = 0; k < REF_BANKS && !bank_mask[c][b]; k++)
      b = (b + 1) % REF_BANKS;
    if (!bank_mask[c][b])
      return 0;
    if (raised_pages[c][b].size() > 0 && (idle_pages[c][b].size() == 0 || $urandom_range(0, 2) == 0)) begin
      page = raised_pages[c][b].pop_front();
      role = ROLE_LOWER;
      word = request_word(0, OP_DELTA, 0, page, -extra[page]);
    end else if (idle_pages[c][b].size() > 0) begin
      page = idle_pages[c][b].pop_front();
      if ($urandom_range(0, 1) == 0) begin
        role = ROLE_RELEASE;
        word = request_word(0, OP_RELEASE, 0, page, 0);
      end else begin
        role = ROLE_RAISE;
        step = $urandom_range(1, 3);
        word = request_word(0, OP_DELTA, 0, page, step);
      end
    end else
      return 0;
    delta_turn[c] = b + 1;
    return 1;
  endfunction

  // COMMAND STREAM
  function automatic void step_commands(longint edge_index);
    logic [63:0] word;
    if ($isunknown(cmd_in_ready) || $isunknown(cmd_out_valid))
      fail($sformatf("cmd_in_ready %b or cmd_out_valid %b unknown", cmd_in_ready, cmd_out_valid));
    case (cmd_mode)
      READY_OFF: cmd_out_ready = 1'b0;
      READY_PULSE: cmd_out_ready = (cycle % 4 == 0);
      READY_RANDOM: cmd_out_ready = $urandom_range(0, 1);
      default: cmd_out_ready = 1'b1;
    endcase

    if (cmd_seen_valid && !cmd_seen_fire) begin
      if (cmd_out_valid !== 1'b1)
        fail("cmd_out_valid fell before its transfer");
      else if (cmd_out_data !== cmd_seen_data)
        fail($sformatf("cmd_out_data changed from %h to %h before its transfer", cmd_seen_data, cmd_out_data));
    end
    cmd_seen_valid = cmd_out_valid === 1'b1;
    cmd_seen_data = cmd_out_data;
    cmd_seen_fire = cmd_out_valid === 1'b1 && cmd_out_ready;
    if (cmd_seen_fire) begin
      if (cmd_expected.size() == 0)
        fail($sformatf("cmd_out forwarded %h, which was not sent or was consumed", cmd_out_data));
      else begin
        word = cmd_expected.pop_front();
        if (cmd_out_data !== word)
          fail($sformatf("cmd_out forwarded %h, expected %h", cmd_out_data, word));
      end
      cmd_forwarded++;
      cmd_forward_edge = edge_index;
    end

    if (cmd_in_fire) begin
      cmd_in_valid = 1'b0;
      cmd_in_fire = 0;
    end
    if (!cmd_in_valid && cmd_pending.size() > 0) begin
      cmd_in_data = cmd_pending.pop_front();
      cmd_in_valid = 1'b1;
    end
    if (cmd_in_valid && cmd_in_ready === 1'b1) begin
      cmd_in_fire = 1;
      cmd_accept_edge = edge_index;
      if (cmd_in_data[63:56] == UNIT_PBA) begin
        model.configure(cmd_in_data, edge_index);
        config_edge = edge_index;
      end else
        cmd_expected.push_back(cmd_in_data);
    end
  endfunction

  // ROUNDS AND ACKNOWLEDGEMENTS
  function automatic void step_rounds(longint edge_index);
    bit high;
    int low;
    int top;
    if ($isunknown(pr_req))
      fail($sformatf("pr_req %b unknown", pr_req));
    if (pr_req !== 8'h00 && pr_req !== 8'hFF)
      fail($sformatf("pr_req %b differs between cores", pr_req));
    high = pr_req[0] === 1'b1;
    if (high)
      held_edge = edge_index;

    if (high && !round_open) begin
      rounds++;
      rise_edge = edge_index;
      acked = '0;
      low = PAGES - model.in_use - CORES * DEPTH - 4 * model.alloc_pending - 64;
      top = PAGES - model.in_use + model.delta_pending;
      if (top > model.threshold_bound(edge_index) - 1)
        top = model.threshold_bound(edge_index) - 1;
      if (low_water_sum[0] >= 0) begin
        low = low_water_sum[0];
        top = low_water_sum[1];
      end
      model.expect_event(0, low, top, $realtime);
      low_water_sum = '{-1, -1};
    end
    if (!high && round_open) begin
      fall_edge = edge_index;
      fall_edges.push_back(edge_index);
      if (acked != 8'hFF)
        fail($sformatf("round closed with acknowledgements %b", acked));
      low = PAGES - model.in_use - CORES * DEPTH - 4 * model.alloc_pending - 64;
      top = PAGES - model.in_use + model.delta_pending;
      if (done_sum[0] >= 0) begin
        low = done_sum[0];
        top = done_sum[1];
      end
      model.expect_event(1, low, top, $realtime);
      done_sum = '{-1, -1};
    end
    round_open = high;

    for (int c = 0; c < CORES; c++) begin
      pr_ack[c] = ack_request[c];
      ack_request[c] = 0;
      if (pr_ack[c] && !high)
        hit("ack_while_idle");
      if (pr_ack[c] && high && acked[c])
        hit("second_ack");
      if (pr_ack[c] && high && !acked[c]) begin
        acked[c] = 1'b1;
        ack_edge[c] = edge_index;
        if (acked == 8'hFF && busy_round && every_buffer_busy())
          hit("last_ack_with_every_buffer_busy");
      end
    end
  endfunction

  function automatic bit every_buffer_busy();
    for (int c = 0; c < CORES; c++)
      if (delta_out[c] == 0)
        return 0;
    return 1;
  endfunction

  function automatic void check_progress();
    for (int c = 0; c < CORES; c++) begin
      if (model.outstanding[c].size() > 0 && rsp_ready[c])
        silent[c]++;
      else if (model.outstanding[c].size() == 0)
        silent[c] = 0;
      if (silent[c] > PROGRESS_LIMIT)
        fail($sformatf("core %0d: no response for %0d cycles with %0d requests outstanding", c, silent[c],
                       model.outstanding[c].size()));
      if (req_wait[c] > 2 * PROGRESS_LIMIT)
        fail($sformatf("core %0d: request waited %0d cycles for req_ready", c, req_wait[c]));
    end
  endfunction

  // ECLK SIDE
  always @(negedge eclk)
    if (started)
      eclk_step();

  function automatic void eclk_step();
    if (!erst_n) begin
      if (ereset_cycles == 0) begin
        model.eclk_reset();
        if (evt_seen_valid && !evt_seen_fire)
          hit("eclk_reset_with_event_offered");
        if (evt_taken_at > 0 && $realtime - evt_taken_at < 3 * eclk_period)
          hit("eclk_reset_right_after_take");
        for (int c = 0; c < CORES; c++)
          if (model.outstanding[c].size() > 0 && eclk_acted)
            hit("eclk_reset_mid_traffic");
      end
      ereset_cycles++;
      if (ereset_cycles >= RESET_ACTS) begin
        eclk_acted = 1;
        if (evt_valid !== 1'b0)
          fail($sformatf("evt_valid %b during eclk reset", evt_valid));
      end
      evt_seen_valid = 0;
      evt_seen_fire = 0;
      evt_ready = 1'b0;
      event_wait = 0;
      return;
    end
    ereset_cycles = 0;
    if (!eclk_acted)
      return;

    case (evt_mode)
      READY_OFF: evt_ready = 1'b0;
      READY_RANDOM: evt_ready = $urandom_range(0, 1);
      default: evt_ready = 1'b1;
    endcase
    if ($isunknown(evt_valid))
      fail($sformatf("evt_valid %b unknown", evt_valid));
    if (evt_seen_valid && !evt_seen_fire) begin
      if (evt_valid !== 1'b1)
        fail("evt_valid fell before its transfer");
      else if (evt_data !== evt_seen_data)
        fail($sformatf("evt_data changed from %h to %h before its transfer", evt_seen_data, evt_data));
    end
    if (evt_valid === 1'b1 && (!evt_seen_valid || evt_seen_fire))
      evt_offered = $realtime;
    if (evt_valid === 1'b1 && $isunknown(evt_data))
      fail($sformatf("evt_data %h has unknown bits", evt_data));
    evt_seen_valid = evt_valid === 1'b1;
    evt_seen_data = evt_data;
    evt_seen_fire = evt_valid === 1'b1 && evt_ready;
    if (evt_seen_fire) begin
      model.deliver(evt_data, evt_offered, $realtime, CROSSING_NS);
      if (evt_data[14])
        hit("overflow_delivered");
      evt_taken_at = $realtime;
      events_taken++;
      event_wait = 0;
    end else if (model.events_waiting() > 0 && evt_mode == READY_ON)
      event_wait++;
    else
      event_wait = 0;
    if (event_wait > EVENT_WAIT_LIMIT)
      fail($sformatf("no event delivered for %0d eclk cycles with %0d waiting", event_wait, model.events_waiting()));
    check_errors();
  endfunction

  // TEST HELPERS
  task automatic tick(input int count = 1);
    repeat (count)
      @(posedge gclk);
  endtask

  // Asynchronous reset inputs move a quarter period after the edge.
  task automatic set_greset(input bit level);
    @(posedge gclk);
    #(gclk_period / 4.0);
    grst_n = level;
  endtask

  task automatic set_ereset(input bit level);
    @(posedge eclk);
    #(eclk_period / 3.0);
    erst_n = level;
  endtask

  task automatic wait_init();
    for (int i = 0; i < INIT_LIMIT + 40 && !init_done; i++)
      tick();
    if (!init_done)
      fail("init did not end");
  endtask

  task automatic start_run();
    for (int c = 0; c < CORES; c++) begin
      gen_mode[c] = GEN_OFF;
      alloc_size[c] = 4;
      token_rate[c] = 0.0;
      tokens[c] = 0.0;
      delta_credit[c] = 0;
      bank_mask[c] = 4'hF;
      delta_turn[c] = c;
      hot_page[c] = 0;
      hot_left[c] = 0;
      hot_busy[c] = 0;
      hot_sign[c] = 1;
      rsp_mode[c] = READY_ON;
      req_data[c] = '0;
      tag_next[c] = 8'(c * 32);
      accepted[c] = 0;
      answered[c] = 0;
      alloc_out[c] = 0;
      delta_out[c] = 0;
      silent[c] = 0;
      req_fire[c] = 0;
      req_wait[c] = 0;
      rsp_seen_valid[c] = 0;
      rsp_seen_fire[c] = 0;
      first_accept[c] = -1;
      ack_request[c] = 0;
      ack_edge[c] = -1;
      for (int b = 0; b < BANKS; b++)
        bank_grant_edge[c][b] = -1000;
      for (int t = 0; t < 256; t++)
        tag_role[c][t] = ROLE_NONE;
    end
    for (int p = 0; p < PAGES; p++)
      extra[p] = 0;
    grst_n = 1'b0;
    erst_n = 1'b0;
    started = 1;
    tick(20);
    set_ereset(1);
    set_greset(1);
    wait_init();
  endtask

  task automatic send(input int c, input logic [63:0] word);
    pending[c].push_back(word);
    pending_keep[c].push_back(0);
  endtask

  task automatic send_tagged(input int c, input logic [63:0] word);
    pending[c].push_back(word);
    pending_keep[c].push_back(1);
  endtask

  task automatic alloc(input int c, input int count);
    send(c, request_word(0, OP_ALLOC, count, 0, 0));
  endtask

  task automatic release_page(input int c, input int page);
    if (page < 0)
      fail($sformatf("bench: core %0d has no page to release", c));
    send(c, request_word(0, OP_RELEASE, 0, page, 0));
  endtask

  task automatic delta(input int c, input int page, input int value);
    if (page < 0)
      fail($sformatf("bench: core %0d has no page for a delta", c));
    send(c, request_word(0, OP_DELTA, 0, page, value));
  endtask

  function automatic bit core_quiet(int c);
    return pending[c].size() == 0 && !req_valid[c] && model.outstanding[c].size() == 0;
  endfunction

  task automatic wait_core(input int c, input int limit = 600);
    for (int i = 0; i < limit && !core_quiet(c); i++)
      tick();
    if (!core_quiet(c))
      fail($sformatf("core %0d: requests still open after %0d cycles", c, limit));
  endtask

  task automatic wait_all(input int limit = 1000);
    bit quiet;
    quiet = 0;
    for (int i = 0; i < limit && !quiet; i++) begin
      tick();
      quiet = 1;
      for (int c = 0; c < CORES; c++)
        quiet = quiet && core_quiet(c);
    end
    if (!quiet) begin
      for (int c = 0; c < CORES; c++)
        if (!core_quiet(c))
          $display("core %0d: %0d to send, req_valid %b, req_ready %b, %0d open, the oldest accepted in cycle %0d",
                   c, pending[c].size(), req_valid[c], req_ready[c], model.outstanding[c].size(),
                   model.outstanding[c].size() > 0 ? model.outstanding[c][0].accepted : -1);
      fail($sformatf("requests still open after %0d cycles", limit));
    end
  endtask

  task automatic stop_generators();
    for (int c = 0; c < CORES; c++)
      gen_mode[c] = GEN_OFF;
    tick();
  endtask

  task automatic command(input logic [63:0] word);
    cmd_pending.push_back(word);
  endtask

  task automatic wait_commands(input int limit = 400);
    for (int i = 0; i < limit && (cmd_pending.size() > 0 || cmd_in_valid || cmd_expected.size() > 0); i++)
      tick();
    if (cmd_pending.size() > 0 || cmd_in_valid || cmd_expected.size() > 0)
      fail($sformatf("command stream stuck: %0d to send, %0d to forward", cmd_pending.size(), cmd_expected.size()));
  endtask

  // Sends one configuration packet and returns once it applies.
  task automatic configure(input int register, input int core, input int value);
    command(config_word(register, core, value));
    wait_commands();
    tick(CONFIG_LATENCY + 1);
  endtask

  task automatic ack(input int c);
    ack_request[c] = 1;
    tick();
  endtask

  task automatic ack_all();
    for (int c = 0; c < CORES; c++)
      ack_request[c] = 1;
    tick();
  endtask

  task automatic wait_round(input bit level, input int limit);
    for (int i = 0; i < limit && round_open != level; i++)
      tick();
    if (round_open != level)
      fail($sformatf("pr_req did not go %0d within %0d cycles", level, limit));
  endtask

  task automatic wait_events(input int limit = 400);
    for (int i = 0; i < limit && model.events_waiting() > 0; i++)
      tick();
    if (model.events_waiting() > 0)
      fail($sformatf("%0d events not delivered after %0d cycles", model.events_waiting(), limit));
  endtask

  // Without a bank given, pages come from the fullest list, so a run of RELEASEs spreads over
  // the reference banks.
  function automatic int take_page(int c, int bank);
    int pick;
    pick = bank;
    if (bank < 0)
      for (int b = 0; b < REF_BANKS; b++)
        if (idle_pages[c][b].size() > 0 && (pick < 0 || idle_pages[c][b].size() > idle_pages[c][pick].size()))
          pick = b;
    if (pick < 0 || idle_pages[c][pick].size() == 0)
      return -1;
    return idle_pages[c][pick].pop_front();
  endfunction

  function automatic int held_pages(int c);
    int total;
    total = 0;
    for (int b = 0; b < REF_BANKS; b++)
      total += idle_pages[c][b].size() + raised_pages[c][b].size();
    return total;
  endfunction

  function automatic response_t last_response(int c);
    return responses[c][responses[c].size() - 1];
  endfunction

  // Responses of one core from index first on, in the order of their requests. RELEASE and DELTA
  // responses may leave in any order among themselves.
  function automatic void responses_in_request_order(int c, int first, output response_t list [$]);
    list = {};
    for (int k = first; k < responses[c].size(); k++)
      list.push_back(responses[c][k]);
    list.sort(item) with (item.accepted);
  endfunction

  task automatic expect_status(input int c, input logic [1:0] status, input string what);
    response_t response;
    if (responses[c].size() == 0) begin
      fail($sformatf("core %0d: no response for %s", c, what));
      return;
    end
    response = last_response(c);
    if (response.status != status)
      fail($sformatf("core %0d: %s answered status %0d, expected %0d", c, what, response.status, status));
  endtask

  // Sends one request, waits for its response and checks its status.
  task automatic call(input int c, input logic [63:0] word, input logic [1:0] status, input string what);
    send(c, word);
    wait_core(c);
    expect_status(c, status, what);
  endtask

  // Every core allocates until it holds count pages. An ALLOC may be answered with fewer pages
  // than it asks for, so the rest is asked for again.
  task automatic hold_pages(input int count);
    int need;
    bit missing;
    for (int attempt = 0; attempt < 8; attempt++) begin
      missing = 0;
      for (int c = 0; c < CORES; c++) begin
        need = count - held_pages(c);
        if (need > 0)
          missing = 1;
        for (; need > 0; need -= 4)
          alloc(c, need < 4 ? need : 4);
      end
      if (!missing)
        return;
      wait_all(4000);
    end
    fail($sformatf("bench: the cores could not be given %0d pages each", count));
  endtask

  task automatic pulse_greset();
    set_greset(0);
    tick(8);
    set_greset(1);
    wait_init();
  endtask

  // With refills held, every core takes the pages of its cache until it is answered EMPTY.
  task automatic drain_caches();
    for (int c = 0; c < CORES; c++)
      for (int k = 0; k < DEPTH / 4 + 4; k++)
        alloc(c, 4);
    wait_all();
    for (int c = 0; c < CORES; c++)
      expect_status(c, ST_EMPTY, "ALLOC with refills held");
  endtask

  // Every core releases all it holds but count pages of its own bank, so bank c ends with count
  // pages in use. The pages kept lie in reference banks 0, 2, 1 and 3 in turn where they can, so
  // the first two are merged on opposite sides of the block.
  task automatic keep_own_pages(input int count, output int kept [BANKS][$]);
    int page;
    int r;
    bit taken [REF_BANKS];
    for (int c = 0; c < CORES; c++) begin
      kept[c] = {};
      for (int k = 0; k < REF_BANKS; k++)
        taken[k] = 0;
      for (int pass = 0; pass < 2; pass++)
        for (int k = 0; k < REF_BANKS; k++) begin
          r = (k % 2) * 2 + k / 2;
          for (int i = 0; i < idle_pages[c][r].size() && kept[c].size() < count; i++) begin
            page = idle_pages[c][r][i];
            if (pass == 0 && page / BANK_PAGES != c)
              fail($sformatf("core %0d held page %0d of bank %0d while its home bank had pages", c, page, page / BANK_PAGES));
            if (page / BANK_PAGES != c || (pass == 0 && taken[r]))
              continue;
            kept[c].push_back(page);
            taken[r] = 1;
            idle_pages[c][r].delete(i);
            break;
          end
        end
      page = take_page(c, -1);
      while (page >= 0) begin
        release_page(c, page);
        page = take_page(c, -1);
      end
    end
    wait_all();
    tick(8);
    for (int b = 0; b < BANKS; b++)
      if (model.bank_in_use[b] != count || kept[b].size() != count) begin
        for (int p = b * BANK_PAGES; p < (b + 1) * BANK_PAGES; p++)
          if (model.count[p] > 0)
            $display("page %0d has %0d references", p, model.count[p]);
        fail($sformatf("bench: bank %0d has %0d pages in use, %0d kept, expected %0d", b, model.bank_in_use[b], kept[b].size(), count));
      end
  endtask

  task automatic open_window();
    window_cycles = 0;
    window_grants = 0;
    window_merges = 0;
    for (int c = 0; c < CORES; c++) begin
      window_core_grants[c] = 0;
      window_core_merges[c] = 0;
      window_core_accepted[c] = 0;
      for (int b = 0; b < BANKS; b++)
        window_bank_pages[c][b] = 0;
      for (int b = 0; b < REF_BANKS; b++)
        window_core_bank_deltas[c][b] = 0;
    end
    for (int b = 0; b < REF_BANKS; b++)
      window_ref_merges[b] = 0;
    window_open = 1;
  endtask

  task automatic close_window();
    window_open = 0;
  endtask

  function automatic real rate(int count, int cycles);
    return cycles > 0 ? real'(count) / real'(cycles) : 0.0;
  endfunction

  // A figure is judged as printed, to two decimals. Responses trail the merges by a few cycles, so a
  // window edge can move the raw count by one or two.
  function automatic real hundredths(int count, int cycles);
    return real'((100 * count + cycles / 2) / cycles) / 100.0;
  endfunction

  task automatic figure(input string name, input real value);
    $display("FIGURE %s %0.2f", name, value);
  endtask

  task automatic figure_count(input string name, input longint value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // With refills held and every cache emptied, the sum that PR_DONE carries is every free page.
  task automatic count_free_pages();
    int threshold;
    threshold = model.threshold;
    for (int c = 0; c < CORES; c++)
      if (model.quota[c] != QUOTA_MAX)
        configure(REG_QUOTA, c, QUOTA_MAX);
    configure(REG_THRESHOLD, 0, 16'hFFFF);
    wait_round(1, 40);
    drain_caches();
    tick(8);
    done_sum = '{PAGES - model.in_use, PAGES - model.in_use};
    configure(REG_THRESHOLD, 0, threshold);
    ack_all();
    wait_round(0, 200);
    wait_events();
  endtask

  task automatic finish_run();
    stop_generators();
    for (int c = 0; c < CORES; c++)
      rsp_mode[c] = READY_ON;
    cmd_mode = READY_ON;
    evt_mode = READY_ON;
    wait_all(2000);
    wait_commands();
    wait_events();
    if (audit)
      count_free_pages();
    tick(4);
    figure_count("cycles", cycle);
    figure_count("init_cycles", init_longest);
    report_cases();
    if (model.errors > 0)
      stop_failed();
    $display("BENCH PASS");
    $finish;
  endtask

  // RUN: WORKLOAD
  // Every core allocates four pages at a time and keeps up to 14 deltas waiting, in rotation over
  // the reference banks. Allocation asks for 1.1 pages a cycle, above the goal, so the figure shows
  // the design and not the bench.
  task automatic test_workload();
    real grants;
    real merges;
    int fewest;
    int most;
    start_run();
    tick(40);
    for (int c = 0; c < CORES; c++) begin
      alloc_size[c] = 4;
      token_rate[c] = 1.1;
      delta_credit[c] = 14;
      gen_mode[c] = GEN_MIXED;
    end
    tick(100);
    open_window();
    tick(700);
    close_window();
    if (rounds > 0)
      fail("low water reached during the workload window");
    stop_generators();
    wait_all();

    grants = hundredths(window_grants, window_cycles);
    merges = hundredths(window_merges, window_cycles);
    figure("grants_per_cycle", grants);
    figure("merges_per_cycle", merges);
    figure_count("window_cycles", window_cycles);
    for (int b = 0; b < REF_BANKS; b++)
      figure_count($sformatf("merges_bank%0d", b), window_ref_merges[b]);

    // each core spreads its deltas evenly over the reference banks
    for (int c = 0; c < CORES; c++) begin
      fewest = window_core_bank_deltas[c][0];
      most = fewest;
      for (int b = 1; b < REF_BANKS; b++) begin
        if (window_core_bank_deltas[c][b] < fewest)
          fewest = window_core_bank_deltas[c][b];
        if (window_core_bank_deltas[c][b] > most)
          most = window_core_bank_deltas[c][b];
      end
      if (most - fewest > 1 || fewest < window_cycles / 20)
        fail($sformatf("bench: core %0d sent %0d to %0d deltas to one reference bank in %0d cycles", c, fewest, most, window_cycles));
    end

    // the bank queues take deltas round robin over the cores
    fewest = window_core_merges[0];
    for (int c = 1; c < CORES; c++)
      if (window_core_merges[c] < fewest)
        fewest = window_core_merges[c];
    figure("merges_least_core_share", rate(CORES * fewest, window_merges));
    if (10 * CORES * fewest < 9 * window_merges)
      fail($sformatf("a core had %0d of the %0d deltas applied, below nine tenths of an even share", fewest, window_merges));
    if (grants < 8.0)
      fail($sformatf("%0d pages granted in %0d cycles, below 8 a cycle", window_grants, window_cycles));
    if (merges < 2.0)
      fail($sformatf("%0d deltas answered in %0d cycles, below 2 a cycle", window_merges, window_cycles));
  endtask

  // RUN: REFILL LATENCY
  task automatic test_latency();
    response_t response;
    int first_burst [CORES];
    int longest;
    int interval;
    int widest;
    longint previous;
    int first;
    bit stream_done;
    int sequences [3][$];
    aim("cache_reads_that_wrap");
    start_run();

    // cache reads that wrap, one core at a time with the other ports idle
    // Five ALLOCs of 3, a pause of 30 cycles and three ALLOCs of 4, then two other sequences.
    sequences[0] = '{3, 3, 3, 3, 3, 0, 4, 4, 4};
    sequences[1] = '{3, 3, 3, 4, 4, 4, 4};
    sequences[2] = '{2, 3, 4, 4};
    for (int c = 0; c < CORES && !cut("cache_reads_that_wrap"); c++)
      for (int k = 0; k < 3; k++) begin
        foreach (sequences[k][i])
          if (sequences[k][i] == 0) begin
            wait_core(c);
            tick(30);
          end else
            alloc(c, sequences[k][i]);
        wait_core(c);
        tick(20);
        hit("cache_reads_that_wrap");
      end
    tick(60);

    // hits from full caches
    longest = 0;
    for (int c = 0; c < CORES; c++)
      for (int n = 1; n <= 4; n++) begin
        call(c, request_word(0, OP_ALLOC, n, 0, 0), ST_OK, "ALLOC from a full cache");
        response = last_response(c);
        if (response.pages != n)
          fail($sformatf("core %0d: ALLOC %0d from a full cache granted %0d pages", c, n, response.pages));
        if (response.answered - response.accepted > longest)
          longest = response.answered - response.accepted;
        tick(2);
      end
    for (int c = 0; c < CORES; c++) begin
      first_burst[c] = responses[c].size();
      for (int k = 0; k < 8; k++)
        alloc(c, 1 + k % 4);
    end
    wait_all();
    for (int c = 0; c < CORES; c++)
      for (int k = first_burst[c]; k < responses[c].size(); k++)
        if (responses[c][k].answered - responses[c][k].accepted > longest)
          longest = responses[c][k].answered - responses[c][k].accepted;
    figure_count("hit_latency_max", longest);
    if (longest > HIT_LATENCY)
      fail($sformatf("an ALLOC from a full cache took %0d cycles", longest));

    // one page a cycle to every core, one ALLOC at a time
    for (int c = 0; c < CORES; c++) begin
      alloc_size[c] = 1;
      token_rate[c] = 1.0;
      gen_mode[c] = GEN_ALLOC;
    end
    tick(40);
    open_window();
    tick(200);
    close_window();
    stop_generators();
    wait_all();
    figure("single_page_grants_per_cycle", rate(window_grants, window_cycles));
    for (int c = 0; c < CORES; c++)
      if (window_core_grants[c] < window_cycles - 2)
        fail($sformatf("core %0d received %0d single pages in %0d cycles", c, window_core_grants[c], window_cycles));

    // refill level 4, core 2 alone on its bank
    configure(REG_LEVEL, 0, 4);
    for (int k = 0; k < 12; k++)
      alloc(2, 4);
    wait_core(2);
    first = responses[2].size();
    alloc_size[2] = 4;
    token_rate[2] = 4.0;
    gen_mode[2] = GEN_ALLOC;
    for (int i = 0; i < 400 && responses[2].size() < first + 25; i++)
      tick();
    gen_mode[2] = GEN_OFF;
    wait_core(2);
    widest = 0;
    previous = responses[2][first].answered;
    for (int k = first + 1; k < first + 25; k++) begin
      if (responses[2][k].status != ST_OK)
        fail($sformatf("core 2: ALLOC %0d of the refill stream answered status %0d", k - first, responses[2][k].status));
      interval = responses[2][k].answered - previous;
      previous = responses[2][k].answered;
      if (interval > widest)
        widest = interval;
    end
    figure_count("refill_interval_max", widest);
    if (widest > REFILL_INTERVAL)
      fail($sformatf("ALLOC of four at refill level 4 answered %0d cycles apart", widest));
    if (widest > REFILL_STEPS)
      fail($sformatf("ALLOC of four at refill level 4 answered %0d cycles apart, above the %0d of the refill steps", widest, REFILL_STEPS));

    // refill level 4, every core alone on its bank, ALLOCs of one and of three pages
    // The grant that takes the last page of a cache is then odd in size, and the refill that it
    // leaves room for is still sent in that cycle. Its pages are grantable five cycles after the
    // cache registers the request (PBA implementation plan, Grant cache, refill and steals), so the
    // ALLOC that waits for them is answered six cycles after the one that emptied the cache. This
    // is tighter than the nine cycles that the interface allows.
    for (int size = 1; size <= 3; size += 2) begin
      for (int c = 0; c < CORES; c++) begin
        first_burst[c] = responses[c].size();
        alloc_size[c] = size;
        token_rate[c] = size;
        gen_mode[c] = GEN_ALLOC;
      end
      for (int i = 0; i < 400; i++) begin
        tick();
        stream_done = 1;
        for (int c = 0; c < CORES; c++)
          stream_done = stream_done && responses[c].size() >= first_burst[c] + 40;
        if (stream_done)
          break;
      end
      stop_generators();
      wait_all();
      longest = 0;
      for (int c = 0; c < CORES; c++) begin
        widest = 0;
        if (responses[c].size() < first_burst[c] + 40) begin
          fail($sformatf("core %0d: %0d ALLOCs of %0d answered at refill level 4 within 400 cycles", c, responses[c].size() - first_burst[c], size));
          continue;
        end
        for (int k = first_burst[c] + 1; k < first_burst[c] + 40; k++) begin
          if (responses[c][k].status != ST_OK)
            fail($sformatf("core %0d: ALLOC %0d of %0d pages at refill level 4 answered status %0d", c, k - first_burst[c], size, responses[c][k].status));
          interval = responses[c][k].answered - responses[c][k - 1].answered;
          if (interval > widest)
            widest = interval;
        end
        if (widest > longest)
          longest = widest;
        if (widest > REFILL_INTERVAL)
          fail($sformatf("core %0d: ALLOC of %0d at refill level 4 answered %0d cycles apart", c, size, widest));
        else if (widest > REFILL_STEPS)
          fail($sformatf("core %0d: ALLOC of %0d at refill level 4 answered %0d cycles apart, above the %0d of the refill steps", c, size, widest, REFILL_STEPS));
      end
      figure_count($sformatf("refill_interval_max_alloc%0d", size), longest);
    end
  endtask

  // RUN: STEALS FROM SEVERAL CORES AT ONCE
  // Cores 0 to 3 share home bank 0 and empty it. They then steal together, and with banks 1 to 7
  // equally full the rank rule sends core c to bank c + 1.
  task automatic test_steal();
    int first_stolen [CORES];
    int stolen;
    int judged;
    int base [CORES];
    int most;
    int total;
    int bank;
    real grants;
    aim("cores_sharing_home_bank");
    aim("cores_stealing_one_bank");
    aim("near_bank_window_edge");
    start_run();
    tick(40);
    if (cut("cores_sharing_home_bank") || cut("cores_stealing_one_bank"))
      return;
    for (int c = 1; c < 4; c++)
      configure(REG_HOME, c, 0);
    for (int c = 0; c < 4; c++) begin
      if (model.home[c] != 0)
        fail($sformatf("bench: core %0d has home bank %0d", c, model.home[c]));
      first_stolen[c] = -1;
      alloc_size[c] = 4;
      token_rate[c] = 4.0;
      gen_mode[c] = GEN_ALLOC;
    end

    stolen = 0;
    for (int i = 0; i < 1500 && stolen < 4; i++) begin
      tick();
      stolen = 0;
      for (int c = 0; c < 4; c++) begin
        if (first_stolen[c] < 0)
          for (int k = responses[c].size() - 1; k >= 0 && k >= responses[c].size() - 4; k--)
            for (int j = 0; j < responses[c][k].pages; j++) begin
              bank = responses[c][k].page[j] / BANK_PAGES;
              if (bank != 0 && bank != c)
                first_stolen[c] = bank;
            end
        if (first_stolen[c] >= 0)
          stolen++;
        if (stolen == 1 && gen_mode[4] == GEN_OFF)
          for (int d = 4; d < CORES; d++) begin
            alloc_size[d] = 4;
            token_rate[d] = 1.25;
            gen_mode[d] = GEN_ALLOC;
          end
      end
    end
    if (stolen < 4)
      fail($sformatf("only %0d of cores 0 to 3 stole within 1500 cycles", stolen));
    for (int c = 0; c < 4; c++) begin
      figure_count($sformatf("steal_bank_core%0d", c), first_stolen[c]);
      if (first_stolen[c] != c + 1)
        fail($sformatf("core %0d first stole from bank %0d, expected bank %0d by rank", c, first_stolen[c], c + 1));
    end

    for (int c = 0; c < 4; c++)
      token_rate[c] = 1.25;
    tick(60);
    open_window();
    tick(200);
    close_window();
    stop_generators();
    wait_all();

    grants = rate(window_grants, window_cycles);
    figure("steal_grants_per_cycle", grants);
    if (grants < 7.0)
      fail($sformatf("grants fell to %0.2f a cycle while four cores stole", grants));
    for (int c = 0; c < CORES; c++)
      if (rate(window_core_grants[c], window_cycles) < 0.75)
        fail($sformatf("core %0d received %0d pages in %0d cycles while stealing", c, window_core_grants[c], window_cycles));
    total = 0;
    most = 0;
    for (int b = 0; b < BANKS; b++) begin
      stolen = 0;
      for (int c = 0; c < 4; c++)
        stolen += window_bank_pages[c][b];
      total += stolen;
      if (stolen > most)
        most = stolen;
      if (b == 0 && stolen > 0)
        fail($sformatf("%0d pages came from the empty bank 0", stolen));
    end
    figure("steal_largest_bank_share", rate(most, total));
    if (2 * most > total)
      fail($sformatf("one bank served %0d of the %0d pages stolen", most, total));

    // rank among one to seven steal banks
    // After a gclk reset every core empties one of the banks 0 to 7 - n, while banks 8 - n to 7
    // keep all but their cache fill, so core c first steals from bank 8 - n + c mod n. A core whose
    // own bank is that bank is not judged, since its cache starts with pages of it.
    judged = 0;
    for (int n = 1; n < BANKS; n++) begin
      pulse_greset();
      configure(REG_THRESHOLD, 0, 0);
      for (int c = BANKS - n; c < CORES; c++)
        configure(REG_HOME, c, c % (BANKS - n));
      for (int c = 0; c < CORES; c++) begin
        first_stolen[c] = -1;
        base[c] = responses[c].size();
        alloc_size[c] = 4;
        token_rate[c] = 4.0;
        gen_mode[c] = GEN_ALLOC;
      end
      stolen = 0;
      for (int i = 0; i < 1000 && stolen < CORES; i++) begin
        tick();
        stolen = 0;
        for (int c = 0; c < CORES; c++) begin
          for (int k = responses[c].size() - 1; first_stolen[c] < 0 && k >= base[c] && k >= responses[c].size() - 4; k--)
            for (int j = 0; j < responses[c][k].pages; j++) begin
              bank = responses[c][k].page[j] / BANK_PAGES;
              if (bank >= BANKS - n && bank != c)
                first_stolen[c] = bank;
            end
          if (first_stolen[c] >= 0 || BANKS - n + c % n == c)
            stolen++;
        end
      end
      stop_generators();
      wait_all();
      for (int c = 0; c < CORES; c++) begin
        if (BANKS - n + c % n == c)
          continue;
        judged++;
        if (first_stolen[c] != BANKS - n + c % n)
          fail($sformatf("core %0d first stole from bank %0d among %0d full banks, expected bank %0d by rank",
                         c, first_stolen[c], n, BANKS - n + c % n));
      end
    end
    figure_count("steal_rank_cases_judged", judged);

    // the edge of the near-bank window, 63, 64 and 65 below the fullest bank
    for (int below = 63; below <= 65 && !cut("near_bank_window_edge"); below++)
      near_window_edge(below);
  endtask

  // Cores 0 to 5 take one ALLOC of 4, so banks 0 to 5 hold 1,004 pages once the caches refill,
  // and core 7 takes 17, so bank 7 holds 940, 64 below them. One page given back to bank 7 makes
  // 63, one given back to bank 0 makes 65. Core 6 then empties its home bank and must first steal
  // from the bank of rank 6 among the near banks: bank 7 while it is within 64 of the fullest,
  // bank 0 when it is not.
  task automatic near_window_edge(input int below);
    int first;
    int stolen;
    int bank;
    int expected;
    pulse_greset();
    configure(REG_THRESHOLD, 0, 0);
    for (int c = 0; c < 6; c++)
      alloc(c, 4);
    for (int k = 0; k < 17; k++)
      alloc(7, 4);
    wait_all();
    tick(40);
    if (below == 63)
      release_page(7, take_page(7, -1));
    if (below == 65)
      release_page(0, take_page(0, -1));
    wait_all();
    tick(20);
    first = responses[6].size();
    alloc_size[6] = 4;
    token_rate[6] = 4.0;
    gen_mode[6] = GEN_ALLOC;
    stolen = -1;
    for (int i = 0; i < 1500 && stolen < 0; i++) begin
      tick();
      for (int r = first; r < responses[6].size() && stolen < 0; r++)
        for (int j = 0; j < responses[6][r].pages; j++) begin
          bank = responses[6][r].page[j] / BANK_PAGES;
          if (bank != 6 && stolen < 0)
            stolen = bank;
        end
      first = responses[6].size();
    end
    stop_generators();
    wait_all();
    expected = below <= 64 ? 7 : 0;
    figure_count($sformatf("steal_bank_%0d_below", below), stolen);
    if (stolen != expected)
      fail($sformatf("core 6 first stole from bank %0d with bank 7 %0d below the fullest, expected bank %0d", stolen, below, expected));
    else
      hit("near_bank_window_edge");
  endtask

  // RUN: LOW WATER, TWO ROUNDS BACK TO BACK
  task automatic test_lowwater();
    int first [CORES];
    bit empty_seen;
    longint acked_edge;
    int page;
    int expected_sum;
    aim("ack_while_idle");
    aim("second_ack");
    aim("last_ack_with_every_buffer_busy");
    aim("close_pairs");
    aim("close_core1_n4");
    aim("close_delayed_by_others");
    aim("exact_low_water_sum");
    aim("no_round_at_threshold_edge");
    aim("freeing_chain_sum");
    aim("freeing_chain_sum_behind_others");
    aim("close_with_stalled_response");
    aim("release_behind_later_deltas");
    aim("close_with_stalled_backlog");
    start_run();
    evt_mode = READY_RANDOM;
    tick(40);
    if (!cut("exact_low_water_sum"))
      exact_low_water();

    // core 7 acknowledges while pr_req is low, so round 1 must still wait for it
    if (!cut("ack_while_idle"))
      ack(CORES - 1);
    tick(4);
    configure(REG_THRESHOLD, 0, 7800);
    low_water_sum = '{7800 - 160, 7799};
    for (int c = 0; c < CORES; c++) begin
      alloc_size[c] = 2;
      token_rate[c] = 2.0;
      gen_mode[c] = GEN_ALLOC;
    end
    wait_round(1, 400);
    stop_generators();
    wait_all();

    // round 1: every cache runs dry and stays dry
    for (int c = 0; c < CORES; c++) begin
      first[c] = responses[c].size();
      for (int k = 0; k < 22; k++)
        alloc(c, 2);
    end
    wait_all();
    for (int c = 0; c < CORES; c++) begin
      empty_seen = 0;
      for (int k = first[c]; k < responses[c].size(); k++) begin
        if (responses[c][k].status == ST_EMPTY) begin
          empty_seen = 1;
          if (responses[c][k].answered - responses[c][k].accepted > 16)
            fail($sformatf("core %0d: EMPTY took %0d cycles during a round", c, responses[c][k].answered - responses[c][k].accepted));
        end else if (empty_seen)
          fail($sformatf("core %0d: pages granted after EMPTY while refills were held", c));
      end
      if (!empty_seen)
        fail($sformatf("core %0d: cache never ran dry during the round", c));
    end
    if (!round_open)
      fail("round closed before any acknowledgement");
    configure(REG_QUOTA, 0, model.held[0]);
    call(0, request_word(0, OP_ALLOC, 2, 0, 0), ST_QUOTA, "ALLOC at quota with an empty cache and refills held");
    configure(REG_QUOTA, 0, 16'hFFFF);

    configure(REG_THRESHOLD, 0, 8100);
    for (int c = 0; c < CORES; c++)
      for (int k = 0; k < 2; k++)
        release_page(c, take_page(c, -1));
    wait_all();
    tick(10);
    expected_sum = PAGES - model.in_use;
    done_sum = '{expected_sum, expected_sum};
    low_water_sum = '{expected_sum - CORES * DEPTH, expected_sum};
    for (int c = 0; c < CORES - 1; c++)
      ack(c);
    if (!cut("second_ack"))
      ack(0);
    tick(12);
    if (!round_open)
      fail("round closed after seven acknowledgements");
    ack(CORES - 1);
    wait_round(0, 40);
    wait_round(1, 40);
    figure_count("rounds_gap_cycles", rise_edge - fall_edge);

    // round 2: release everything and acknowledge right behind the last RELEASE
    for (int c = 0; c < CORES; c++)
      for (int k = 0; k < 10; k++)
        alloc(c, 4);
    wait_all();
    for (int c = 0; c < CORES; c++)
      expect_status(c, ST_EMPTY, "ALLOC at the start of round 2");
    configure(REG_THRESHOLD, 0, 512);
    done_sum = '{PAGES - 8, PAGES};
    for (int c = 0; c < CORES; c++) begin
      page = take_page(c, -1);
      while (page >= 0) begin
        release_page(c, page);
        page = take_page(c, -1);
      end
    end
    if (cut("last_ack_with_every_buffer_busy"))
      wait_all();
    busy_round = 1;
    acked_edge = 0;
    for (int i = 0; i < 400 && acked != 8'hFF; i++) begin
      for (int c = 0; c < CORES; c++)
        if (!acked[c] && pending[c].size() == 0 && !req_valid[c])
          ack_request[c] = 1;
      tick();
      acked_edge = cycle;
    end
    if (acked != 8'hFF)
      fail($sformatf("acknowledgements %b after the last RELEASEs", acked));
    busy_round = 0;
    wait_round(0, 600);
    tick(8);
    for (int c = 0; c < CORES; c++)
      if (delta_out[c] > 0)
        fail($sformatf("core %0d: %0d RELEASEs unanswered 8 cycles after PR_DONE", c, delta_out[c]));
    figure_count("drain_cycles", fall_edge - acked_edge);
    wait_all();
    tick(60);
    if (rounds != 2 || round_open)
      fail($sformatf("%0d rounds seen, expected 2", rounds));
    for (int c = 0; c < CORES; c++)
      call(c, request_word(0, OP_ALLOC, 1, 0, 0), ST_OK, "ALLOC after the rounds");

    close_sweep();

    // exact PR_DONE sums behind a freeing chain
    evt_mode = READY_ON;
    for (int c = 0; c < CORES && !cut("freeing_chain_sum"); c++)
      for (int n = 1; n <= FREEING_CHAIN_MOST; n++)
        freeing_chain(c, n, 0);
    for (int c = 0; c < CORES && !cut("freeing_chain_sum_behind_others"); c++)
      freeing_chain(c, 4, 1);

    // a round closes while a stalled core holds its responses
    wait_events();
    for (int c = 0; c < CORES && !cut("close_with_stalled_response"); c++)
      close_with_stalled_core(c);

    // a freeing RELEASE held back behind later deltas of the other cores
    for (int c = 0; c < CORES && !cut("release_behind_later_deltas"); c++)
      for (int gap = 8; gap <= 14; gap++)
        release_behind_later(c, gap);

    // a round closes while a stalled backlog holds a response
    for (int c = 0; c < CORES && !cut("close_with_stalled_backlog"); c++) begin
      close_with_stalled_backlog(c, 3);
      close_with_stalled_backlog(c, c % 6);
    end
  endtask

  // EXACT LOW_WATER SUMS
  // With nothing in flight and every cache full, the registered sum is the free count of the
  // model less 16 pages a cache. Cores 6 and 7 hold 60 and 72 pages and give back a few at a time,
  // so the sum is no multiple of four. In the second and third pattern a threshold at the sum and
  // one below it must start no round before one above it does.
  task automatic exact_low_water();
    int expected_sum;
    int threshold;
    int give_back [3][2];
    give_back = '{'{3, 1}, '{2, 3}, '{5, 2}};
    for (int k = 0; k < 15; k++)
      alloc(6, 4);
    for (int k = 0; k < 18; k++)
      alloc(7, 4);
    wait_all();
    tick(40);
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int k = 0; k < give_back[pattern][0]; k++)
        release_page(6, take_page(6, -1));
      for (int k = 0; k < give_back[pattern][1]; k++)
        release_page(7, take_page(7, -1));
      wait_all();
      tick(20);
      expected_sum = PAGES - model.in_use - CORES * DEPTH;
      threshold = expected_sum + 1;
      if (pattern == 0) begin
        threshold = 8000;
        if (expected_sum >= threshold)
          fail($sformatf("bench: free sum %0d is not below 8000", expected_sum));
      end else if (!cut("no_round_at_threshold_edge")) begin
        configure(REG_THRESHOLD, 0, pattern == 1 ? expected_sum : expected_sum - 1);
        tick(30);
        if (round_open)
          fail($sformatf("round started with the threshold at %0d and the free sum at %0d", model.threshold, expected_sum));
        hit("no_round_at_threshold_edge");
      end
      low_water_sum = '{expected_sum, expected_sum};
      done_sum = '{expected_sum, expected_sum};
      configure(REG_THRESHOLD, 0, threshold);
      wait_round(1, 40);
      configure(REG_THRESHOLD, 0, 512);
      ack_all();
      wait_round(0, 40);
      wait_events();
      hit("exact_low_water_sum");
    end
    for (int c = 6; c < CORES; c++)
      for (int page = take_page(c, -1); page >= 0; page = take_page(c, -1))
        release_page(c, page);
    wait_all();
    tick(20);
    rounds = 0;
  endtask

  // Core c sends n deltas back to back to a page at one reference, the last of them freeing it,
  // and every core acknowledges in the next cycle. The round must wait for the free, so PR_DONE
  // carries one page more than LOW_WATER. With others set, four other cores first send two
  // DELTA 0 each to pages of the same reference bank.
  task automatic freeing_chain(input int c, input int n, input bit others);
    int page;
    int free;
    int held;
    int value;
    int other;
    if (model.events_waiting() > 2)
      wait_events();
    page = take_page(c, -1);
    free = PAGES - model.in_use - CORES * DEPTH;
    low_water_sum = '{free, free};
    done_sum = '{free + 1, free + 1};
    configure(REG_THRESHOLD, 0, 16383);
    wait_round(1, 40);
    if (others)
      for (int k = 1; k <= 4; k++) begin
        other = (c + k) % CORES;
        delta(other, idle_pages[other][page % REF_BANKS][0], 0);
        delta(other, idle_pages[other][page % REF_BANKS][1], 0);
      end
    held = 1;
    for (int i = 0; i < n; i++) begin
      value = (i == n - 1) ? -held : (i % 2 == 0 ? 1 : -1);
      delta(c, page, value);
      held += value;
    end
    for (int i = 0; i < 100 && (pending[c].size() > 0 || !req_fire[c]); i++)
      tick();
    ack_all();
    configure(REG_THRESHOLD, 0, 0);
    close_rounds();
    wait_all();
    hit(others ? "freeing_chain_sum_behind_others" : "freeing_chain_sum");
  endtask

  // One core stalls its response channel with seven DELTA +1 (three to one page), and a round
  // opens, is acknowledged and closes before the channel opens again. Every request is answered
  // once.
  task automatic close_with_stalled_core(input int c);
    int page [5];
    int order [7];
    order = '{0, 1, 0, 2, 0, 3, 4};
    for (int k = 0; k < 5; k++)
      page[k] = take_page(c, -1);
    rsp_mode[c] = READY_OFF;
    for (int k = 0; k < 7; k++)
      delta(c, page[order[k]], 1);
    tick(60);
    configure(REG_THRESHOLD, 0, 16383);
    wait_round(1, 40);
    ack_all();
    configure(REG_THRESHOLD, 0, 0);
    close_rounds();
    wait_events();
    rsp_mode[c] = READY_ON;
    wait_core(c);
    for (int k = 0; k < 5; k++)
      if (model.count[page[k]] > 1)
        delta(c, page[k], 1 - model.count[page[k]]);
    wait_core(c);
    for (int k = 0; k < 5; k++)
      idle_pages[c][page[k] % REF_BANKS].push_back(page[k]);
    hit("close_with_stalled_response");
  endtask

  // Core c sends three DELTA 0 and then a RELEASE that frees a page, all to reference bank c mod 4,
  // while every other core sends two DELTA 0 to that bank, and every core acknowledges in the cycle
  // after the RELEASE. Gap cycles after the acknowledgements the other cores send twelve DELTA 0
  // each to the same bank, which the round must not wait for. PR_DONE must still count the freed
  // page.
  task automatic release_behind_later(input int c, input int gap);
    int bank;
    int page;
    int free;
    int held;
    int falls;
    bank = c % REF_BANKS;
    if (model.events_waiting() > 2)
      wait_events();
    page = take_page(c, bank);
    for (int o = 0; o < CORES; o++)
      if (idle_pages[o][bank].size() < 3)
        fail($sformatf("bench: core %0d holds %0d idle pages of reference bank %0d", o, idle_pages[o][bank].size(), bank));
    free = PAGES - model.in_use - CORES * DEPTH;
    low_water_sum = '{free, free};
    done_sum = '{free + 1, free + 1};
    configure(REG_THRESHOLD, 0, 16383);
    wait_round(1, 40);

    for (int o = 0; o < CORES; o++) begin
      if (o == c)
        continue;
      delta(o, idle_pages[o][bank][0], 0);
      delta(o, idle_pages[o][bank][1], 0);
    end
    for (int i = 0; i < 3; i++)
      delta(c, idle_pages[c][bank][i], 0);
    release_page(c, page);
    for (int i = 0; i < 100 && (pending[c].size() > 0 || !req_fire[c]); i++)
      tick();
    falls = fall_edges.size();
    ack_all();
    tick(gap - 1);
    for (int o = 0; o < CORES; o++) begin
      if (o == c)
        continue;
      held = idle_pages[o][bank].size();
      for (int i = 0; i < 12; i++)
        delta(o, idle_pages[o][bank][(2 + i) % held], 0);
    end
    configure(REG_THRESHOLD, 0, 0);

    // The later deltas may be applied first, so the close can take longer than close_rounds allows.
    tick(8);
    if (round_open && acked == 8'h00)
      ack_all();
    wait_round(0, 400);
    wait_all();

    // The close sweep's CLOSE_LAG was measured on chains of DELTA 0. A freeing RELEASE reaches its
    // port later, and the note bounds no response against the fall of pr_req, so this case judges
    // the PR_DONE sum alone.
    if (fall_edges.size() <= falls) begin
      fail("bench: no fall of pr_req seen after the acknowledgements");
      return;
    end
    hit("release_behind_later_deltas");
  endtask

  // Core c stalls its channel with fillers, three DELTA +1 to P and one more filler, and a round
  // opens and closes before the channel opens again. Every request is answered once.
  task automatic close_with_stalled_backlog(input int c, input int fillers);
    int bank;
    int page;
    int side [$];
    int mark;
    bank = c % REF_BANKS;
    page = take_page(c, bank);
    side = {};
    for (int i = 0; i <= fillers; i++)
      side.push_back(take_page(c, (bank + 1 + i % 3) % REF_BANKS));
    mark = answered[c];
    rsp_mode[c] = READY_OFF;
    for (int i = 0; i < fillers; i++)
      delta(c, side[i], 1);
    for (int i = 0; i < 3; i++)
      delta(c, page, 1);
    delta(c, side[fillers], 1);
    tick(60);
    configure(REG_THRESHOLD, 0, 16383);
    wait_round(1, 40);
    ack_all();
    configure(REG_THRESHOLD, 0, 0);
    close_rounds();
    wait_events();
    rsp_mode[c] = READY_ON;
    wait_core(c);
    tick(20);
    if (answered[c] - mark != fillers + 4)
      fail($sformatf("core %0d: %0d responses to the %0d deltas sent behind a stalled channel", c, answered[c] - mark, fillers + 4));

    // back to one reference
    foreach (side[i])
      delta(c, side[i], -1);
    delta(c, page, -3);
    wait_core(c);
    idle_pages[c][bank].push_back(page);
    foreach (side[i])
      idle_pages[c][side[i] % REF_BANKS].push_back(side[i]);
    hit("close_with_stalled_backlog");
  endtask

  // ROUND CLOSE BEHIND A LATE DELTA
  // With the threshold above any sum, rounds follow each other. In each one, every core but c
  // acknowledges with nothing open, then c sends n DELTAs back to back to one reference bank and
  // acknowledges last. The other cores then load that bank, so the last of the n deltas is applied
  // late, and pr_req must not fall before it. Each of the n responses must leave by CLOSE_LAG
  // cycles after pr_req is seen low, plus one cycle for each response of c that left after the
  // fall and ahead of it.
  task automatic close_sweep();
    int pages [CORES][REF_BANKS][$];
    int c;
    int n;
    int bank;
    int first;
    int ahead;
    int lag;
    int worst;
    int after_fall;
    longint last_ack;
    longint others_first;
    longint last_answer;
    response_t response;
    evt_mode = READY_ON;
    hold_pages(80);
    for (int core = 0; core < CORES; core++)
      for (int b = 0; b < REF_BANKS; b++) begin
        pages[core][b] = idle_pages[core][b];
        if (pages[core][b].size() < 16)
          fail($sformatf("bench: core %0d holds %0d pages of reference bank %0d", core, pages[core][b].size(), b));
      end
    configure(REG_THRESHOLD, 0, 16'hFFFF);
    worst = -1000;
    after_fall = 0;
    for (int k = 0; k < CORES * 16; k++) begin
      c = k % CORES;
      n = k / CORES + 1;
      bank = (c + n) % REF_BANKS;
      if (cut("close_pairs") || (cut("close_core1_n4") && c == 1 && n == 4))
        continue;
      wait_round(1, 100);
      wait_all();
      if (model.events_waiting() > 2)
        wait_events();
      for (int o = 0; o < CORES; o++)
        if (o != c)
          ack_request[o] = 1;
      tick();
      first = responses[c].size();
      for (int i = 0; i < n; i++)
        delta(c, pages[c][bank][i], 0);
      for (int i = 0; i < 100 && (pending[c].size() > 0 || !req_fire[c]); i++)
        tick();
      ack_request[c] = 1;
      tick();
      last_ack = ack_edge[c];
      if (!cut("close_delayed_by_others"))
        for (int o = 0; o < CORES; o++)
          if (o != c)
            delta(o, pages[o][bank][0], 0);
      wait_round(0, 600);
      wait_all();

      others_first = -1;
      for (int o = 0; o < CORES; o++)
        if (o != c)
          for (int i = 0; i < responses[o].size(); i++)
            if (responses[o][i].accepted > last_ack && (others_first < 0 || responses[o][i].answered < others_first))
              others_first = responses[o][i].answered;
      ahead = 0;
      last_answer = 0;
      for (int i = first; i < responses[c].size(); i++) begin
        response = responses[c][i];
        if (response.accepted > last_ack)
          fail($sformatf("bench: core %0d sent a delta after its acknowledgement", c));
        lag = response.answered - fall_edge;
        if (lag - ahead > worst)
          worst = lag - ahead;
        if (lag > CLOSE_LAG + ahead)
          defer("close_lag", $sformatf("core %0d with %0d deltas before its acknowledgement in cycle %0d: DELTA accepted in cycle %0d answered in cycle %0d, %0d cycles after pr_req fell in cycle %0d, with %0d responses ahead of it; the bound is %0d",
                                       c, n, last_ack, response.accepted, response.answered, lag, fall_edge, ahead, CLOSE_LAG + ahead));
        if (lag > 0) begin
          ahead++;
          after_fall++;
        end
        if (response.answered > last_answer)
          last_answer = response.answered;
      end
      if (responses[c].size() - first != n)
        fail($sformatf("bench: core %0d has %0d of its %0d DELTAs answered", c, responses[c].size() - first, n));
      if (sweep_trace)
        $display("close sweep: core %0d, %0d deltas, acknowledged in cycle %0d, pr_req low in cycle %0d, last response in cycle %0d, first response of another core in cycle %0d",
                 c, n, last_ack, fall_edge, last_answer, others_first);
      if (others_first >= 0 && others_first < last_answer)
        hit("close_delayed_by_others");
      hit("close_pairs");
      if (c == 1 && n == 4)
        hit("close_core1_n4");
    end
    figure_count("close_lag_most", worst);
    figure_count("close_responses_after_fall", after_fall);
    wait_round(1, 100);
    configure(REG_THRESHOLD, 0, 512);
    ack_all();
    wait_round(0, 600);
    wait_all();
  endtask

  // RUN: QUOTA
  // The run ends with every counter at the quota, so it skips the count of free pages, whose
  // ALLOCs would be answered QUOTA.
  task automatic test_quota();
    int page;
    int handed_page;
    int held;
    int short_page [CORES];
    audit = 0;
    aim("alloc_passes_release");
    start_run();
    tick(40);

    configure(REG_QUOTA, 0, 6);
    call(0, request_word(0, OP_ALLOC, 4, 0, 0), ST_OK, "ALLOC 4 under quota 6");
    call(0, request_word(0, OP_ALLOC, 4, 0, 0), ST_QUOTA, "ALLOC 4 with 4 held");
    call(0, request_word(0, OP_ALLOC, 2, 0, 0), ST_OK, "ALLOC 2 with 4 held");
    call(0, request_word(0, OP_ALLOC, 1, 0, 0), ST_QUOTA, "ALLOC 1 with 6 held");
    call(0, request_word(0, OP_RELEASE, 0, take_page(0, -1), 0), ST_OK, "RELEASE");
    call(0, request_word(0, OP_ALLOC, 1, 0, 0), ST_OK, "ALLOC 1 with 5 held");
    page = take_page(0, -1);
    call(0, request_word(0, OP_DELTA, 0, page, 2), ST_OK, "DELTA +2 above quota");
    call(0, request_word(0, OP_ALLOC, 1, 0, 0), ST_QUOTA, "ALLOC 1 with 8 held");
    call(0, request_word(0, OP_DELTA, 0, page, -3), ST_OK, "DELTA -3");
    call(0, request_word(0, OP_ALLOC, 1, 0, 0), ST_OK, "ALLOC 1 with 5 held");

    // releases and an ALLOC in flight together
    for (int k = 0; k < 3; k++)
      release_page(0, take_page(0, -1));
    if (cut("alloc_passes_release"))
      wait_core(0);
    alloc(0, 3);
    alloc(0, 1);
    wait_core(0);

    // hand-over from core 0 to core 1
    configure(REG_QUOTA, 1, 3);
    handed_page = take_page(0, -1);
    call(1, request_word(0, OP_DELTA, 0, handed_page, 1), ST_OK, "DELTA +1 taking a reference");
    call(0, request_word(0, OP_RELEASE, 0, handed_page, 0), ST_OK, "RELEASE handing the reference over");
    call(1, request_word(0, OP_ALLOC, 3, 0, 0), ST_QUOTA, "ALLOC 3 with a handed reference");
    call(1, request_word(0, OP_ALLOC, 2, 0, 0), ST_OK, "ALLOC 2 with a handed reference");
    call(1, request_word(0, OP_RELEASE, 0, handed_page, 0), ST_OK, "RELEASE of the handed page");
    call(1, request_word(0, OP_ALLOC, 1, 0, 0), ST_OK, "ALLOC 1 after the handed page");
    call(1, request_word(0, OP_ALLOC, 1, 0, 0), ST_QUOTA, "ALLOC 1 at quota");

    // counter saturates at zero
    configure(REG_QUOTA, 2, 2);
    call(0, request_word(0, OP_ALLOC, 1, 0, 0), ST_OK, "ALLOC for a page held twice");
    page = take_page(0, -1);
    call(0, request_word(0, OP_DELTA, 0, page, 1), ST_OK, "DELTA +1");
    call(2, request_word(0, OP_DELTA, 0, page, -1), ST_OK, "DELTA -1 from a core holding nothing");
    call(2, request_word(0, OP_ALLOC, 2, 0, 0), ST_OK, "ALLOC 2 after a saturated counter");
    call(2, request_word(0, OP_ALLOC, 1, 0, 0), ST_QUOTA, "ALLOC 1 at quota 2");

    configure(REG_QUOTA, 3, 0);
    call(3, request_word(0, OP_ALLOC, 1, 0, 0), ST_QUOTA, "ALLOC 1 under quota 0");
    call(3, request_word(0, OP_ALLOC, 0, 0, 0), ST_ERROR, "ALLOC 0 under quota 0");
    call(3, request_word(0, OP_ALLOC, 6, 0, 0), ST_ERROR, "ALLOC 6 under quota 0");
    call(3, request_word(0, OP_RESERVED, 1, 0, 0), ST_ERROR, "reserved opcode under quota 0");

    // counter saturates at 65,535
    for (int k = 0; k < 65; k++)
      alloc(4, 4);
    wait_core(4);
    for (int b = 0; b < REF_BANKS; b++)
      for (int i = 0; i < idle_pages[4][b].size(); i++) begin
        delta(4, idle_pages[4][b][i], 127);
        delta(4, idle_pages[4][b][i], 127);
      end
    wait_core(4, 1500);
    held = model.held[4];
    figure_count("quota_counter_core4", held);
    if (held != QUOTA_MAX)
      fail($sformatf("bench: core 4 holds %0d references, expected to saturate", held));
    call(4, request_word(0, OP_ALLOC, 1, 0, 0), ST_QUOTA, "ALLOC 1 with a saturated counter");
    call(4, request_word(0, OP_DELTA, 0, idle_pages[4][0][0], -127), ST_OK, "DELTA -127 from saturation");
    call(4, request_word(0, OP_ALLOC, 1, 0, 0), ST_OK, "ALLOC 1 below saturation");

    // An ALLOC from the cache is answered ahead of the RELEASE sent before it, so the page that
    // the RELEASE gives back is not yet counted and the ALLOC is refused.
    if (!cut("alloc_passes_release")) begin
      call(5, request_word(0, OP_ALLOC, 4, 0, 0), ST_OK, "ALLOC 4 for core 5");
      configure(REG_QUOTA, 5, 4);
      release_page(5, take_page(5, -1));
      alloc(5, 1);
      wait_core(5);
      call(5, request_word(0, OP_ALLOC, 1, 0, 0), ST_OK, "ALLOC 1 behind the answered RELEASE");
      configure(REG_QUOTA, 5, 16'hFFFF);
    end

    // every counter up to the quota that a gclk reset leaves
    // 257 pages raised by 254 each, one of them by 253 instead, hold 65,534 references.
    pulse_greset();
    hold_pages(260);
    for (int c = 0; c < CORES; c++) begin
      for (int k = 0; k < 3; k++)
        release_page(c, take_page(c, -1));
      page = take_page(c, -1);
      delta(c, page, 127);
      delta(c, page, 126);
      short_page[c] = page;
      page = take_page(c, -1);
      while (page >= 0) begin
        delta(c, page, 127);
        delta(c, page, 127);
        page = take_page(c, -1);
      end
    end
    wait_all(6000);
    for (int c = 0; c < CORES; c++) begin
      if (model.held[c] != QUOTA_MAX - 1)
        fail($sformatf("bench: core %0d holds %0d references, expected %0d", c, model.held[c], QUOTA_MAX - 1));
      call(c, request_word(0, OP_ALLOC, 2, 0, 0), ST_QUOTA, "ALLOC 2 one reference below the quota");
      call(c, request_word(0, OP_ALLOC, 1, 0, 0), ST_OK, "ALLOC 1 up to the quota");
      call(c, request_word(0, OP_ALLOC, 1, 0, 0), ST_QUOTA, "ALLOC 1 at the quota");
      call(c, request_word(0, OP_DELTA, 0, short_page[c], 1), ST_OK, "DELTA +1 at the quota");
      call(c, request_word(0, OP_DELTA, 0, short_page[c], -2), ST_OK, "DELTA -2 from saturation");
      call(c, request_word(0, OP_ALLOC, 2, 0, 0), ST_OK, "ALLOC 2 after DELTA -2");
    end
  endtask

  // RUN: COUNT LIMITS, MALFORMED REQUESTS AND FULL BANKS
  task automatic test_errors();
    int page;
    int first;
    logic [1:0] statuses [8];
    logic [1:0] limit_statuses [9];
    response_t ordered [$];
    logic [63:0] word;
    int kept [BANKS][$];
    int twice;
    int refused;
    int full_page [CORES];
    int first_accepted [CORES];
    int first_response [CORES];
    int many_pages [CORES][$];
    bit pipelined;
    aim("refused_between");
    aim("malformed_behind_alloc");
    aim("same_tag_allocs");
    aim("free_into_full_bank");
    aim("two_frees_room_for_one");
    aim("refused_then_accepted");
    pipelined = !cut("refused_between");
    start_run();
    tick(40);

    // a refused delta on reference bank 1, then an applied one from the same buffer place
    // One core at a time, so no other delta reaches reference banks 0 and 1 in between.
    if (!cut("refused_then_accepted")) begin
      hold_pages(40);
      for (int c = 0; c < CORES; c++)
        refused_then_accepted(c);
    end

    // overflow and underflow, pipelined on one page of every core
    hold_pages(2);
    for (int c = 0; c < CORES && pipelined; c++) begin
      page = take_page(c, -1);
      first_response[c] = responses[c].size();
      delta(c, page, 127);
      delta(c, page, 127);
      delta(c, page, 1);
      delta(c, page, 1);
      delta(c, page, 127);
      delta(c, page, -128);
      delta(c, page, -127);
      delta(c, page, -2);
      delta(c, page, -1);
    end
    wait_all();
    limit_statuses = '{ST_OK, ST_OK, ST_OK, ST_ERROR, ST_ERROR, ST_OK, ST_OK, ST_ERROR, ST_OK};
    for (int c = 0; c < CORES && pipelined; c++) begin
      responses_in_request_order(c, first_response[c], ordered);
      for (int k = 0; k < 9; k++)
        if (ordered[k].status != limit_statuses[k])
          fail($sformatf("core %0d: count limit step %0d answered %0d, expected %0d", c, k, ordered[k].status, limit_statuses[k]));
    end
    for (int c = 0; c < CORES; c++) begin
      page = take_page(c, -1);
      call(c, request_word(0, OP_DELTA, 0, page, -128), ST_ERROR, "DELTA -128 on one reference");
      call(c, request_word(0, OP_DELTA, 0, page, 0), ST_OK, "DELTA 0");
      call(c, request_word(0, OP_RELEASE, 0, page, 0), ST_OK, "RELEASE");
    end

    // order on each of many pages at the top count
    // Every core sends +1 then -1 to each of 16 pages holding 256 references, back to back. The
    // +1 must be refused and the -1 applied after it.
    hold_pages(16);
    for (int c = 0; c < CORES; c++) begin
      many_pages[c] = {};
      for (int k = 0; k < 16; k++) begin
        page = take_page(c, -1);
        many_pages[c].push_back(page);
        delta(c, page, 127);
        delta(c, page, 127);
        delta(c, page, 1);
      end
    end
    wait_all();
    for (int c = 0; c < CORES; c++)
      for (int k = 0; k < many_pages[c].size(); k++) begin
        delta(c, many_pages[c][k], 1);
        delta(c, many_pages[c][k], -1);
      end
    wait_all();
    for (int c = 0; c < CORES; c++)
      for (int k = 0; k < many_pages[c].size(); k++) begin
        delta(c, many_pages[c][k], -127);
        delta(c, many_pages[c][k], -127);
        release_page(c, many_pages[c][k]);
      end
    wait_all();

    // order on one page with every delta buffer full
    // Each core takes a page to 256 references, stops taking responses and sends +1, -1, +1 over
    // and over. Swapping any two neighbours changes a status, so each core's order must hold
    // through its whole buffer. An ALLOC arrives while the buffer is full. Deltas to one page are
    // applied one after another, so the buffers are given 500 cycles to reach the stalled limit.
    hold_pages(1);
    for (int c = 0; c < CORES && pipelined; c++) begin
      full_page[c] = take_page(c, -1);
      delta(c, full_page[c], 127);
      delta(c, full_page[c], 127);
      delta(c, full_page[c], 1);
    end
    wait_all();
    for (int c = 0; c < CORES && pipelined; c++) begin
      rsp_mode[c] = READY_OFF;
      first_accepted[c] = accepted[c];
      for (int k = 0; k < 30; k++) begin
        if (k == 18)
          alloc(c, 1);
        delta(c, full_page[c], k % 3 == 1 ? -1 : 1);
      end
    end
    tick(500);
    for (int c = 0; c < CORES && pipelined; c++)
      if (req_ready[c] !== 1'b0 || accepted[c] - first_accepted[c] < STALL_LEAST || accepted[c] - first_accepted[c] > STALL_MOST)
        fail($sformatf("core %0d: req_ready %b with %0d requests accepted since its response channel stalled",
                       c, req_ready[c], accepted[c] - first_accepted[c]));
    for (int c = 0; c < CORES; c++)
      rsp_mode[c] = READY_ON;
    wait_all();
    for (int c = 0; c < CORES && pipelined; c++) begin
      delta(c, full_page[c], -128);
      delta(c, full_page[c], -127);
      release_page(c, full_page[c]);
    end
    wait_all();

    // malformed requests keep ALLOC order
    if (!cut("malformed_behind_alloc")) begin
      first = responses[1].size();
      alloc(1, 1);
      send(1, request_word(0, OP_RESERVED, 1, 7, 0));
      alloc(1, 2);
      alloc(1, 0);
      alloc(1, 4);
      alloc(1, 5);
      alloc(1, 7);
      word = request_word(0, OP_RESERVED, 2, 0, 0);
      send(1, word);
      wait_core(1);
      statuses = '{ST_OK, ST_ERROR, ST_OK, ST_ERROR, ST_OK, ST_ERROR, ST_ERROR, ST_ERROR};
      for (int k = 0; k < 8; k++)
        if (responses[1][first + k].status != statuses[k])
          fail($sformatf("malformed request step %0d answered %0d, expected %0d", k, responses[1][first + k].status, statuses[k]));
    end

    // two ALLOCs with one tag, answered in their order
    if (!cut("same_tag_allocs")) begin
      first = responses[2].size();
      model.tag_reuse = 1;
      send_tagged(2, request_word(8'h5A, OP_ALLOC, 1, 0, 0));
      send_tagged(2, request_word(8'h5A, OP_ALLOC, 3, 0, 0));
      wait_core(2);
      model.tag_reuse = 0;
      if (responses[2][first].pages != 1 || responses[2][first + 1].pages != 3)
        fail($sformatf("two ALLOCs with tag 8'h5A for one and three pages answered with %0d and %0d pages",
                       responses[2][first].pages, responses[2][first + 1].pages));
    end

    // every bank three pages short of full under a refill hold
    configure(REG_THRESHOLD, 0, 16'hFFFF);
    wait_round(1, 20);
    drain_caches();
    keep_own_pages(3, kept);

    // two frees meet a bank with room for both
    for (int b = 0; b < BANKS; b++) begin
      release_page(b, kept[b][0]);
      release_page((b + 4) % CORES, kept[b][1]);
      wait_all();
    end

    // every bank full
    for (int b = 0; b < BANKS; b++)
      release_page(b, kept[b][2]);
    wait_all();
    tick(8);
    for (int b = 0; b < BANKS; b++) begin
      if (model.bank_in_use[b] != 0)
        fail($sformatf("bench: %0d pages of bank %0d still in use", model.bank_in_use[b], b));
      model.bank_full[b] = 1;
    end
    first = kept[7][2];
    if (!cut("free_into_full_bank")) begin
      call(7, request_word(0, OP_RELEASE, 0, first, 0), ST_ERROR, "RELEASE into a full bank");
      call(7, request_word(0, OP_DELTA, 0, first, -1), ST_ERROR, "DELTA -1 into a full bank");
      call(7, request_word(0, OP_DELTA, 0, 7 * BANK_PAGES + 513, -3), ST_ERROR, "DELTA -3 on a free page");
      for (int c = 0; c < CORES; c++)
        for (int b = 0; b < BANKS; b++)
          for (int r = 0; r < REF_BANKS; r++)
            release_page(c, b * BANK_PAGES + 600 + 4 * c + r);
      wait_all();
    end
    for (int b = 0; b < BANKS; b++)
      model.bank_full[b] = 0;
    configure(REG_THRESHOLD, 0, 512);
    ack_all();
    wait_round(0, 40);

    // the refused page is granted once only
    for (int k = 0; k < 20; k++)
      alloc(7, 4);
    wait_core(7);

    // two frees meet a bank with room for one
    // One of them is a second RELEASE of a free page, and exactly one of the two is refused. When
    // the second RELEASE wins, its page stands twice on the stack, so a gclk reset ends the run.
    configure(REG_THRESHOLD, 0, 16'hFFFF);
    wait_round(1, 20);
    drain_caches();
    keep_own_pages(1, kept);
    for (int b = 0; b < BANKS && !cut("two_frees_room_for_one"); b++) begin
      page = kept[b][0];
      twice = b * BANK_PAGES + 1000 + (page + 2) % REF_BANKS;
      model.race[page] = 1;
      model.race[twice] = 1;
      release_page(b, page);
      release_page((b + 4) % CORES, twice);
      wait_all();
      refused = (last_response(b).status == ST_ERROR) + (last_response((b + 4) % CORES).status == ST_ERROR);
      if (refused != 1)
        fail($sformatf("bank %0d with room for one page refused %0d of two frees in one cycle", b, refused));
      hit("two_frees_room_for_one");
    end
    pulse_greset();
    for (int c = 0; c < CORES; c++)
      call(c, request_word(0, OP_ALLOC, 4, 0, 0), ST_OK, "ALLOC after the gclk reset");
  endtask

  // Sixteen DELTA +1 to reference banks 2 and 3, the first seven 60 cycles ahead, then one delta
  // to another bank: DELTA -2 to a page of bank 1 at one reference (refused), and in a second
  // pass DELTA +1 to a page of bank 3 (applied). The response channel is stalled throughout.
  task automatic refused_then_accepted(input int c);
    int filler [16];
    int low;
    int high;
    for (int i = 0; i < 16; i++)
      filler[i] = take_page(c, 2 + i % 2);
    low = take_page(c, 1);
    high = take_page(c, 3);
    if (low < 0 || high < 0 || filler[15] < 0)
      fail($sformatf("bench: core %0d holds too few pages of reference banks 1 to 3", c));
    for (int pass = 0; pass < 2; pass++) begin
      rsp_mode[c] = READY_OFF;
      for (int i = 0; i < 7; i++)
        delta(c, filler[i], 1);
      tick(60);
      for (int i = 7; i < 16; i++)
        delta(c, filler[i], 1);
      if (pass == 0)
        delta(c, low, -2);
      else
        delta(c, high, 1);
      settle_stall(100);
      rsp_mode[c] = READY_ON;
      wait_core(c);
    end
    for (int i = 0; i < 16; i++)
      delta(c, filler[i], -2);
    delta(c, high, -1);
    wait_core(c);
    for (int i = 0; i < 16; i++)
      idle_pages[c][filler[i] % REF_BANKS].push_back(filler[i]);
    idle_pages[c][1].push_back(low);
    idle_pages[c][3].push_back(high);
    hit("refused_then_accepted");
  endtask

  // RUN: POOL EXHAUSTION
  // Each bank in turn takes freed pages while it is popped every cycle. Then every page of the
  // pool must be granted, none twice.
  task automatic test_exhaust();
    int longest;
    longint start;
    int earlier;
    int page;
    int freed;
    int bank_pages [BANKS];
    aim("first_drain_pages");
    aim("pages_of_low_banks_found");
    aim("refill_after_hold_on_empty_pool");
    aim("refill_from_banks_below_four");
    aim("partial_then_full_refills");
    start_run();
    tick(40);
    configure(REG_THRESHOLD, 0, 0);

    // every page once
    // From init the whole pool is granted with nothing freed, so each of its pages comes exactly
    // once. A gclk reset then frees them all for the rest of the run.
    if (!cut("first_drain_pages")) begin
      for (int p = 0; p < PAGES; p++)
        grant_seen[p] = 0;
      grant_seen_count = 0;
      grant_once_open = 1;
      for (int c = 0; c < CORES; c++) begin
        alloc_size[c] = 4;
        token_rate[c] = 4.0;
        gen_mode[c] = GEN_ALLOC;
      end
      for (int i = 0; i < 3000 && model.in_use < PAGES; i++)
        tick();
      tick(40);
      stop_generators();
      wait_all();
      grant_once_open = 0;
      for (int b = 0; b < BANKS; b++)
        bank_pages[b] = 0;
      for (int p = 0; p < PAGES; p++)
        bank_pages[p / BANK_PAGES] += grant_seen[p];
      for (int b = 0; b < BANKS; b++)
        if (bank_pages[b] != BANK_PAGES)
          fail($sformatf("%0d pages of bank %0d granted after init before the pool ran dry", bank_pages[b], b));
      hit("first_drain_pages", grant_seen_count);
      pulse_greset();
      configure(REG_THRESHOLD, 0, 0);
    end
    start = cycle;

    // frees and pops meet in every bank
    // Core b first allocates alone from its own bank. The other cores then release those pages as
    // fast as they merge, with the bank idle, and after that while core b allocates again at a
    // rate that changes every ten cycles. The staging register of bank b fills, spills and
    // serves pops.
    freed = 0;
    for (int b = 0; b < BANKS; b++) begin
      alloc_size[b] = 4;
      token_rate[b] = 4.0;
      gen_mode[b] = GEN_ALLOC;
      tick(40);
      gen_mode[b] = GEN_OFF;
      for (int i = 0; i < 160; i++) begin
        if (i >= 60 && i % 10 == 0) begin
          token_rate[b] = 0.5 * $urandom_range(1, 8);
          gen_mode[b] = GEN_ALLOC;
        end
        tick();
        for (int r = 0; r < REF_BANKS; r++)
          while (idle_pages[b][r].size() > 0 && pending[(b + 1 + freed % 7) % CORES].size() < 4) begin
            release_page((b + 1 + freed % 7) % CORES, idle_pages[b][r].pop_front());
            freed++;
          end
      end
      stop_generators();
      wait_all();
    end
    figure_count("pages_freed_while_popped", freed);

    // the whole pool
    for (int c = 0; c < CORES; c++) begin
      alloc_size[c] = 4;
      token_rate[c] = 4.0;
      gen_mode[c] = GEN_ALLOC;
    end
    for (int i = 0; i < 3000 && model.in_use < PAGES; i++)
      tick();
    tick(40);
    stop_generators();
    wait_all();
    figure_count("exhaust_cycles", cycle - start);
    if (model.in_use != PAGES)
      fail($sformatf("only %0d of %0d pages in use with every core allocating", model.in_use, PAGES));

    longest = 0;
    for (int c = 0; c < CORES; c++) begin
      alloc(c, 1);
      alloc(c, 4);
    end
    wait_all();
    for (int c = 0; c < CORES; c++)
      for (int k = responses[c].size() - 2; k < responses[c].size(); k++) begin
        if (responses[c][k].status != ST_EMPTY)
          fail($sformatf("core %0d: ALLOC on an empty pool answered status %0d", c, responses[c][k].status));
        if (responses[c][k].answered - responses[c][k].accepted > longest)
          longest = responses[c][k].answered - responses[c][k].accepted;
      end
    figure_count("empty_latency_max", longest);
    if (longest > EMPTY_LATENCY)
      fail($sformatf("EMPTY took %0d cycles, above %0d", longest, EMPTY_LATENCY));

    // freed pages are found again
    for (int k = 0; k < 8; k++) begin
      page = take_page(2, k % REF_BANKS);
      if (page < 0)
        page = take_page(2, -1);
      release_page(2, page);
    end
    wait_core(2);
    earlier = model.granted;
    for (int i = 0; i < 10 && model.granted < earlier + 8; i++) begin
      for (int c = 0; c < CORES; c++)
        alloc(c, 1);
      wait_all();
    end
    if (model.granted != earlier + 8)
      fail($sformatf("%0d of 8 freed pages granted again", model.granted - earlier));
    for (int c = 0; c < CORES; c++) begin
      call(c, request_word(0, OP_ALLOC, 2, 0, 0), ST_EMPTY, "ALLOC on the empty pool");
      if (last_response(c).answered - last_response(c).accepted > EMPTY_LATENCY)
        fail($sformatf("core %0d: EMPTY took %0d cycles", c, last_response(c).answered - last_response(c).accepted));
    end

    // QUOTA comes ahead of EMPTY
    configure(REG_QUOTA, 6, model.held[6]);
    call(6, request_word(0, OP_ALLOC, 1, 0, 0), ST_QUOTA, "ALLOC at quota on the empty pool");
    configure(REG_QUOTA, 6, 16'hFFFF);
    call(6, request_word(0, OP_ALLOC, 1, 0, 0), ST_EMPTY, "ALLOC below quota on the empty pool");

    // one page in each of banks 0 and 1, then 16 pages of bank 7 freed under a refill hold
    if (!cut("pages_of_low_banks_found"))
      low_banks_on_empty_pool();
    if (!cut("refill_after_hold_on_empty_pool"))
      refill_after_hold();

    // one core drains a fresh pool, then takes back pages of banks below four
    if (!cut("refill_from_banks_below_four"))
      refill_from_short_banks();
    if (!cut("partial_then_full_refills"))
      partial_then_full_refills();
  endtask

  // Returns a page of bank that some core holds, preferring core first, and the core in holder.
  function automatic int held_page_of(int bank, int first, output int holder);
    int c;
    int page;
    for (int k = 0; k < CORES; k++) begin
      c = (first + k) % CORES;
      for (int r = 0; r < REF_BANKS; r++)
        for (int i = 0; i < idle_pages[c][r].size(); i++)
          if (idle_pages[c][r][i] / BANK_PAGES == bank) begin
            page = idle_pages[c][r][i];
            idle_pages[c][r].delete(i);
            holder = c;
            return page;
          end
    end
    holder = -1;
    return -1;
  endfunction

  // Every core asks for one page at a time until the pages in list have all been granted again.
  task automatic find_pages(input int list [$], input string what);
    bit found;
    for (int attempt = 0; attempt < 12; attempt++) begin
      found = 1;
      foreach (list[i])
        if (model.count[list[i]] == 0)
          found = 0;
      if (found)
        break;
      for (int c = 0; c < CORES; c++)
        alloc(c, 1);
      wait_all();
    end
    foreach (list[i])
      if (model.count[list[i]] == 0)
        fail($sformatf("page %0d (%s) not granted again on the empty pool", list[i], what));
  endtask

  // Core 4 gives back a page of bank 0 and one of bank 1 and asks for two. Any core's cache may
  // take them, since every cache refills from any bank that holds a page, so core 4 may be
  // answered with one, two or none. All cores then ask until both are granted again.
  task automatic low_banks_on_empty_pool();
    int list [$];
    int holder;
    int page;
    list = {};
    for (int bank = 0; bank < 2; bank++) begin
      page = held_page_of(bank, 4, holder);
      if (page < 0)
        fail($sformatf("bench: no core holds a page of bank %0d", bank));
      release_page(holder, page);
      list.push_back(page);
    end
    wait_all();
    alloc(4, 2);
    wait_core(4);
    find_pages(list, "banks 0 and 1");
    hit("pages_of_low_banks_found");
  endtask

  // Core 7 gives back three pages of bank 7 and asks for them, then gives back 16 more while a
  // round holds every refill. After the round closes it asks for 16, and all cores then ask until
  // every one of the 19 is granted again, none twice.
  task automatic refill_after_hold();
    int list [$];
    int holder;
    int page;
    list = {};
    for (int k = 0; k < 19; k++) begin
      page = held_page_of(7, 7, holder);
      if (page < 0)
        fail("bench: too few pages of bank 7 held");
      if (k == 3) begin
        wait_all();
        alloc(7, 3);
        wait_core(7);
        configure(REG_THRESHOLD, 0, 16383);
        wait_round(1, 40);
      end
      release_page(holder, page);
      list.push_back(page);
    end
    wait_all();
    configure(REG_THRESHOLD, 0, 0);
    ack_all();
    wait_round(0, 100);
    for (int k = 0; k < 4; k++)
      alloc(7, 4);
    wait_core(7);
    find_pages(list, "bank 7");
    hit("refill_after_hold_on_empty_pool");
  endtask

  // From a fresh pool core c alone allocates until it is answered EMPTY. The other caches stay
  // full, so every bank is then empty and only the cache of c has room.
  task automatic drain_pool_alone(input int c);
    bit empty;
    int first;
    wait_events();
    pulse_greset();
    tick(40);
    configure(REG_THRESHOLD, 0, 0);
    empty = 0;
    for (int batch = 0; batch < 100 && !empty; batch++) begin
      first = responses[c].size();
      for (int k = 0; k < 32; k++)
        alloc(c, 4);
      wait_core(c, 4000);
      for (int i = first; i < responses[c].size(); i++)
        if (responses[c][i].status == ST_EMPTY)
          empty = 1;
    end
    if (!empty)
      fail($sformatf("bench: core %0d was never answered EMPTY while draining the pool", c));
  endtask

  // Core c gives back one page of each bank in the list and asks for as many. The pages can only
  // reach its own cache, so the ALLOC must be answered OK with all of them.
  task automatic give_back_and_take(input int c, input int banks [$], input string what);
    int page;
    int holder;
    response_t response;
    foreach (banks[i]) begin
      page = held_page_of(banks[i], c, holder);
      if (page < 0 || holder != c)
        fail($sformatf("bench: core %0d holds no page of bank %0d", c, banks[i]));
      release_page(c, page);
    end
    wait_core(c);
    tick(40);
    alloc(c, banks.size());
    wait_core(c);
    response = last_response(c);
    if (response.status != ST_OK || response.pages != banks.size())
      fail($sformatf("core %0d: ALLOC %0d after giving back %s answered status %0d with %0d pages, expected OK with %0d",
                     c, banks.size(), what, response.status, response.pages, banks.size()));
  endtask

  // Core 4 drains the pool, then gives back pages of banks 0 and 1, of 2, of 3, of 1 to 3 and of 0,
  // each set followed by an ALLOC of its size.
  task automatic refill_from_short_banks();
    logic [7:0] sets [5];
    int banks [$];
    sets = '{8'b0000_0011, 8'b0000_0100, 8'b0000_1000, 8'b0000_1110, 8'b0000_0001};
    drain_pool_alone(4);
    foreach (sets[s]) begin
      banks = {};
      for (int b = 0; b < BANKS; b++)
        if (sets[s][b])
          banks.push_back(b);
      give_back_and_take(4, banks, $sformatf("pages of banks %b", sets[s]));
      hit("refill_from_banks_below_four");
    end
  endtask

  // Core 7 drains the pool. For k of 1, 2, 3 and 2 it gives back k pages of bank 7 and takes them,
  // then gives back 16 more while a round holds the refills, and after the round takes four
  // ALLOCs of 4.
  task automatic partial_then_full_refills();
    int sizes [4];
    int banks [$];
    int page;
    int holder;
    int first;
    sizes = '{1, 2, 3, 2};
    drain_pool_alone(7);
    foreach (sizes[s]) begin
      banks = {};
      repeat (sizes[s])
        banks.push_back(7);
      give_back_and_take(7, banks, $sformatf("%0d pages of bank 7", sizes[s]));

      // 16 pages freed under a refill hold
      configure(REG_THRESHOLD, 0, 16383);
      wait_round(1, 40);
      for (int k = 0; k < 16; k++) begin
        page = held_page_of(7, 7, holder);
        if (page < 0 || holder != 7)
          fail("bench: core 7 holds too few pages of bank 7");
        release_page(7, page);
      end
      wait_core(7);
      configure(REG_THRESHOLD, 0, 0);
      ack_all();
      wait_round(0, 200);
      tick(40);

      first = responses[7].size();
      for (int k = 0; k < 4; k++)
        alloc(7, 4);
      wait_core(7);
      for (int i = first; i < responses[7].size(); i++)
        if (responses[7][i].status != ST_OK || responses[7][i].pages != 4)
          fail($sformatf("core 7: ALLOC 4 after a refill hold answered status %0d with %0d pages, expected OK with 4",
                         responses[7][i].status, responses[7][i].pages));
      hit("partial_then_full_refills");
    end
  endtask

  // RUN: HOT PAGE
  // Two pages in one count word take deltas from four cores, while every core keeps the other
  // three reference banks busy. Each core holds 64 pages, so its rotation over those banks still
  // finds pages after its RELEASEs.
  task automatic test_hotpage();
    int hot;
    int mate;
    int bank;
    int others;
    real other_rate;
    for (int c = 0; c < CORES; c++) begin
      aim($sformatf("same_page_core%0d_plus_then_minus", c));
      aim($sformatf("same_page_core%0d_minus_then_plus", c));
    end
    aim("plus_behind_freeing_minus");
    aim("freeing_behind_plus");
    aim("refused_between");
    aim("two_cores_one_page");
    aim("two_cores_one_refused");
    aim("two_cores_free_page");
    aim("alloc_ahead_of_delta");
    aim("chain_behind_fillers");
    aim("chain_open_channel");
    aim("chain_other_bank_between");
    aim("deep_chain_late_delta");
    aim("chain_across_round_close");
    aim("chain_behind_stalled_backlog");
    aim("chain_open_other_bank");
    aim("chain_sixteenth_two_out");
    start_run();
    tick(40);
    for (int c = 0; c < CORES; c++)
      for (int k = 0; k < 16; k++)
        alloc(c, 4);
    wait_all();
    tick(40);
    same_page_orders();

    // same-page chains at every depth of the delta buffer
    take_chain_pages(14, 2);
    for (int fillers = 0; fillers < 12 && !cut("chain_behind_fillers"); fillers++)
      chain_behind_fillers(fillers, 1, 0, "chain_behind_fillers");
    if (!cut("chain_open_channel"))
      chain_behind_fillers(9, 0, 0, "chain_open_channel");
    for (int fillers = 0; fillers < 12 && !cut("chain_other_bank_between"); fillers += 5)
      chain_behind_fillers(fillers, 1, 1, "chain_other_bank_between");
    return_chain_pages(14);
    take_chain_pages(17, 1);
    for (int form = 0; form < 2 && !cut("deep_chain_late_delta"); form++)
      deep_chain(form);
    return_chain_pages(17);
    take_chain_pages(5, 4);
    for (int k = 1; k <= 6 && !cut("chain_across_round_close"); k++)
      for (int c = 0; c < CHAIN_CLOSE_CORES; c++)
        chain_across_close(c, k);
    return_chain_pages(5);

    // chains behind a backlog, with another bank inside, and with two responses let out
    // Each core runs these chains alone while the others stay idle. The two credits a core holds
    // for a reference bank return in consecutive cycles only when no other core loads that bank,
    // and the chains depend on those one-cycle gaps.
    take_chain_pages(CHAIN_PAGES, 2);
    for (int pass = 0; pass < 4 && !cut("chain_behind_stalled_backlog"); pass++)
      for (int c = 0; c < CORES; c++)
        chain_behind_backlog(c, pass < 3 ? 8 + pass : c);
    for (int fillers = 0; fillers <= 12 && !cut("chain_open_other_bank"); fillers++)
      for (int c = 0; c < CORES; c++)
        chain_open_other_bank(c, fillers);
    for (int opening = 8; opening <= 18 && !cut("chain_sixteenth_two_out"); opening++)
      for (int c = 0; c < CORES; c++)
        if (c < 4 || (opening >= 11 && opening <= 15))
          chain_two_out(c, opening);
    return_chain_pages(CHAIN_PAGES);

    hot = -1;
    mate = -1;
    for (int b = 0; b < REF_BANKS && hot < 0; b++)
      for (int i = 0; i < idle_pages[0][b].size(); i++)
        for (int j = 0; j < idle_pages[0][b].size(); j++)
          if (hot < 0 && idle_pages[0][b][i] / 32 == idle_pages[0][b][j] / 32 && idle_pages[0][b][i] != idle_pages[0][b][j]) begin
            hot = idle_pages[0][b][i];
            mate = idle_pages[0][b][j];
          end
    if (hot < 0) begin
      fail("bench: core 0 holds no two pages in one count word");
      return;
    end
    bank = hot % REF_BANKS;
    for (int b = 0; b < REF_BANKS; b++)
      for (int i = idle_pages[0][b].size() - 1; i >= 0; i--)
        if (idle_pages[0][b][i] == hot || idle_pages[0][b][i] == mate)
          idle_pages[0][b].delete(i);
    call(0, request_word(0, OP_DELTA, 0, hot, 127), ST_OK, "DELTA +127 on the hot page");
    call(0, request_word(0, OP_DELTA, 0, mate, 100), ST_OK, "DELTA +100 on its neighbour");

    for (int c = 0; c < CORES; c++) begin
      alloc_size[c] = 0;
      delta_credit[c] = 12;
      bank_mask[c] = 4'hF & ~(4'b1 << bank);
      if (c < 4 && !cut("two_cores_one_page") && !cut($sformatf("same_page_core%0d_plus_then_minus", c))
          && !cut($sformatf("same_page_core%0d_minus_then_plus", c))) begin
        hot_page[c] = (c == 3) ? mate : hot;
        hot_left[c] = 24;
        hot_sign[c] = -1;
      end
      gen_mode[c] = GEN_MIXED;
    end
    tick(40);
    open_window();
    tick(300);
    close_window();
    for (int c = 0; c < CORES; c++)
      delta_credit[c] = 0;
    for (int i = 0; i < 800 && (hot_left[0] + hot_left[1] + hot_left[2] + hot_left[3] > 0); i++)
      tick();
    stop_generators();
    wait_all();

    others = window_merges - window_ref_merges[bank];
    other_rate = rate(others, window_cycles);
    figure("hot_bank_merges_per_cycle", rate(window_ref_merges[bank], window_cycles));
    figure("other_banks_merges_per_cycle", other_rate);
    if (other_rate < 1.4)
      fail($sformatf("other banks merged %0.2f a cycle beside the hot page", other_rate));
    for (int c = 0; c < 4; c++)
      if (hot_left[c] > 0 || hot_busy[c] > 0)
        fail($sformatf("core %0d: %0d hot deltas not sent", c, hot_left[c] + hot_busy[c]));
    if (model.count[hot] != 128 || model.count[mate] != 101)
      fail($sformatf("bench: hot pages end at %0d and %0d", model.count[hot], model.count[mate]));
    call(0, request_word(0, OP_DELTA, 0, hot, -127), ST_OK, "DELTA -127 on the hot page");
    call(0, request_word(0, OP_RELEASE, 0, hot, 0), ST_OK, "RELEASE of the hot page");
    call(0, request_word(0, OP_DELTA, 0, mate, -101), ST_OK, "DELTA -101 freeing its neighbour");

    // every core aims at one reference bank
    // Each core keeps more deltas waiting than its buffer holds, all to different pages of that
    // bank, so every buffer stays full and picks its oldest entry in every cycle.
    // A few ALLOCs ride along and are answered ahead of the waiting deltas.
    for (int c = 0; c < CORES; c++) begin
      alloc_size[c] = cut("alloc_ahead_of_delta") ? 0 : 1;
      token_rate[c] = 0.05;
      tokens[c] = 0.0;
      delta_credit[c] = 24;
      bank_mask[c] = 4'b1 << bank;
      gen_mode[c] = GEN_MIXED;
    end
    tick(60);
    open_window();
    tick(300);
    close_window();
    stop_generators();
    wait_all();
    figure("one_bank_merges_per_cycle", rate(window_merges, window_cycles));
    if (hundredths(window_merges, window_cycles) < 0.5)
      fail($sformatf("%0d deltas to one reference bank answered in %0d cycles, below one every two cycles", window_merges, window_cycles));
  endtask

  // ONE PAGE, SEVERAL DELTAS
  // Each core works on six pages of its own, in steps whose statuses change when two deltas of one
  // page swap. No ALLOC is sent and every cache is full, so a page freed here stays in its bank.
  //   0: +1 then -1 at 256, refused then applied
  //   1: -1 then +1 at a count of one, the page freed and then raised as if its count were 1
  //   2: +2 then -3 at one, the -3 frees the page
  //   3: +127, +127, +3, -100 from one, the +3 refused between the others
  //   4: +1 from this core and +1 from the next at 255, exactly one refused
  //   5: -1 from this core and -1 from the next at two, the page freed
  task automatic same_page_orders();
    int page [CORES][6];
    bit plus_minus [CORES];
    bit minus_plus [CORES];
    bit between;
    bit freeing;
    bit shared_top;
    bit shared_free;
    int mark [CORES];
    int partner;
    int refused;
    int holder [CORES];
    between = !cut("refused_between");
    freeing = !cut("freeing_behind_plus");
    shared_top = !cut("two_cores_one_page") && !cut("two_cores_one_refused");
    shared_free = !cut("two_cores_one_page") && !cut("two_cores_free_page");
    for (int c = 0; c < CORES; c++) begin
      plus_minus[c] = !cut($sformatf("same_page_core%0d_plus_then_minus", c));
      minus_plus[c] = !cut($sformatf("same_page_core%0d_minus_then_plus", c)) && !cut("plus_behind_freeing_minus");
      for (int k = 0; k < 6; k++)
        page[c][k] = take_page(c, -1);
    end

    // set up
    for (int c = 0; c < CORES; c++) begin
      if (plus_minus[c]) begin
        delta(c, page[c][0], 127);
        delta(c, page[c][0], 127);
        delta(c, page[c][0], 1);
      end
      if (shared_top) begin
        delta(c, page[c][4], 127);
        delta(c, page[c][4], 127);
      end
      if (shared_free)
        delta(c, page[c][5], 1);
    end
    wait_all();

    // the pairs
    for (int c = 0; c < CORES; c++) begin
      mark[c] = responses[c].size();
      partner = (c + 1) % CORES;
      if (plus_minus[c]) begin
        delta(c, page[c][0], 1);
        delta(c, page[c][0], -1);
      end
      if (minus_plus[c]) begin
        model.touch_free[page[c][1]] = 1;
        delta(c, page[c][1], -1);
        delta(c, page[c][1], 1);
      end
      if (plus_minus[c] && freeing) begin
        delta(c, page[c][2], 2);
        delta(c, page[c][2], -3);
      end
      if (plus_minus[c] && between) begin
        delta(c, page[c][3], 127);
        delta(c, page[c][3], 127);
        delta(c, page[c][3], 3);
        delta(c, page[c][3], -100);
      end
      if (shared_top) begin
        model.race[page[c][4]] = 1;
        delta(c, page[c][4], 1);
        delta(partner, page[c][4], 1);
      end
      if (shared_free) begin
        delta(c, page[c][5], -1);
        delta(partner, page[c][5], -1);
      end
    end
    wait_all();

    // which core of each pair had its +1 at 255 applied
    for (int c = 0; c < CORES; c++) begin
      holder[c] = -1;
      refused = 0;
      model.race[page[c][4]] = 0;
      if (!shared_top)
        continue;
      for (int k = 0; k < 2; k++) begin
        partner = (c + k) % CORES;
        for (int i = mark[partner]; i < responses[partner].size(); i++)
          if (responses[partner][i].target == page[c][4] && responses[partner][i].delta == 1) begin
            if (responses[partner][i].status == ST_ERROR)
              refused++;
            else
              holder[c] = partner;
          end
      end
      if (refused != 1 || holder[c] < 0)
        fail($sformatf("two +1 from cores %0d and %0d on page %0d at 255 references: %0d refused", c, (c + 1) % CORES, page[c][4], refused));
    end

    // The freed-then-raised page holds two references while free: +127, +127 reach 256 and the
    // +1 after them is refused.
    for (int c = 0; c < CORES; c++) begin
      if (plus_minus[c]) begin
        delta(c, page[c][0], -127);
        delta(c, page[c][0], -127);
      end
      if (minus_plus[c]) begin
        delta(c, page[c][1], 127);
        delta(c, page[c][1], 127);
        delta(c, page[c][1], 1);
      end
      if (plus_minus[c] && between) begin
        delta(c, page[c][3], -127);
        delta(c, page[c][3], -27);
      end
      if (shared_top) begin
        delta(c, page[c][4], -127);
        delta(c, page[c][4], -127);
        delta(holder[c], page[c][4], -1);
      end
    end
    wait_all();

    // back to a free page with a stored count of zero
    for (int c = 0; c < CORES; c++)
      if (minus_plus[c]) begin
        delta(c, page[c][1], -127);
        delta(c, page[c][1], -127);
        delta(c, page[c][1], -1);
      end
    wait_all();
    for (int c = 0; c < CORES; c++) begin
      model.touch_free[page[c][1]] = 0;
      for (int k = 0; k < 6; k++)
        if (model.count[page[c][k]] == 1)
          idle_pages[c][page[c][k] % REF_BANKS].push_back(page[c][k]);
        else if (model.count[page[c][k]] != 0)
          fail($sformatf("bench: page %0d of core %0d ends step %0d with %0d references", page[c][k], c, k, model.count[page[c][k]]));
    end
  endtask

  // Waits for the open round to close, and closes one that opened behind it before the threshold
  // packet took effect.
  task automatic close_rounds();
    tick(8);
    if (round_open && acked == 8'h00)
      ack_all();
    wait_round(0, 100);
  endtask

  // Takes count pages of every core for the chains: the first same of them in reference bank
  // c mod 4, the others from the other three banks in turn.
  task automatic take_chain_pages(input int count, input int same);
    int bank;
    for (int c = 0; c < CORES; c++)
      for (int k = 0; k < count; k++) begin
        bank = c % REF_BANKS;
        if (k >= same)
          bank = (bank + 1 + (k - same) % 3) % REF_BANKS;
        chain_page[c][k] = take_page(c, bank);
        if (chain_page[c][k] < 0)
          fail($sformatf("bench: core %0d has no page of reference bank %0d for a chain", c, bank));
      end
  endtask

  task automatic return_chain_pages(input int count);
    for (int c = 0; c < CORES; c++)
      for (int k = 0; k < count; k++)
        if (model.count[chain_page[c][k]] != 1)
          fail($sformatf("bench: chain page %0d of core %0d ends with %0d references", chain_page[c][k], c, model.count[chain_page[c][k]]));
        else
          idle_pages[c][chain_page[c][k] % REF_BANKS].push_back(chain_page[c][k]);
  endtask

  // Every core sends P +1, D +1, P +1, P +127, P +127 behind some DELTA +1 to pages of the other
  // reference banks, D in the bank of P, with an optional DELTA +1 to another bank after D. In the
  // core's order the first +127 is applied and the second refused at 257.
  task automatic chain_behind_fillers(input int fillers, input bit stalled, input bit gap, input string name);
    int page;
    for (int c = 0; c < CORES; c++) begin
      page = chain_page[c][0];
      if (stalled)
        rsp_mode[c] = READY_OFF;
      for (int i = 0; i < fillers; i++)
        delta(c, chain_page[c][2 + i], 1);
      delta(c, page, 1);
      delta(c, chain_page[c][1], 1);
      if (gap)
        delta(c, chain_page[c][13], 1);
      delta(c, page, 1);
      delta(c, page, 127);
      delta(c, page, 127);
    end
    if (stalled) begin
      settle_stall(100);
      for (int c = 0; c < CORES; c++)
        rsp_mode[c] = READY_ON;
    end
    wait_all();
    for (int c = 0; c < CORES; c++) begin
      for (int i = 0; i < fillers; i++)
        delta(c, chain_page[c][2 + i], -1);
      delta(c, chain_page[c][1], -1);
      if (gap)
        delta(c, chain_page[c][13], -1);
      delta(c, chain_page[c][0], -128);
      delta(c, chain_page[c][0], -1);
    end
    wait_all();
    hit(name, CORES);
  endtask

  function automatic bit pair_cut(int c);
    return cut($sformatf("same_page_core%0d_plus_then_minus", c)) || cut($sformatf("same_page_core%0d_minus_then_plus", c));
  endfunction

  // Deltas to P alternate or repeat deep in a stalled buffer while two responses leave, and a
  // late delta to P follows. Every request must still be answered.
  task automatic deep_chain(input int form);
    int page;
    for (int c = 0; c < CORES; c++) begin
      rsp_mode[c] = READY_OFF;
      for (int i = 0; i < 8 - form; i++)
        delta(c, chain_page[c][1 + i], 1);
    end
    tick(60);
    for (int c = 0; c < CORES; c++) begin
      page = chain_page[c][0];
      for (int i = 0; i < 6; i++)
        delta(c, chain_page[c][9 - form + i], 1);
      if (form == 0)
        for (int i = 0; i < 8; i++)
          delta(c, page, pair_cut(c) ? 0 : (i % 2 == 0 ? 1 : -1));
      else begin
        for (int i = 0; i < 5; i++)
          delta(c, page, 1);
        for (int i = 0; i < 3; i++)
          delta(c, chain_page[c][14 + i], 1);
        delta(c, page, 1);
      end
    end
    if (form == 0) begin
      settle_stall(200);
      for (int c = 0; c < CORES; c++)
        rsp_script[c] = '{1, 0, 1};
      tick(4);
      for (int c = 0; c < CORES; c++) begin
        delta(c, chain_page[c][15], 1);
        delta(c, chain_page[c][0], 1);
      end
    end
    tick(80);
    for (int c = 0; c < CORES; c++)
      rsp_mode[c] = READY_ON;
    wait_all();
    for (int c = 0; c < CORES; c++)
      for (int k = 0; k < 17; k++)
        if (model.count[chain_page[c][k]] > 1)
          delta(c, chain_page[c][k], 1 - model.count[chain_page[c][k]]);
    wait_all();
    hit("deep_chain_late_delta", CORES);
  endtask

  // Every core acknowledges at once, and k cycles later core c sends D1, D2, D3, P, P, P +127 (B),
  // X, P +127 (M), all +1 but B and M, with D1 to D3 in the bank of P and X in another. The close
  // of the round falls inside the chain. B must be applied and M refused.
  task automatic chain_across_close(input int c, input int k);
    int page;
    page = chain_page[c][0];
    configure(REG_THRESHOLD, 0, 16383);
    wait_round(1, 40);
    ack_all();
    tick(k);
    for (int i = 1; i < 4; i++)
      delta(c, chain_page[c][i], 1);
    delta(c, page, 1);
    delta(c, page, 1);
    delta(c, page, 127);
    delta(c, chain_page[c][4], 1);
    delta(c, page, 127);
    configure(REG_THRESHOLD, 0, 0);
    close_rounds();
    wait_core(c);
    wait_events();
    for (int i = 1; i < 5; i++)
      delta(c, chain_page[c][i], -1);
    delta(c, page, -128);
    delta(c, page, -1);
    wait_core(c);
    hit("chain_across_round_close");
  endtask

  // Brings the chain pages of core c back to one reference.
  task automatic restore_chain_pages(input int c);
    int excess;
    for (int k = 0; k < CHAIN_PAGES; k++)
      for (excess = model.count[chain_page[c][k]] - 1; excess > 0; excess -= 128)
        delta(c, chain_page[c][k], excess > 128 ? -128 : -excess);
    wait_core(c);
  endtask

  // The two DELTA +127 to P in the core's order: the first applied at 129, the second refused at 257.
  function automatic bit pair_statuses(int c, int first, string name);
    response_t list [$];
    logic [1:0] status;
    int seen;
    responses_in_request_order(c, first, list);
    seen = 0;
    foreach (list[i])
      if (list[i].opcode == OP_DELTA && list[i].target == chain_page[c][0] && list[i].delta == 127) begin
        status = seen == 0 ? ST_OK : ST_ERROR;
        if (list[i].status != status)
          fail($sformatf("core %0d, %s: DELTA +127 number %0d to page %0d answered status %0d, expected %0d",
                         c, name, seen + 1, chain_page[c][0], list[i].status, status));
        seen++;
      end
    if (seen != 2)
      fail($sformatf("core %0d, %s: %0d responses to DELTA +127 on page %0d, expected 2", c, name, seen, chain_page[c][0]));
    return seen == 2;
  endfunction

  // Seven fillers wait on a stalled channel until six responses sit at the port, then fillers
  // more and P +1, D +1, P +1, P +127 (B), P +127 (C) follow one a cycle. With ten fillers C is
  // the sixteenth delta in the buffer.
  task automatic chain_behind_backlog(input int c, input int fillers);
    int first;
    int page;
    page = chain_page[c][0];
    first = responses[c].size();
    rsp_mode[c] = READY_OFF;
    for (int i = 0; i < 7; i++)
      delta(c, chain_page[c][2 + i], 1);
    tick(60);

    for (int i = 0; i < fillers; i++)
      delta(c, chain_page[c][9 + i], 1);
    delta(c, page, 1);
    delta(c, chain_page[c][1], 1);
    delta(c, page, 1);
    delta(c, page, 127);
    delta(c, page, 127);
    tick(80);

    rsp_mode[c] = READY_ON;
    wait_core(c);
    if (pair_statuses(c, first, "chain behind a stalled backlog"))
      hit("chain_behind_stalled_backlog");
    restore_chain_pages(c);
  endtask

  // On an open channel: fillers, P +1, D +1, P +1, X +1 with X in another reference bank, then
  // P +127 (B) and P +127 (M), one a cycle.
  task automatic chain_open_other_bank(input int c, input int fillers);
    int first;
    int page;
    page = chain_page[c][0];
    first = responses[c].size();
    for (int i = 0; i < fillers; i++)
      delta(c, chain_page[c][2 + i], 1);
    delta(c, page, 1);
    delta(c, chain_page[c][1], 1);
    delta(c, page, 1);
    delta(c, chain_page[c][CHAIN_PAGES - 1], 1);
    delta(c, page, 127);
    delta(c, page, 127);
    wait_core(c);
    if (pair_statuses(c, first, "chain with another bank before the +127s"))
      hit("chain_open_other_bank");
    restore_chain_pages(c);
  endtask

  // Behind seven stalled fillers, eleven more fillers, P +1, D +1, P +1, P +127 (B), Q +1 and
  // P +127 (M) go one a cycle, so B is the sixteenth delta held. Opening cycles after the first of
  // the eleven is accepted, rsp_ready is high for two cycles and low again for 60.
  task automatic chain_two_out(input int c, input int opening);
    int first;
    int mark;
    int page;
    page = chain_page[c][0];
    first = responses[c].size();
    rsp_mode[c] = READY_OFF;
    for (int i = 0; i < 7; i++)
      delta(c, chain_page[c][2 + i], 1);
    tick(60);

    mark = accepted[c];
    for (int i = 0; i < 11; i++)
      delta(c, chain_page[c][9 + i], 1);
    delta(c, page, 1);
    delta(c, chain_page[c][1], 1);
    delta(c, page, 1);
    delta(c, page, 127);
    delta(c, chain_page[c][CHAIN_PAGES - 1], 1);
    delta(c, page, 127);

    // open the channel for two cycles
    // The script starts with the next edge, so the edge of the first acceptance counts as zero.
    for (int i = 0; i < 200 && accepted[c] == mark; i++)
      tick();
    if (accepted[c] == mark)
      fail($sformatf("bench: core %0d did not have its first chain filler accepted", c));
    rsp_script[c] = {};
    repeat (opening - 1)
      rsp_script[c].push_back(1'b0);
    rsp_script[c].push_back(1'b1);
    rsp_script[c].push_back(1'b1);
    while (rsp_script[c].size() > 0)
      tick();
    tick(60);

    rsp_mode[c] = READY_ON;
    wait_core(c);
    if (pair_statuses(c, first, "chain with two responses out"))
      hit("chain_sixteenth_two_out");
    restore_chain_pages(c);
  endtask

  // A quota packet accepted in cycle written takes effect for requests accepted from written + 1 to
  // written + 4, so it can fall in the four-cycle hit window of an ALLOC accepted from written - 2 on.
  function automatic bit near_packet(longint accepted, longint written);
    return accepted >= written - 2 && accepted <= written + CONFIG_LATENCY;
  endfunction

  // RUN: CONFIGURATION PACKETS AND COMMAND PASS-THROUGH
  task automatic test_config();
    longint first_edge;
    longint last_edge;
    longint written;
    int old_pages;
    int late_old;
    int first;
    int expected_sum;
    int quota_ok;
    int quota_refused;
    int first_hit [2];
    longint raised;
    int longest;
    longint due;
    longint previous;
    response_t response;
    aim("quota_window_either");
    aim("quota_new_value_t4");
    aim("words_behind_stalled_output");
    aim("words_through_pulsed_output");
    aim("new_home_after_empty");
    start_run();
    tick(40);

    // words wait behind a stalled cmd_out, then leave in order
    if (!cut("words_behind_stalled_output")) begin
      cmd_mode = READY_OFF;
      first = cmd_forwarded;
      for (int k = 0; k < 8; k++)
        command(command_word());
      tick(30);
      cmd_mode = READY_ON;
      wait_commands();
      if (cmd_forwarded - first != 8)
        fail($sformatf("%0d of 8 words forwarded after cmd_out_ready rose", cmd_forwarded - first));
      hit("words_behind_stalled_output", cmd_forwarded - first);
    end
    if (!cut("words_through_pulsed_output")) begin
      cmd_mode = READY_PULSE;
      first = cmd_forwarded;
      for (int k = 0; k < 8; k++)
        command(command_word());
      wait_commands();
      cmd_mode = READY_ON;
      hit("words_through_pulsed_output", cmd_forwarded - first);
    end

    // one word a cycle with cmd_out_ready high
    first_edge = -1;
    first = cmd_forwarded;
    for (int k = 0; k < 48; k++)
      command(command_word());
    for (int i = 0; i < 200 && (cmd_pending.size() > 0 || cmd_expected.size() > 0 || cmd_in_valid); i++) begin
      tick();
      if (first_edge < 0 && cmd_forwarded > first)
        first_edge = cmd_forward_edge;
    end
    last_edge = cmd_forward_edge;
    figure("command_words_per_cycle", rate(48, last_edge - first_edge + 1));
    if (last_edge - first_edge != 47)
      fail($sformatf("48 command words took %0d cycles to leave", last_edge - first_edge + 1));
    if (last_edge - cmd_accept_edge > 4)
      fail($sformatf("last command word left %0d cycles after it entered", last_edge - cmd_accept_edge));

    // ready toggling, with ignored registers and near-miss units mixed in
    cmd_mode = READY_RANDOM;
    for (int k = 0; k < 64; k++) begin
      case (k % 8)
        1: command(config_word(4, 0, 16'hFFFF));
        3: command(config_word(6, 0, 0));
        5: command(config_word(7, 1, 6));
        7: command(config_word(8 + k % 8, k % 8, k));
        default: command(command_word());
      endcase
      if (k % 16 == 2)
        command({8'hA1, $urandom, 24'h0});
      if (k % 16 == 10)
        command({8'h20, 56'hA0A0A0A0A0A0A0});
    end
    wait_commands();
    cmd_mode = READY_ON;
    tick(40);
    if (rounds > 0)
      fail("a consumed register 4 packet started a round");
    call(0, request_word(0, OP_ALLOC, 1, 0, 0), ST_OK, "ALLOC after a register 6 packet");
    first = responses[1].size();
    for (int k = 0; k < 12; k++)
      alloc(1, 4);
    wait_core(1);
    for (int k = first + 4; k < responses[1].size(); k++)
      for (int j = 0; j < responses[1][k].pages; j++)
        if (responses[1][k].page[j] / BANK_PAGES != 1)
          fail($sformatf("core 1 granted page %0d after a register 7 packet", responses[1][k].page[j]));

    // threshold takes bits 13:0 only
    configure(REG_THRESHOLD, 5, 16'h4000);
    tick(40);
    if (rounds > 0)
      fail("threshold 16'h4000 started a round");

    // quota applies from four cycles after acceptance, and delays a hit of its own core by one cycle
    for (int c = 4; c < 6; c++) begin
      first_hit[c - 4] = responses[c].size();
      alloc_size[c] = 1;
      token_rate[c] = 1.0;
      gen_mode[c] = GEN_ALLOC;
    end
    tick(12);
    command(config_word(REG_QUOTA, 5, 1000));
    wait_commands();
    raised = config_edge;
    tick(12);
    if (!cut("quota_window_either") && !cut("quota_new_value_t4"))
      command(config_word(REG_QUOTA, 5, 0));
    wait_commands();
    written = config_edge;
    tick(16);
    stop_generators();
    wait_all();

    // An ALLOC that follows a delayed one back to back waits one cycle for the response channel.
    longest = 0;
    for (int c = 4; c < 6; c++) begin
      previous = -1;
      for (int k = first_hit[c - 4]; k < responses[c].size(); k++) begin
        response = responses[c][k];
        due = response.accepted + HIT_LATENCY;
        if (c == 5 && (near_packet(response.accepted, raised) || near_packet(response.accepted, written)))
          due++;
        if (previous + 1 > due)
          due = previous + 1;
        previous = response.answered;
        if (response.status != ST_OK)
          continue;
        if (response.answered - response.accepted > longest)
          longest = response.answered - response.accepted;
        if (response.answered > due)
          fail($sformatf("core %0d: ALLOC accepted in cycle %0d answered in cycle %0d, due by %0d, quota packets in cycles %0d and %0d",
                         c, response.accepted, response.answered, due, raised, written));
      end
    end
    figure_count("hit_latency_beside_quota_packet", longest);
    quota_ok = 0;
    quota_refused = 0;
    for (int k = 0; k < responses[5].size(); k++)
      if (responses[5][k].accepted >= written + CONFIG_LATENCY) begin
        if (responses[5][k].status == ST_OK)
          quota_ok++;
        else
          quota_refused++;
      end
    if ((quota_ok > 0 || quota_refused < 8) && !cut("quota_window_either") && !cut("quota_new_value_t4"))
      fail($sformatf("quota 0 for core 5: %0d granted and %0d refused from four cycles on", quota_ok, quota_refused));
    for (int k = 0; k < responses[4].size(); k++)
      if (responses[4][k].status != ST_OK)
        fail("core 4 refused while only core 5 had its quota changed");
    for (int c = 0; c < CORES; c++)
      if (c != 5)
        call(c, request_word(0, OP_ALLOC, 1, 0, 0), ST_OK, "ALLOC after quota 0 for core 5");
    configure(REG_QUOTA, 5, 16'hFFFF);

    // refill level 16'h0041 acts as 4, and home bank 16'hFFF5 as bank 5
    configure(REG_LEVEL, 3, 16'h0041);
    for (int c = 0; c < CORES; c++)
      for (int k = 0; k < 12; k++)
        alloc(c, 4);
    wait_all();
    alloc_size[2] = 1;
    token_rate[2] = 1.0;
    gen_mode[2] = GEN_ALLOC;
    tick(6);
    command(config_word(REG_HOME, 2, 16'hFFF5));
    wait_commands();
    written = config_edge;
    tick(40);
    stop_generators();
    wait_core(2);
    old_pages = 0;
    late_old = 0;
    for (int k = 0; k < responses[2].size(); k++)
      if (responses[2][k].accepted >= written + CONFIG_LATENCY && responses[2][k].pages > 0) begin
        if (responses[2][k].page[0] / BANK_PAGES == 2)
          old_pages++;
        if (responses[2][k].page[0] / BANK_PAGES != 5 && responses[2][k].answered > written + 30)
          late_old++;
      end
    figure_count("home_bank_old_pages", old_pages);
    if (old_pages > 4 || late_old > 0)
      fail($sformatf("core 2 took %0d pages of its old home bank after the change, %0d of them late", old_pages, late_old));
    alloc(2, 4);
    alloc(2, 4);
    wait_core(2);

    // level seen in the sum: every cache holds exactly the level when idle
    tick(40);
    if (model.level != 4)
      fail($sformatf("bench: refill level %0d after the packet with value 16'h0041", model.level));
    expected_sum = PAGES - model.in_use - CORES * model.level;
    low_water_sum = '{expected_sum, expected_sum};
    done_sum = '{expected_sum, expected_sum};
    command(config_word(REG_THRESHOLD, 0, 16'hFFFF));
    wait_commands();
    written = config_edge;
    wait_round(1, 20);
    figure_count("threshold_to_pr_req_cycles", rise_edge - written);
    if (rise_edge - written < 1 || rise_edge - written > 12)
      fail($sformatf("round started %0d cycles after the threshold packet", rise_edge - written));
    configure(REG_LEVEL, 0, 63);
    configure(REG_THRESHOLD, 0, 0);
    ack_all();
    wait_round(0, 40);
    wait_events();
    tick(60);
    expected_sum = PAGES - model.in_use - CORES * model.level;
    low_water_sum = '{expected_sum, expected_sum};
    done_sum = '{expected_sum, expected_sum};
    configure(REG_THRESHOLD, 0, 16'hFFFF);
    wait_round(1, 20);
    configure(REG_THRESHOLD, 0, 512);
    ack_all();
    wait_round(0, 40);

    // a core whose home bank ran dry gets a home bank with pages
    if (!cut("new_home_after_empty")) begin
      pulse_greset();
      new_home_after_empty();
    end
  endtask

  // Cores 3 and 4 take pages until their home banks are empty and they steal, then their home
  // banks move to 2 and 5. Once the pages cached or in flight from the steal bank are granted
  // (16 and two refills of four), every page comes from the new home bank.
  task automatic new_home_after_empty();
    int core [2];
    int home [2];
    int first [2];
    int stolen;
    int page;
    int pages;
    int late;
    core = '{3, 4};
    home = '{2, 5};
    for (int k = 0; k < 2; k++) begin
      first[k] = responses[core[k]].size();
      alloc_size[core[k]] = 4;
      token_rate[core[k]] = 4.0;
      gen_mode[core[k]] = GEN_ALLOC;
    end
    stolen = 0;
    for (int i = 0; i < 1500 && stolen < 2; i++) begin
      tick();
      stolen = 0;
      for (int k = 0; k < 2; k++) begin
        for (int r = first[k]; r < responses[core[k]].size(); r++)
          for (int j = 0; j < responses[core[k]][r].pages; j++)
            if (responses[core[k]][r].page[j] / BANK_PAGES != core[k])
              gen_mode[core[k]] = GEN_OFF;
        first[k] = responses[core[k]].size();
        if (gen_mode[core[k]] == GEN_OFF)
          stolen++;
      end
    end
    stop_generators();
    wait_all();
    if (stolen < 2)
      fail("cores 3 and 4 did not empty their home banks within 1500 cycles");
    for (int k = 0; k < 2; k++)
      configure(REG_HOME, core[k], home[k]);
    for (int k = 0; k < 2; k++) begin
      first[k] = responses[core[k]].size();
      for (int r = 0; r < 12; r++)
        alloc(core[k], 4);
    end
    wait_all();
    for (int k = 0; k < 2; k++) begin
      pages = 0;
      late = 0;
      for (int r = first[k]; r < responses[core[k]].size(); r++) begin
        if (responses[core[k]][r].status != ST_OK)
          fail($sformatf("core %0d: ALLOC after its home bank moved to %0d answered status %0d", core[k], home[k], responses[core[k]][r].status));
        for (int j = 0; j < responses[core[k]][r].pages; j++) begin
          page = responses[core[k]][r].page[j];
          if (pages >= DEPTH + 8 && page / BANK_PAGES != home[k])
            late++;
          pages++;
        end
      end
      if (late > 0 || pages < 4 * 12)
        fail($sformatf("core %0d: %0d of %0d pages after the first %0d came from outside its new home bank %0d", core[k], late, pages, DEPTH + 8, home[k]));
      else
        hit("new_home_after_empty");
    end
  endtask

  // RUN: GCLK RESET ALONE
  task automatic test_greset();
    int quota_first;
    bit offered;
    bit first_cycle;
    aim("reset_mid_traffic");
    aim("gclk_reset_with_event_offered");
    aim("first_cycle_accepts");
    aim("reset_in_round");
    aim("second_ack");
    offered = !cut("gclk_reset_with_event_offered");
    first_cycle = !cut("first_cycle_accepts");
    evt_mode = offered ? READY_OFF : READY_ON;
    start_run();
    tick(40);
    for (int c = 0; c < CORES; c++) begin
      alloc_size[c] = 2;
      token_rate[c] = 0.5;
      delta_credit[c] = 8;
      gen_mode[c] = GEN_MIXED;
    end
    for (int k = 0; k < 40; k++)
      command(command_word());
    tick(60);
    if (!evt_seen_valid && offered)
      fail("no event on offer before the gclk reset");
    if (cut("reset_mid_traffic")) begin
      stop_generators();
      wait_all();
      wait_commands();
    end

    set_greset(0);
    tick(8);
    if (first_cycle) begin
      for (int c = 0; c < CORES; c++)
        alloc(c, c == 3 ? 1 : 2);
      command(config_word(REG_QUOTA, 3, 1));
      command(command_word());
    end
    set_greset(1);
    tick(100);
    ack_all();
    wait_init();
    wait_all();
    if (first_cycle) begin
      for (int c = 0; c < CORES; c++)
        if (first_accept[c] != ready_edge[c])
          fail($sformatf("core %0d: first request accepted in cycle %0d, its port became ready in cycle %0d", c, first_accept[c], ready_edge[c]));
        else
          hit("first_cycle_accepts");
      if (config_edge != ready_edge[CORES])
        fail($sformatf("configuration packet accepted in cycle %0d, cmd_in became ready in cycle %0d", config_edge, ready_edge[CORES]));
      else
        hit("first_cycle_accepts");
      for (int c = 0; c < CORES; c++)
        expect_status(c, ST_OK, "ALLOC in the first cycle after init");
      call(3, request_word(0, OP_ALLOC, 1, 0, 0), ST_QUOTA, "ALLOC after quota 1 from the first cycle");
    end
    wait_commands();

    // the old event still on offer comes first, then the PR_DONE of this init
    tick(20);
    quota_first = events_taken;
    evt_mode = READY_ON;
    wait_events();
    tick(20);
    if (events_taken - quota_first != 2 && offered)
      fail($sformatf("%0d events delivered after the gclk reset, expected 2", events_taken - quota_first));

    // a reset inside an open round
    if (!cut("reset_in_round")) begin
      configure(REG_THRESHOLD, 0, 16'hFFFF);
      wait_round(1, 20);
      wait_events();
      set_greset(0);
      tick(8);
      set_greset(1);
      wait_init();
      wait_events();
      if (round_open)
        fail("round still open after the gclk reset");
    end

    // a second acknowledgement from one core does not close the round
    configure(REG_THRESHOLD, 0, 16'hFFFF);
    wait_round(1, 20);
    configure(REG_THRESHOLD, 0, 512);
    for (int c = 0; c < CORES - 1; c++)
      ack(c);
    if (!cut("second_ack"))
      ack(0);
    tick(20);
    if (!round_open)
      fail("round closed without the acknowledgement of core 7");
    ack(CORES - 1);
    wait_round(0, 40);
  endtask

  // RUN: ECLK RESET ALONE AND EVENT OVERFLOW
  task automatic test_ereset();
    int earlier;
    int count;
    int plain;
    delivery_t item;
    aim("eclk_reset_right_after_take");
    aim("eclk_reset_with_event_offered");
    aim("eclk_reset_mid_traffic");
    aim("overflow_delivered");
    start_run();
    tick(40);

    // the cores keep working through both eclk resets
    if (!cut("eclk_reset_mid_traffic"))
      for (int c = 0; c < CORES; c++) begin
        alloc_size[c] = 2;
        token_rate[c] = 0.25;
        delta_credit[c] = 2;
        gen_mode[c] = GEN_MIXED;
      end

    // reset right behind a delivery, across a whole round
    if (!cut("eclk_reset_right_after_take")) begin
      configure(REG_THRESHOLD, 0, 16'hFFFF);
      wait_round(1, 20);
      earlier = events_taken;
      for (int i = 0; i < 200 && events_taken == earlier; i++)
        tick();
      #0.3;
      erst_n = 1'b0;
      tick(4);
      ack_all();
      wait_round(0, 40);
      wait_round(1, 20);
      configure(REG_THRESHOLD, 0, 512);
      ack_all();
      wait_round(0, 40);
      tick(200);
      set_ereset(1);
      wait_events();
    end

    // reset while an event is on offer
    if (!cut("eclk_reset_with_event_offered")) begin
      evt_mode = READY_OFF;
      configure(REG_THRESHOLD, 0, 16'hFFFF);
      wait_round(1, 20);
      tick(30);
      if (!evt_seen_valid)
        fail("no event on offer before the eclk reset");
      set_ereset(0);
      tick(20);
      set_ereset(1);
      tick(20);
      earlier = events_taken;
      evt_mode = READY_ON;
      wait_events();
      tick(20);
      if (events_taken - earlier != 1)
        fail($sformatf("event on offer at the eclk reset delivered %0d times", events_taken - earlier));
    end else begin
      configure(REG_THRESHOLD, 0, 16'hFFFF);
      wait_round(1, 20);
    end
    stop_generators();
    wait_all();

    // eleven events against the one on offer and four waiting
    evt_mode = READY_OFF;
    earlier = model.delivered.size();
    for (int k = 0; k < 5 && !cut("overflow_delivered"); k++) begin
      tick(30);
      ack_all();
      wait_round(0, 40);
      wait_round(1, 20);
    end
    tick(30);
    configure(REG_THRESHOLD, 0, 512);
    tick(30);
    ack_all();
    wait_round(0, 40);
    tick(30);
    evt_mode = READY_ON;
    wait_events();
    tick(20);
    count = model.delivered.size() - earlier;
    plain = 0;
    for (int k = earlier; k < model.delivered.size() && !model.delivered[k].data[14]; k++)
      plain++;
    figure_count("overflow_events_delivered", count);
    if ((plain != 4 || count != 5) && !cut("overflow_delivered"))
      fail($sformatf("overflow delivered %0d events, %0d before the overflow flag, expected the one on offer, three more and the overflow", count, plain));
    item = model.delivered[model.delivered.size() - 1];
    if ((!item.data[15] || !item.data[14]) && !cut("overflow_delivered"))
      fail($sformatf("last event after overflow is %s", event_name(item.data)));
  endtask

  // RUN: A STALLED CORE
  // Core 0 stops taking responses while releasing pages of bank 0, which core 1 also allocates
  // from. Those pages may be granted to core 1 before core 0 takes the RELEASE responses.
  task automatic test_stall();
    int stall_start;
    int taken;
    int first;
    longint resumed;
    real others;
    int first_response [CORES];
    for (int c = 0; c < CORES; c++)
      aim($sformatf("delta_buffer_full_core%0d", c));
    aim("most_deltas");
    aim("most_allocs");
    aim("most_allocs_behind_deltas");
    aim("most_deltas_behind_allocs");
    aim("grant_before_free_answered");
    aim("same_limit_every_core");
    aim("one_out_one_in_releases");
    aim("one_out_one_in_allocs");
    aim("alloc_one_behind_stalled_allocs");
    start_run();
    tick(40);
    if (!cut("grant_before_free_answered"))
      configure(REG_HOME, 1, 0);
    for (int k = 0; k < 12; k++)
      alloc(0, 4);
    wait_core(0);
    for (int c = 1; c < CORES; c++) begin
      alloc_size[c] = 4;
      token_rate[c] = (c == 1) ? 2.0 : 0.75;
      delta_credit[c] = 12;
      gen_mode[c] = GEN_MIXED;
    end
    tick(60);

    rsp_mode[0] = READY_OFF;
    stall_start = accepted[0];
    delta_credit[0] = 64;
    gen_mode[0] = GEN_RELEASE;
    tick(20);
    open_window();
    tick(300);
    close_window();
    taken = accepted[0] - stall_start;
    figure_count("stalled_core_accepted", taken);
    figure_count("pages_granted_before_release_answered", model.early_grants);
    if (taken < STALL_LEAST || taken > STALL_MOST)
      fail($sformatf("stalled core accepted %0d requests, expected %0d to %0d", taken, STALL_LEAST, STALL_MOST));
    if (req_ready[0] !== 1'b0)
      fail("stalled core still ready after its delta buffer filled");
    others = rate(window_merges - window_core_merges[0], window_cycles);
    figure("merges_per_cycle_beside_stall", others);
    if (others < 1.75)
      fail($sformatf("other cores merged %0.2f deltas a cycle beside the stalled core", others));
    for (int c = 1; c < CORES; c++)
      if (window_core_accepted[c] < 50)
        fail($sformatf("core %0d: %0d requests accepted beside the stalled core", c, window_core_accepted[c]));

    // the two-entry output buffer empties in two cycles, the rest as the banks reach it
    gen_mode[0] = GEN_OFF;
    first = answered[0];
    rsp_mode[0] = READY_ON;
    tick(2);
    if (answered[0] - first < 2)
      fail($sformatf("stalled core answered %0d responses in the first two cycles after the stall", answered[0] - first));
    resumed = cycle;
    for (int i = 0; i < 120 && answered[0] - first < taken; i++)
      tick();
    figure_count("stalled_backlog_cycles", cycle - resumed + 2);
    if (answered[0] - first < taken)
      fail($sformatf("stalled core answered %0d of its %0d requests within 120 cycles", answered[0] - first, taken));

    // finished responses leave a stalled buffer oldest first
    // Every core stops taking responses and sends RELEASEs in two groups. The earliest responses
    // of the first group leave the buffer and the second group takes their entries again, so the
    // entries no longer age in index order. The RELEASEs need about 60 cycles at two a cycle, so
    // all are applied before the channels reopen. The responses outside the buffer and the one in
    // its response register may come in the order they finished, and every later one must follow
    // the order of the requests.
    stop_generators();
    wait_all();
    for (int c = 0; c < CORES; c++)
      for (int k = 0; k < 6; k++)
        alloc(c, 4);
    wait_all();
    for (int c = 0; c < CORES; c++) begin
      rsp_mode[c] = READY_OFF;
      first_response[c] = responses[c].size();
      for (int k = 0; k < 14; k++)
        release_page(c, take_page(c, -1));
    end
    tick(STALL_SETTLE);
    for (int c = 0; c < CORES; c++)
      for (int k = 0; k < STALL_LEAST - 14; k++)
        release_page(c, take_page(c, -1));
    tick(STALL_SETTLE);
    for (int c = 0; c < CORES; c++)
      rsp_mode[c] = READY_ON;
    wait_all();
    for (int c = 0; c < CORES; c++)
      for (int k = first_response[c] + STALL_UNORDERED + 1; k < responses[c].size(); k++)
        if (responses[c][k].accepted < responses[c][k - 1].accepted)
          fail($sformatf("core %0d: RELEASE of page %0d accepted in cycle %0d answered after RELEASE of page %0d accepted in cycle %0d, both finished during a stall",
                         c, responses[c][k].target, responses[c][k].accepted, responses[c][k - 1].target, responses[c][k - 1].accepted));

    // every delta buffer full, one core at a time, each taking the same number of DELTAs
    hold_pages(8);
    for (int c = 0; c < CORES; c++) begin
      stall_limit[c] = -1;
      if (!cut($sformatf("delta_buffer_full_core%0d", c)) && !(cut("same_limit_every_core") && c > 0))
        fill_delta_buffer(c);
    end
    compare_stall_limits();

    // one response out lets one more request in
    for (int form = 0; form < 2; form++)
      if (!cut(form == 0 ? "one_out_one_in_releases" : "one_out_one_in_allocs"))
        one_out_one_in(form);

    // an ALLOC of one page behind stalled ALLOCs of four, with malformed requests behind it
    for (int form = 0; form < 2 && !cut("alloc_one_behind_stalled_allocs"); form++)
      alloc_one_behind(form);

    // stalled cores under every mix of requests
    for (int mix = 0; mix < 4; mix++)
      stall_mix_run(mix);
  endtask

  function automatic void own_pages(int c, output int list [$]);
    list = {};
    for (int b = 0; b < REF_BANKS; b++)
      for (int i = 0; i < idle_pages[c][b].size(); i++)
        list.push_back(idle_pages[c][b][i]);
  endfunction

  // Returns once no core has had a request accepted for 20 cycles.
  task automatic settle_stall(input int limit);
    int total;
    int last;
    int quiet;
    last = -1;
    quiet = 0;
    for (int i = 0; i < limit && quiet < 20; i++) begin
      tick();
      total = 0;
      for (int c = 0; c < CORES; c++)
        total += accepted[c];
      if (total == last)
        quiet++;
      else
        quiet = 0;
      last = total;
    end
  endtask

  // DELTA 0 leaves every count as it is, so the same few pages serve every entry.
  task automatic fill_delta_buffer(input int c);
    int list [$];
    int first;
    int taken;
    bit full;
    own_pages(c, list);
    rsp_mode[c] = READY_OFF;
    first = accepted[c];
    for (int k = 0; k < 30; k++)
      delta(c, list[k % list.size()], 0);
    stall_mix = "one_core";
    settle_stall(300);
    stall_mix = "";
    taken = accepted[c] - first;
    stall_limit[c] = taken;
    if (req_ready[c] !== 1'b0 || taken < STALL_LEAST)
      fail($sformatf("core %0d: req_ready %b with %0d DELTAs accepted since its response channel stalled", c, req_ready[c], taken));
    full = delta_out[c] >= STALL_LEAST;
    rsp_mode[c] = READY_ON;
    wait_core(c);
    if (full && answered[c] == accepted[c])
      hit($sformatf("delta_buffer_full_core%0d", c));
  endtask

  // The stall limit follows from the same buffers in every core.
  task automatic compare_stall_limits();
    int measured;
    string limits;
    measured = 0;
    limits = "";
    for (int c = 0; c < CORES; c++) begin
      limits = {limits, $sformatf(" %0d", stall_limit[c])};
      if (stall_limit[c] >= 0)
        measured++;
    end
    $display("stall limits, cores 0 to 7:%s", limits);
    for (int c = 1; c < CORES; c++)
      if (stall_limit[c] >= 0 && stall_limit[0] >= 0 && stall_limit[c] != stall_limit[0])
        defer("same_limit", $sformatf("stalled cores took different numbers of DELTAs before req_ready fell (cores 0 to 7):%s", limits));
    if (measured == CORES)
      hit("same_limit_every_core", CORES);
  endtask

  // Every core stalls at its limit with RELEASEs (form 0) or ALLOCs of one page (form 1), then
  // lets exactly one response out. Its req_ready must rise again for one more request.
  task automatic one_out_one_in(input int form);
    int before_accepted [CORES];
    int before_answered [CORES];
    int page;
    hold_pages(40);
    for (int c = 0; c < CORES; c++) begin
      rsp_mode[c] = READY_OFF;
      for (int k = 0; k < 30; k++)
        if (form == 0) begin
          page = take_page(c, -1);
          release_page(c, page);
        end else
          alloc(c, 1);
    end
    settle_stall(300);
    for (int c = 0; c < CORES; c++) begin
      before_accepted[c] = accepted[c];
      before_answered[c] = answered[c];
      rsp_script[c] = '{1};
    end
    tick(20);
    for (int c = 0; c < CORES; c++) begin
      if (answered[c] - before_answered[c] != 1)
        fail($sformatf("core %0d: %0d responses left in one cycle of rsp_ready", c, answered[c] - before_answered[c]));
      if (accepted[c] == before_accepted[c])
        defer($sformatf("one_in_%0d_%0d", form, c),
              $sformatf("core %0d: stalled with %0d %s open, one response left in cycle %0d and no request was accepted in the 20 cycles after",
                        c, model.outstanding[c].size(), form == 0 ? "RELEASEs" : "ALLOCs", cycle - 20));
      else
        hit(form == 0 ? "one_out_one_in_releases" : "one_out_one_in_allocs");
      rsp_mode[c] = READY_ON;
    end
    wait_all(2000);
  endtask

  // ALLOC 4, 4, 1, 4 from a cache that holds pages, with the response channel stalled for 30
  // cycles. In form 1 a reserved opcode and an ALLOC of 0 follow the ALLOC of one page.
  task automatic alloc_one_behind(input int form);
    int first [CORES];
    int one [CORES];
    for (int c = 0; c < CORES; c++) begin
      first[c] = responses[c].size();
      rsp_mode[c] = READY_OFF;
      alloc(c, 4);
      alloc(c, 4);
      alloc(c, 1);
      if (form == 1) begin
        send(c, request_word(0, OP_RESERVED, 1, 0, 0));
        alloc(c, 0);
      end
      alloc(c, 4);
    end
    tick(30);
    for (int c = 0; c < CORES; c++)
      rsp_mode[c] = READY_ON;
    wait_all();
    for (int c = 0; c < CORES; c++) begin
      one[c] = -1;
      for (int k = first[c]; k < responses[c].size(); k++)
        if (responses[c][k].opcode == OP_ALLOC && responses[c][k].count == 1 && !responses[c][k].bad)
          one[c] = k;
      if (one[c] < 0 || responses[c][one[c]].status != ST_OK || responses[c][one[c]].pages != 1)
        fail($sformatf("core %0d: ALLOC of one page behind stalled ALLOCs of four answered %s", c,
                       one[c] < 0 ? "never" : $sformatf("status %0d with %0d pages", responses[c][one[c]].status, responses[c][one[c]].pages)));
      else
        hit("alloc_one_behind_stalled_allocs");
    end
  endtask

  // Every core stalls at once and sends 30 requests of one mix. Where a mix has ALLOCs and deltas,
  // each core splits them at its own point, so one pass covers eight splits. The largest number
  // accepted and not answered is counted for the mix while the channels are stalled.
  task automatic stall_mix_run(input int mix);
    string names [4];
    int list [$];
    int page;
    int kept [CORES];
    names = '{"deltas", "allocs", "allocs_behind_deltas", "deltas_behind_allocs"};
    if (cut({"most_", names[mix]}))
      return;
    for (int c = 0; c < CORES; c++) begin
      own_pages(c, list);
      kept[c] = list.size();
      rsp_mode[c] = READY_OFF;
      for (int k = 0; k < 30; k++) begin
        case (mix)
          0: delta(c, list[k % list.size()], 0);
          1: alloc(c, 1);
          2: if (k < 12 + 2 * c)
               delta(c, list[k % list.size()], 0);
             else
               alloc(c, 1);
          default: if (k < 1 + c)
                     alloc(c, 1);
                   else
                     delta(c, list[k % list.size()], 0);
        endcase
      end
    end
    stall_mix = names[mix];
    settle_stall(400);
    stall_mix = "";
    for (int c = 0; c < CORES; c++)
      rsp_mode[c] = READY_ON;
    wait_all(2000);
    for (int c = 0; c < CORES; c++) begin
      own_pages(c, list);
      for (int k = list.size(); k > kept[c]; k--)
        release_page(c, take_page(c, -1));
    end
    wait_all();
  endtask

  // RUN SELECTION
  initial begin
    string test;
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("trace_core=%d", trace_core));
    sweep_trace = $test$plusargs("sweep_trace");
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    run_name = test;
    $display("run %s", test);
    if ($value$plusargs("cut=%s", cut_case) && cut_case.len() > test.len() + 1
        && cut_case.substr(0, test.len()) == {test, "."})
      cut_case = cut_case.substr(test.len() + 1, cut_case.len() - 1);
    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "steal": test_steal();
      "lowwater": test_lowwater();
      "quota": test_quota();
      "errors": test_errors();
      "exhaust": test_exhaust();
      "hotpage": test_hotpage();
      "config": test_config();
      "greset": test_greset();
      "ereset": test_ereset();
      "stall": test_stall();
      default: begin
        model.fail($sformatf("unknown run %s", test));
        stop_failed();
      end
    endcase
    finish_run();
  end

endmodule
