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
  localparam int EMPTY_LATENCY = 16;
  localparam int STALL_LEAST = 22;         // 16 delta entries, 4 finished-delta slots, 2 output entries
  localparam int STALL_MOST = 26;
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

  pba_reference model = new();
  string  run_name;
  bit     started = 0;
  longint cycle = 0;
  int     error_limit = 1;
  bit     audit = 1;                       // count the free pages at the end of the run
  int     trace_core = -1;                 // prints the transfers of one core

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

  // PAGE BOOKKEEPING
  logic [63:0] pending [CORES][$];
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
  longint held_edge = -100;
  longint rise_edge = 0;
  longint fall_edge = 0;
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
    model.gclk_reset(evt_seen_valid && erst_n, edge_index);
    for (int c = 0; c < CORES; c++) begin
      pending[c].delete();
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
      case (rsp_mode[c])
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
    tag = rsp_data[c][7:0];
    role = tag_role[c][tag];
    page = tag_page[c][tag];
    tag_role[c][tag] = ROLE_NONE;
    if (c == trace_core)
      $display("cycle %0d core %0d response %h", edge_index, c, rsp_data[c]);
    response = model.respond(c, rsp_data[c], edge_index, held_edge);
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
    if (!next_request(c, word, role, page))
      return;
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
      if (pr_ack[c] && high)
        acked[c] = 1'b1;
    end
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
      if (ereset_cycles == 0)
        model.eclk_reset();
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
    if (!quiet)
      fail($sformatf("requests still open after %0d cycles", limit));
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
    start_run();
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
    start_run();
    tick(40);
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
  endtask

  // RUN: LOW WATER, TWO ROUNDS BACK TO BACK
  task automatic test_lowwater();
    int first [CORES];
    bit empty_seen;
    longint acked_edge;
    int page;
    int expected_sum;
    start_run();
    evt_mode = READY_RANDOM;
    tick(40);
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
    start_run();
    tick(40);

    // overflow and underflow, pipelined on one page of every core
    hold_pages(2);
    for (int c = 0; c < CORES; c++) begin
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
    for (int c = 0; c < CORES; c++) begin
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
    for (int c = 0; c < CORES; c++) begin
      full_page[c] = take_page(c, -1);
      delta(c, full_page[c], 127);
      delta(c, full_page[c], 127);
      delta(c, full_page[c], 1);
    end
    wait_all();
    for (int c = 0; c < CORES; c++) begin
      rsp_mode[c] = READY_OFF;
      first_accepted[c] = accepted[c];
      for (int k = 0; k < 30; k++) begin
        if (k == 18)
          alloc(c, 1);
        delta(c, full_page[c], k % 3 == 1 ? -1 : 1);
      end
    end
    tick(500);
    for (int c = 0; c < CORES; c++)
      if (req_ready[c] !== 1'b0 || accepted[c] - first_accepted[c] < STALL_LEAST || accepted[c] - first_accepted[c] > STALL_MOST)
        fail($sformatf("core %0d: req_ready %b with %0d requests accepted since its response channel stalled",
                       c, req_ready[c], accepted[c] - first_accepted[c]));
    for (int c = 0; c < CORES; c++)
      rsp_mode[c] = READY_ON;
    wait_all();
    for (int c = 0; c < CORES; c++) begin
      delta(c, full_page[c], -128);
      delta(c, full_page[c], -127);
      release_page(c, full_page[c]);
    end
    wait_all();

    // malformed requests keep ALLOC order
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
    call(7, request_word(0, OP_RELEASE, 0, first, 0), ST_ERROR, "RELEASE into a full bank");
    call(7, request_word(0, OP_DELTA, 0, first, -1), ST_ERROR, "DELTA -1 into a full bank");
    call(7, request_word(0, OP_DELTA, 0, 7 * BANK_PAGES + 513, -3), ST_ERROR, "DELTA -3 on a free page");
    for (int c = 0; c < CORES; c++)
      for (int b = 0; b < BANKS; b++)
        for (int r = 0; r < REF_BANKS; r++)
          release_page(c, b * BANK_PAGES + 600 + 4 * c + r);
    wait_all();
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
    for (int b = 0; b < BANKS; b++) begin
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
    end
    pulse_greset();
    for (int c = 0; c < CORES; c++)
      call(c, request_word(0, OP_ALLOC, 4, 0, 0), ST_OK, "ALLOC after the gclk reset");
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
    start_run();
    tick(40);
    configure(REG_THRESHOLD, 0, 0);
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
    start_run();
    tick(40);
    for (int c = 0; c < CORES; c++)
      for (int k = 0; k < 16; k++)
        alloc(c, 4);
    wait_all();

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
      if (c < 4) begin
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
    for (int c = 0; c < CORES; c++) begin
      alloc_size[c] = 0;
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
    start_run();
    tick(40);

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
    if (quota_ok > 0 || quota_refused < 8)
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
  endtask

  // RUN: GCLK RESET ALONE
  task automatic test_greset();
    int quota_first;
    evt_mode = READY_OFF;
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
    if (!evt_seen_valid)
      fail("no event on offer before the gclk reset");

    set_greset(0);
    tick(8);
    for (int c = 0; c < CORES; c++)
      alloc(c, c == 3 ? 1 : 2);
    command(config_word(REG_QUOTA, 3, 1));
    command(command_word());
    set_greset(1);
    tick(100);
    ack_all();
    wait_init();
    wait_all();
    for (int c = 0; c < CORES; c++)
      if (first_accept[c] != ready_edge[c])
        fail($sformatf("core %0d: first request accepted in cycle %0d, its port became ready in cycle %0d", c, first_accept[c], ready_edge[c]));
    if (config_edge != ready_edge[CORES])
      fail($sformatf("configuration packet accepted in cycle %0d, cmd_in became ready in cycle %0d", config_edge, ready_edge[CORES]));
    for (int c = 0; c < CORES; c++)
      expect_status(c, ST_OK, "ALLOC in the first cycle after init");
    call(3, request_word(0, OP_ALLOC, 1, 0, 0), ST_QUOTA, "ALLOC after quota 1 from the first cycle");
    wait_commands();

    // the old event still on offer comes first, then the PR_DONE of this init
    tick(20);
    quota_first = events_taken;
    evt_mode = READY_ON;
    wait_events();
    tick(20);
    if (events_taken - quota_first != 2)
      fail($sformatf("%0d events delivered after the gclk reset, expected 2", events_taken - quota_first));

    // a reset inside an open round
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

    // a second acknowledgement from one core does not close the round
    configure(REG_THRESHOLD, 0, 16'hFFFF);
    wait_round(1, 20);
    configure(REG_THRESHOLD, 0, 512);
    for (int c = 0; c < CORES - 1; c++)
      ack(c);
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
    start_run();
    tick(40);

    // reset right behind a delivery, across a whole round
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

    // reset while an event is on offer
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

    // eleven events against the one on offer and four waiting
    evt_mode = READY_OFF;
    earlier = model.delivered.size();
    for (int k = 0; k < 5; k++) begin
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
    if (plain != 4 || count != 5)
      fail($sformatf("overflow delivered %0d events, %0d before the overflow flag, expected the one on offer, three more and the overflow", count, plain));
    item = model.delivered[model.delivered.size() - 1];
    if (!item.data[15] || !item.data[14])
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
    start_run();
    tick(40);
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
  endtask

  // RUN SELECTION
  initial begin
    string test;
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("trace_core=%d", trace_core));
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    run_name = test;
    $display("run %s", test);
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
