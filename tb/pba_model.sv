`timescale 1ns/1ps

package pba_model;

  // SIZES
  localparam int CORES = 8;
  localparam int BANKS = 8;
  localparam int REF_BANKS = 4;
  localparam int PAGES = 8192;
  localparam int BANK_PAGES = 1024;
  localparam int DEPTH = 16;               // grant cache depth at its default
  localparam int MAX_COUNT = 256;
  localparam int QUOTA_MAX = 65535;
  localparam int CONFIG_LATENCY = 4;

  // ENCODINGS
  localparam logic [1:0] OP_ALLOC = 2'd0;
  localparam logic [1:0] OP_RELEASE = 2'd1;
  localparam logic [1:0] OP_DELTA = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [1:0] ST_OK = 2'd0;
  localparam logic [1:0] ST_EMPTY = 2'd1;
  localparam logic [1:0] ST_QUOTA = 2'd2;
  localparam logic [1:0] ST_ERROR = 2'd3;

  localparam logic [7:0] UNIT_PBA = 8'hA0;
  localparam int REG_THRESHOLD = 0;
  localparam int REG_LEVEL = 1;
  localparam int REG_QUOTA = 2;
  localparam int REG_HOME = 3;

  typedef struct {
    logic [63:0] word;
    logic [7:0]  tag;
    logic [1:0]  opcode;
    int          count;
    int          page;
    int          delta;
    bit          ordered;      // answered in ALLOC order
    bit          bad;          // reserved opcode or a count outside 1 to 4
    longint      accepted;
    bit          applied;      // delta already applied to the count
    logic [1:0]  result;       // status that the applied delta must be answered with
    bit          either;       // OK or ERROR, set by the order of two frees into one bank
  } request_t;

  typedef struct {
    int          core;
    logic [63:0] word;
    logic [1:0]  status;
    logic [1:0]  opcode;
    bit          bad;
    int          count;
    int          pages;
    int          page [4];
    int          target;       // page of a RELEASE or DELTA
    int          delta;
    longint      accepted;
    longint      answered;
  } response_t;

  typedef struct {
    bit          done;         // PR_DONE, else LOW_WATER
    int          sum_low;
    int          sum_high;
    realtime     queued;
    bit          optional;     // may have been lost with a gclk reset
  } event_t;

  typedef struct {
    logic [15:0] data;
    realtime     offered;
    realtime     taken;
    bit          repeated;
  } delivery_t;

  // REQUEST WORDS
  // Fields that an opcode does not use carry random bits, because the RTL must ignore them.
  function automatic logic [63:0] junk_word();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [63:0] request_word(logic [7:0] tag, logic [1:0] opcode, int count, int page, int delta);
    logic [63:0] word;
    word = junk_word();
    word[7:0] = tag;
    word[9:8] = opcode;
    if (opcode == OP_ALLOC || opcode == OP_RESERVED)
      word[12:10] = count[2:0];
    if (opcode == OP_RELEASE || opcode == OP_DELTA)
      word[28:16] = page[12:0];
    if (opcode == OP_DELTA)
      word[39:32] = delta[7:0];
    return word;
  endfunction

  function automatic logic [63:0] config_word(int register, int core, int value);
    logic [63:0] word;
    word = junk_word();
    word[63:56] = UNIT_PBA;
    word[55:52] = register[3:0];
    word[50:48] = core[2:0];
    word[15:0] = value[15:0];
    return word;
  endfunction

  function automatic logic [63:0] command_word();
    logic [63:0] word;
    word = junk_word();
    if (word[63:56] == UNIT_PBA)
      word[56] = 1'b1;
    return word;
  endfunction

  function automatic string event_name(logic [15:0] data);
    string name;
    if (data[15])
      name = "PR_DONE";
    else
      name = "LOW_WATER";
    if (data[14])
      name = {name, " with overflow"};
    return $sformatf("%s sum %0d", name, data[13:0]);
  endfunction

  // REFERENCE MODEL
  class pba_reference;

    int count [PAGES];                 // references, 0 for a free page
    int in_use;
    int bank_in_use [BANKS];
    int granted;
    int early_grants;                  // pages granted before the response of the delta that freed them
    bit bank_full [BANKS];             // a test knows every page of the bank is back on its stack
    bit race [PAGES];                  // freed in the same cycle as another page into a bank with room for one
    bit touch_free [PAGES];            // a test sends deltas to this free page on purpose
    int free_stored [PAGES];           // stored count of a free page that such a delta changed
    bit tag_reuse;                     // a test sends two ALLOCs with one tag

    int held [CORES];                  // quota counters
    int quota [CORES];
    int quota_before [CORES];
    longint quota_written [CORES];
    int threshold;
    int threshold_before;
    longint threshold_written;
    int level;
    int home [CORES];

    request_t outstanding [CORES][$];
    int delta_pending;
    int alloc_pending;

    event_t expected [$];
    delivery_t delivered [$];
    bit repeat_allowed;
    logic [15:0] last_data;
    bit have_last;

    int errors;

    function new();
      errors = 0;
      delivered = {};
      expected = {};
      have_last = 0;
      repeat_allowed = 0;
      reset(0);
    endfunction

    function void fail(string text);
      errors++;
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    endfunction

    // RESET
    // A gclk reset frees every page and drops every request. The eclk side keeps the event it offers.
    function void reset(longint now);
      for (int p = 0; p < PAGES; p++) begin
        count[p] = 0;
        race[p] = 0;
        touch_free[p] = 0;
        free_stored[p] = 0;
      end
      tag_reuse = 0;
      in_use = 0;
      granted = 0;
      early_grants = 0;
      for (int b = 0; b < BANKS; b++) begin
        bank_in_use[b] = 0;
        bank_full[b] = 0;
      end
      for (int c = 0; c < CORES; c++) begin
        held[c] = 0;
        quota[c] = QUOTA_MAX;
        quota_before[c] = QUOTA_MAX;
        quota_written[c] = -100;
        home[c] = c;
        outstanding[c].delete();
      end
      threshold = 512;
      threshold_before = 512;
      threshold_written = -100;
      level = DEPTH;
      delta_pending = 0;
      alloc_pending = 0;
    endfunction

    function void gclk_reset(bit offered, longint now);
      event_t head;
      reset(now);
      if (expected.size() > 0) begin
        head = expected[0];
        head.optional = head.optional || !offered;
        expected.delete();
        expected.push_back(head);
      end
    endfunction

    function void eclk_reset();
      repeat_allowed = have_last;
    endfunction

    // CONFIGURATION
    function void configure(logic [63:0] word, longint now);
      int core;
      core = word[50:48];
      if (word[63:56] != UNIT_PBA)
        return;
      case (word[55:52])
        REG_THRESHOLD: begin
          threshold_before = threshold;
          threshold = word[13:0];
          threshold_written = now;
        end
        REG_LEVEL: begin
          level = word[5:0];
          if (level < 4)
            level = 4;
          if (level > DEPTH)
            level = DEPTH;
        end
        REG_QUOTA: begin
          quota_before[core] = quota[core];
          quota[core] = word[15:0];
          quota_written[core] = now;
        end
        REG_HOME:
          home[core] = word[2:0];
        default: ;
      endcase
    endfunction

    // Largest threshold that a round starting now may have compared against.
    function int threshold_bound(longint now);
      if (now < threshold_written + 16 && threshold_before > threshold)
        return threshold_before;
      return threshold;
    endfunction

    function int free_pages();
      return PAGES - in_use;
    endfunction

    // REQUESTS
    function bit tag_busy(int core, logic [7:0] tag);
      for (int i = 0; i < outstanding[core].size(); i++)
        if (outstanding[core][i].tag == tag)
          return 1;
      return 0;
    endfunction

    function void accept(int core, logic [63:0] word, longint now);
      request_t request;
      request.word = word;
      request.tag = word[7:0];
      request.opcode = word[9:8];
      request.count = word[12:10];
      request.page = word[28:16];
      request.delta = (word[9:8] == OP_RELEASE) ? -1 : int'($signed(word[39:32]));
      request.ordered = (word[9:8] == OP_ALLOC) || (word[9:8] == OP_RESERVED);
      request.bad = (word[9:8] == OP_RESERVED) || (word[9:8] == OP_ALLOC && (word[12:10] == 0 || word[12:10] > 4));
      request.accepted = now;
      request.applied = 0;
      request.result = ST_OK;
      request.either = 0;
      if (tag_busy(core, request.tag) && !(tag_reuse && request.ordered))
        fail($sformatf("bench: core %0d reused tag %0d", core, request.tag));
      outstanding[core].push_back(request);
      if (request.ordered)
        alloc_pending++;
      else
        delta_pending++;
    endfunction

    function bit is_ordered(int core, logic [7:0] tag);
      for (int i = 0; i < outstanding[core].size(); i++)
        if (outstanding[core][i].tag == tag)
          return outstanding[core][i].ordered;
      return 1;
    endfunction

    // RESPONSES
    // A delta is applied at the latest when its response leaves the port, after the earlier deltas
    // of its core to the same page. A page granted while the model still counts references is
    // first freed by the deltas waiting for it, since the pool may grant a page as soon as its
    // count of zero is written.
    // held_edge is the last cycle in which pr_req was seen high. Refills count as held for an ALLOC
    // when that cycle is no more than two before its acceptance.
    function response_t respond(int core, logic [63:0] word, longint now, longint held_edge);
      response_t response;
      request_t request;
      int index;
      index = -1;
      response.core = core;
      response.word = word;
      response.status = word[9:8];
      response.answered = now;
      response.pages = 0;
      for (int i = 0; i < 4; i++)
        response.page[i] = -1;
      for (int i = 0; i < outstanding[core].size(); i++)
        if (outstanding[core][i].tag == word[7:0]) begin
          index = i;
          break;
        end
      if (index < 0) begin
        fail($sformatf("core %0d: response with tag %0d matches no request (word %h)", core, word[7:0], word));
        response.opcode = OP_RESERVED;
        return response;
      end
      request = outstanding[core][index];
      response.opcode = request.opcode;
      response.bad = request.bad;
      response.count = request.count;
      response.target = request.page;
      response.delta = request.delta;
      response.accepted = request.accepted;
      for (int i = 0; i < index; i++)
        if (request.ordered && outstanding[core][i].ordered)
          fail($sformatf("core %0d: ALLOC tag %0d answered before ALLOC tag %0d", core, request.tag, outstanding[core][i].tag));
      if (request.ordered) begin
        outstanding[core].delete(index);
        alloc_pending--;
        check_alloc(core, request, word, now, held_edge >= request.accepted - 2, response);
        return response;
      end

      for (int i = 0; i <= index; i++)
        if (!outstanding[core][i].ordered && !outstanding[core][i].applied && outstanding[core][i].page == request.page)
          void'(apply_delta(core, i));
      request = outstanding[core][index];
      outstanding[core].delete(index);
      delta_pending--;
      check_delta(core, request, word);
      return response;
    endfunction

    // DELTAS TO THE COUNTS
    // Applies one waiting delta and keeps the status that its response must carry. Returns 1 when
    // it frees the page.
    function bit apply_delta(int core, int index);
      request_t request;
      int current;
      int next;
      int bank;
      request = outstanding[core][index];
      bank = request.page / BANK_PAGES;
      current = count[request.page];
      next = (current == 0 ? 1 + free_stored[request.page] : current) + request.delta;
      outstanding[core][index].applied = 1;
      outstanding[core][index].either = race[request.page];
      if (next > MAX_COUNT || next < 0) begin
        outstanding[core][index].result = ST_ERROR;
        return 0;
      end
      if (current == 0 && next == 0) begin
        if (!bank_full[bank] && !race[request.page])
          fail($sformatf("bench: core %0d tag %0d frees the free page %0d while its bank may not be full",
                         core, request.tag, request.page));
        outstanding[core][index].result = ST_ERROR;
        return 0;
      end
      if (current == 0 && !touch_free[request.page])
        fail($sformatf("bench: core %0d tag %0d changes the free page %0d", core, request.tag, request.page));
      outstanding[core][index].result = ST_OK;

      // A delta that finds the page free is applied as if its count were 1, and the page stays free.
      if (current == 0) begin
        free_stored[request.page] = next - 1;
        return 0;
      end
      count[request.page] = next;
      if (next == 0) begin
        in_use--;
        bank_in_use[bank]--;
        return 1;
      end
      return 0;
    endfunction

    // Frees a page that the pool granted again before the responses of the deltas that freed it.
    // One core's waiting deltas to the page are tried in its order, then those of every core in
    // core order. Deltas of several cores that free a page only in another order are not searched.
    function bit free_early(int page);
      int value;
      int upto [CORES];
      bit found;
      found = 0;
      for (int c = 0; c < CORES && !found; c++) begin
        value = count[page];
        upto[c] = -1;
        for (int i = 0; i < outstanding[c].size(); i++)
          if (!found && !outstanding[c][i].ordered && !outstanding[c][i].applied && outstanding[c][i].page == page) begin
            value = step_count(value, outstanding[c][i].delta);
            if (value == 0) begin
              upto[c] = i;
              found = 1;
            end
          end
        if (found)
          for (int i = 0; i <= upto[c]; i++)
            if (!outstanding[c][i].ordered && !outstanding[c][i].applied && outstanding[c][i].page == page)
              void'(apply_delta(c, i));
      end
      if (found)
        return 1;

      value = count[page];
      for (int c = 0; c < CORES; c++)
        for (int i = 0; i < outstanding[c].size(); i++)
          if (value != 0 && !outstanding[c][i].ordered && !outstanding[c][i].applied && outstanding[c][i].page == page)
            value = step_count(value, outstanding[c][i].delta);
      if (value != 0)
        return 0;
      for (int c = 0; c < CORES; c++)
        for (int i = 0; i < outstanding[c].size(); i++)
          if (count[page] != 0 && !outstanding[c][i].ordered && !outstanding[c][i].applied && outstanding[c][i].page == page)
            void'(apply_delta(c, i));
      return count[page] == 0;
    endfunction

    // Count after one delta, unchanged when the delta is refused.
    function int step_count(int current, int delta);
      int next;
      next = (current == 0 ? 1 : current) + delta;
      if (next > MAX_COUNT || next < 0 || current == 0)
        return current;
      return next;
    endfunction

    function void check_alloc(int core, request_t request, logic [63:0] word, longint now, bit refills_held,
                              inout response_t response);
      logic [1:0] status;
      bit over_new;
      bit over_old;
      bit over_must;
      bit over_may;
      int pages;
      int page;
      string name;
      status = word[9:8];
      name = $sformatf("core %0d: ALLOC %0d tag %0d", core, request.count, request.tag);
      if (request.bad) begin
        if (status != ST_ERROR || word[63:10] != 0)
          fail($sformatf("core %0d: malformed request tag %0d answered %h, expected ERROR with zero fields", core, request.tag, word));
        return;
      end

      // quota, with either value inside the configuration window
      over_new = held[core] + request.count > quota[core];
      over_old = held[core] + request.count > quota_before[core];
      if (request.accepted <= quota_written[core]) begin
        over_must = over_old;
        over_may = over_old;
      end else if (request.accepted >= quota_written[core] + CONFIG_LATENCY) begin
        over_must = over_new;
        over_may = over_new;
      end else begin
        over_must = over_old && over_new;
        over_may = over_old || over_new;
      end

      case (status)
        ST_OK: begin
          if (over_must)
            fail($sformatf("%s answered OK, expected QUOTA (held %0d, quota %0d)", name, held[core], quota[core]));
          pages = word[11:10] + 1;
          if (pages > request.count)
            fail($sformatf("%s granted %0d pages", name, pages));
          for (int i = 0; i < 4; i++) begin
            page = word[12 + 13 * i +: 13];
            if (i >= pages) begin
              if (page != 0)
                fail($sformatf("%s: unused page field %0d is %0d, expected zero", name, i, page));
              continue;
            end
            if (count[page] != 0 && free_early(page))
              early_grants++;
            if (count[page] != 0)
              fail($sformatf("%s granted page %0d, which holds %0d references", name, page, count[page]));
            else begin
              count[page] = 1 + free_stored[page];
              free_stored[page] = 0;
              in_use++;
              bank_in_use[page / BANK_PAGES]++;
              bank_full[page / BANK_PAGES] = 0;
              granted++;
            end
            response.page[i] = page;
          end
          response.pages = pages;
          held[core] = saturate(held[core] + pages);
        end
        ST_EMPTY: begin
          if (over_must)
            fail($sformatf("%s answered EMPTY, expected QUOTA", name));
          if (!refills_held && free_pages() > (CORES - 1) * DEPTH + 64)
            fail($sformatf("%s answered EMPTY with %0d free pages and no refill hold", name, free_pages()));
          if (word[63:10] != 0)
            fail($sformatf("%s answered EMPTY with nonzero fields %h", name, word));
        end
        ST_QUOTA: begin
          if (!over_may)
            fail($sformatf("%s answered QUOTA with %0d held and quota %0d", name, held[core], quota[core]));
          if (word[63:10] != 0)
            fail($sformatf("%s answered QUOTA with nonzero fields %h", name, word));
        end
        default:
          fail($sformatf("%s answered ERROR", name));
      endcase
    endfunction

    function void check_delta(int core, request_t request, logic [63:0] word);
      logic [1:0] status;
      string name;
      status = word[9:8];
      if (request.opcode == OP_RELEASE)
        name = $sformatf("core %0d: RELEASE of page %0d tag %0d", core, request.page, request.tag);
      else
        name = $sformatf("core %0d: DELTA %0d to page %0d tag %0d", core, request.delta, request.page, request.tag);
      if (request.either && status != ST_OK && status != ST_ERROR)
        fail($sformatf("%s answered status %0d, expected OK or ERROR", name, status));
      if (!request.either && status != request.result)
        fail($sformatf("%s answered status %0d, expected %0d (count now %0d)", name, status, request.result, count[request.page]));
      if (word[63:10] != 0)
        fail($sformatf("%s answered with nonzero fields %h", name, word));
      if (status == ST_OK && (request.either || request.result == ST_OK))
        held[core] = saturate(held[core] + request.delta);
    endfunction

    function int saturate(int value);
      if (value < 0)
        return 0;
      if (value > QUOTA_MAX)
        return QUOTA_MAX;
      return value;
    endfunction

    // EVENTS
    function void expect_event(bit done, int sum_low, int sum_high, realtime now);
      event_t item;
      item.done = done;
      item.sum_low = sum_low < 0 ? 0 : sum_low;
      item.sum_high = sum_high > PAGES ? PAGES : sum_high;
      item.queued = now;
      item.optional = 0;
      expected.push_back(item);
    endfunction

    function bit event_matches(event_t item, logic [15:0] data);
      return item.done == data[15] && data[13:0] >= item.sum_low && data[13:0] <= item.sum_high;
    endfunction

    function string expected_name(event_t item);
      string name;
      if (item.done)
        name = "PR_DONE";
      else
        name = "LOW_WATER";
      return $sformatf("%s sum %0d to %0d", name, item.sum_low, item.sum_high);
    endfunction

    // An entry that overflowed holds the newest event queued before it began to cross, which
    // is at least crossing_ns before it was offered.
    function void deliver(logic [15:0] data, realtime offered, realtime taken, realtime crossing_ns);
      delivery_t item;
      int pick;
      item.data = data;
      item.offered = offered;
      item.taken = taken;
      item.repeated = 0;
      if (repeat_allowed && have_last && data == last_data) begin
        repeat_allowed = 0;
        item.repeated = 1;
        delivered.push_back(item);
        return;
      end
      repeat_allowed = 0;
      have_last = 1;
      last_data = data;
      delivered.push_back(item);

      if (!data[14]) begin
        while (expected.size() > 0 && expected[0].optional && !event_matches(expected[0], data))
          void'(expected.pop_front());
        if (expected.size() == 0)
          fail($sformatf("event %s delivered, none expected", event_name(data)));
        else begin
          if (!event_matches(expected[0], data))
            fail($sformatf("event %s delivered, expected %s", event_name(data), expected_name(expected[0])));
          void'(expected.pop_front());
        end
        return;
      end

      pick = -1;
      for (int i = 1; i < expected.size(); i++)
        if (expected[i].queued < offered - crossing_ns)
          pick = i;
      if (pick < 0) begin
        fail($sformatf("event %s delivered with overflow, but no event was lost", event_name(data)));
        if (expected.size() > 0)
          void'(expected.pop_front());
        return;
      end
      if (!event_matches(expected[pick], data))
        fail($sformatf("event %s delivered with overflow, expected %s", event_name(data), expected_name(expected[pick])));
      for (int i = 0; i <= pick; i++)
        void'(expected.pop_front());
    endfunction

    function int events_waiting();
      int waiting;
      waiting = 0;
      foreach (expected[i])
        if (!expected[i].optional)
          waiting++;
      return waiting;
    endfunction

  endclass

endpackage
