// Core port: request decode, ALLOC queue, quota and the response stage of one binning core.
module pba_core_port #(
  parameter CORE = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // CORE PINS
  input  wire        req_valid,
  output wire        req_ready,
  input  wire [63:0] req_data,
  output wire        rsp_valid,
  input  wire        rsp_ready,
  output wire [63:0] rsp_data,
  output wire        pr_req,
  input  wire        pr_ack,

  // SOUTH BAND
  input  wire        init_done,          // strip copy
  input  wire        round_open,         // strip copy of the partial-render request
  input  wire        flush_request,      // one-cycle pulse
  output reg         ack_pulse,
  output reg         flush_done,
  input  wire        config_valid,
  input  wire [1:0]  config_register,
  input  wire [2:0]  config_core,
  input  wire [15:0] config_value,

  // DELTA BUFFER
  output reg         delta_push_valid,
  input  wire        delta_push_ready,
  output reg  [12:0] delta_push_page,
  output reg  [7:0]  delta_push_value,
  output reg  [7:0]  delta_push_tag,
  input  wire        delta_done_valid,
  output reg         delta_done_ready,
  input  wire [7:0]  delta_done_tag,
  input  wire [1:0]  delta_done_status,
  input  wire [7:0]  delta_done_value,

  // GRANT CACHE
  input  wire [51:0] cache_pages,        // the four pages at the head of the cache
  input  wire [2:0]  cache_available,    // pages held, up to four
  input  wire        cache_empty_ok,
  output wire [2:0]  grant_count
);

  localparam [2:0] CORE_INDEX = CORE;

  localparam STATUS_OK    = 2'd0;
  localparam STATUS_EMPTY = 2'd1;
  localparam STATUS_QUOTA = 2'd2;
  localparam STATUS_ERROR = 2'd3;

  // PIN REGISTERS
  // The request pins go straight into flops, and the transfer is qualified by
  // a copy of the ready that was shown in the same cycle.
  reg        in_valid;
  reg        in_ready;
  reg [7:0]  in_tag;
  reg [1:0]  in_opcode;
  reg [2:0]  in_count;
  reg [12:0] in_page;
  reg [7:0]  in_delta;
  reg        ready_q;
  reg        init_q;

  always @(posedge clk) begin
    in_valid <= req_valid;
    in_tag <= req_data[7:0];
    in_opcode <= req_data[9:8];
    in_count <= req_data[12:10];
    in_page <= req_data[28:16];
    in_delta <= req_data[39:32];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      init_q <= 1'b0;
    end else begin
      in_ready <= ready_q;
      init_q <= init_done;
    end
  end

  assign req_ready = ready_q;

  wire        accepted = in_valid & in_ready;

  // SKID BUFFER
  wire       in_is_delta = (in_opcode == 2'd1) | (in_opcode == 2'd2);
  wire [34:0] in_entry = {in_is_delta, in_delta, in_page, in_count, in_opcode, in_tag};

  reg [34:0] skid_word0;
  reg [34:0] skid_word1;
  reg        skid_write;
  reg        skid_read;
  reg [1:0]  skid_count;

  wire        skid_empty = (skid_count == 2'd0);
  wire [34:0] skid_head = skid_read ? skid_word1 : skid_word0;
  wire [34:0] head_word = skid_empty ? in_entry : skid_head;
  wire        head_valid = !skid_empty | accepted;
  wire [1:0]  head_opcode = head_word[9:8];
  wire        head_is_delta = head_word[34];

  reg  [2:0]  alloc_count;
  wire        alloc_full = (alloc_count == 3'd4);
  wire        push_free = !delta_push_valid | delta_push_ready;
  wire        dispatch = head_valid & (head_is_delta ? push_free : !alloc_full);
  wire        dispatch_delta = dispatch & head_is_delta;

  // ALLOC BESIDE A DELTA
  // An ALLOC right behind a delta goes to its queue in the same cycle as the
  // delta leaves, or before it while the delta buffer is full, so that the
  // ALLOC keeps its hit latency. ALLOC order is kept, since at most one word
  // stands behind the head.
  wire [13:0] skid_tail = skid_read ? {skid_word0[34], skid_word0[12:0]} : {skid_word1[34], skid_word1[12:0]};
  wire        tail_in_skid = (skid_count == 2'd2);
  wire        tail_at_pins = (skid_count == 2'd1) & accepted;
  wire [13:0] tail_word = tail_in_skid ? skid_tail : {in_is_delta, in_entry[12:0]};  // delta flag, count, opcode, tag
  wire        pass = head_is_delta & (tail_in_skid | tail_at_pins) & !tail_word[13] & !alloc_full;
  wire        pass_from_skid = pass & tail_in_skid;
  wire        pass_from_pins = pass & tail_at_pins;
  wire        dispatch_alloc = (dispatch & !head_is_delta) | pass;
  wire [12:0] alloc_in = pass ? tail_word[12:0] : head_word[12:0];

  wire        skid_pop = dispatch & !skid_empty;
  wire        skid_push = accepted & (!skid_empty | !dispatch) & !pass_from_pins;
  wire [1:0]  skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop} - {1'b0, pass_from_skid};

  always @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_write <= skid_write ^ skid_push ^ pass_from_skid;
      skid_read <= skid_read ^ skid_pop;
    end
  end

  // Every accepted word is written at the write pointer, which only moves
  // when the word stays, so the write does not wait for the dispatch.
  wire skid_write0 = accepted & !skid_write;
  wire skid_write1 = accepted & skid_write;
  wire skid_clock0;
  wire skid_clock1;

  pba_clock_gate u_skid_gate0 (
    .clk         (clk),
    .enable      (skid_write0),
    .test_enable (scan_en),
    .gated_clk   (skid_clock0)
  );

  pba_clock_gate u_skid_gate1 (
    .clk         (clk),
    .enable      (skid_write1),
    .test_enable (scan_en),
    .gated_clk   (skid_clock1)
  );

  // Each word's gate opens only on its own write, so the word loads whenever
  // it is clocked and needs no hold of its own behind the gate.
  always @(posedge skid_clock0) begin
    skid_word0 <= in_entry;
  end

  always @(posedge skid_clock1) begin
    skid_word1 <= in_entry;
  end

  // The ready register cannot see whether the word shown with it is taken,
  // so it counts one transfer whenever it was high. The skid then never holds
  // more than two words.
  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= init_q & ((skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & !ready_q));
    end
  end

  // DELTA PUSH
  always @(posedge clk) begin
    if (!rst_n) begin
      delta_push_valid <= 1'b0;
    end else begin
      delta_push_valid <= dispatch_delta | (delta_push_valid & !delta_push_ready);
    end
  end

  wire push_clock;

  pba_clock_gate u_push_gate (
    .clk         (clk),
    .enable      (dispatch_delta),
    .test_enable (scan_en),
    .gated_clk   (push_clock)
  );

  always @(posedge push_clock) begin
    delta_push_page <= head_word[25:13];
    delta_push_value <= (head_opcode == 2'd1) ? 8'hff : head_word[33:26];  // RELEASE is -1
    delta_push_tag <= head_word[7:0];
  end

  // ALLOC QUEUE
  wire [1:0]  alloc_in_opcode = alloc_in[9:8];
  wire [2:0]  alloc_in_count = alloc_in[12:10];
  wire        alloc_in_error = (alloc_in_opcode == 2'd3) | (alloc_in_count == 3'd0) | (alloc_in_count > 3'd4);
  wire [11:0] alloc_entry_in = {alloc_in_error, alloc_in_count, alloc_in[7:0]};

  reg  [1:0]  alloc_write;
  reg  [1:0]  alloc_read;
  wire [11:0] alloc_entry [0:3];
  wire        alloc_pop;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : alloc_slot
      wire gated_clk;
      reg [11:0] entry;

      pba_clock_gate u_gate (
        .clk         (clk),
        .enable      (dispatch_alloc & (alloc_write == i)),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        entry <= alloc_entry_in;
      end

      assign alloc_entry[i] = entry;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      alloc_write <= 2'd0;
      alloc_read <= 2'd0;
      alloc_count <= 3'd0;
    end else begin
      alloc_write <= alloc_write + {1'b0, dispatch_alloc};
      alloc_read <= alloc_read + {1'b0, alloc_pop};
      alloc_count <= alloc_count + {2'd0, dispatch_alloc} - {2'd0, alloc_pop};
    end
  end

  // Oldest ALLOC flags, registered for timing
  reg  [3:0]  alloc_front;
  wire [1:0]  alloc_read_after = alloc_read + 2'd1;
  wire [3:0]  alloc_second = alloc_entry[alloc_read_after][11:8];
  wire        front_shift = alloc_pop & (alloc_count > 3'd1);
  wire        front_fill = dispatch_alloc & ((alloc_count == 3'd0) | (alloc_pop & (alloc_count == 3'd1)));
  wire        front_clock;

  pba_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_shift | front_fill),
    .test_enable (scan_en),
    .gated_clk   (front_clock)
  );

  // The gate opens on a shift or a fill, which never come together (a shift
  // needs more than one entry, a fill at most one), so the register picks
  // between the two and needs no hold.
  always @(posedge front_clock) begin
    alloc_front <= front_fill ? alloc_entry_in[11:8] : alloc_second;
  end

  wire [7:0]  alloc_tag = alloc_entry[alloc_read][7:0];
  wire [2:0]  alloc_pages = alloc_front[2:0];
  wire        alloc_error = alloc_front[3];
  wire        alloc_valid = (alloc_count != 3'd0);

  // DELTA RESPONSES
  // delta_done_ready comes from a register, so taken entries wait here. The
  // ready counts a take whenever it was high.
  reg  [17:0] done_word0;
  reg  [17:0] done_word1;
  reg  [17:0] done_word2;
  reg  [17:0] done_word3;
  reg  [2:0]  done_count;
  wire        done_pop;
  wire        done_take = delta_done_valid & delta_done_ready;
  wire [17:0] done_in = {delta_done_value, delta_done_status, delta_done_tag};
  wire [2:0]  done_place = done_count - {2'd0, done_pop};

  always @(posedge clk) begin
    if (!rst_n) begin
      done_count <= 3'd0;
      delta_done_ready <= 1'b0;
    end else begin
      done_count <= done_place + {2'd0, done_take};
      delta_done_ready <= (done_count + {2'd0, done_take}) <= 3'd3;
    end
  end

  wire [3:0] done_write;
  wire [3:0] done_enable;
  wire [3:0] done_clock;

  assign done_write[0] = done_take & (done_place == 3'd0);
  assign done_write[1] = done_take & (done_place == 3'd1);
  assign done_write[2] = done_take & (done_place == 3'd2);
  assign done_write[3] = done_take & (done_place == 3'd3);
  assign done_enable = done_write | {1'b0, {3{done_pop}}};  // the last word does not shift

  genvar d;
  generate
    for (d = 0; d < 4; d = d + 1) begin : done_slot
      pba_clock_gate u_gate (
        .clk         (clk),
        .enable      (done_enable[d]),
        .test_enable (scan_en),
        .gated_clk   (done_clock[d])
      );
    end
  endgenerate

  // A word's gate opens on its write or on a pop, so the word takes the new
  // entry on its write and its neighbour otherwise, and needs no hold.
  always @(posedge done_clock[0]) begin
    done_word0 <= done_write[0] ? done_in : done_word1;
  end

  always @(posedge done_clock[1]) begin
    done_word1 <= done_write[1] ? done_in : done_word2;
  end

  always @(posedge done_clock[2]) begin
    done_word2 <= done_write[2] ? done_in : done_word3;
  end

  always @(posedge done_clock[3]) begin
    done_word3 <= done_in;
  end

  wire [7:0]  done_tag = done_word0[7:0];
  wire [1:0]  done_status = done_word0[9:8];
  wire [7:0]  done_value = done_word0[17:10];
  wire        done_valid = (done_count != 3'd0);

  // QUOTA
  // The headroom (quota minus references held) is kept in a register beside
  // the count, so the check at the head of the ALLOC queue is a short compare.
  // A quota write stops responses for one cycle while the headroom is rebuilt.
  reg  [15:0] quota;
  reg  [15:0] held_count;
  reg  [16:0] headroom;
  reg         rebuild;
  wire        quota_hit = headroom[16] | ((headroom[15:3] == 13'd0) & (headroom[2:0] < alloc_pages));
  wire        quota_write = config_valid & (config_register == 2'd2) & (config_core == CORE_INDEX);
  wire        quota_clock;

  always @(posedge clk) begin
    if (!rst_n) begin
      rebuild <= 1'b0;
    end else begin
      rebuild <= quota_write;
    end
  end

  pba_clock_gate u_quota_gate (
    .clk         (clk),
    .enable      (quota_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (quota_clock)
  );

  always @(posedge quota_clock) begin
    if (!rst_n) begin
      quota <= 16'hffff;
    end else begin
      quota <= config_value;
    end
  end

  // RESPONSE SELECT
  // An ALLOC that can be answered goes first, which keeps the hit latency.
  // Delta responses take the other slots and cannot starve, because a delta
  // waiting at the skid stops the ALLOCs behind it.
  reg         second_valid;
  wire        space = !second_valid & !rebuild;
  wire        alloc_ready = alloc_valid & (alloc_error | quota_hit | (cache_available != 3'd0) | cache_empty_ok);
  wire        pick_alloc = space & alloc_ready;
  wire        pick_done = space & done_valid & !alloc_ready;
  wire        load = pick_alloc | pick_done;

  wire [1:0]  alloc_status = alloc_error ? STATUS_ERROR : quota_hit ? STATUS_QUOTA : (cache_available != 3'd0) ? STATUS_OK : STATUS_EMPTY;
  wire        alloc_ok = (alloc_status == STATUS_OK);
  wire [2:0]  granted = (alloc_pages < cache_available) ? alloc_pages : cache_available;
  wire [2:0]  grant = (pick_alloc & alloc_ok) ? granted : 3'd0;

  assign alloc_pop = pick_alloc;
  assign done_pop = pick_done;
  assign grant_count = grant;

  wire [51:0] page_mask = {{13{grant > 3'd3}}, {13{grant > 3'd2}}, {13{grant > 3'd1}}, {13{grant > 3'd0}}};
  wire [1:0]  grant_minus_one = granted[1:0] - 2'd1;
  wire [63:0] alloc_word = alloc_ok ? {cache_pages & page_mask, grant_minus_one, alloc_status, alloc_tag} : {54'd0, alloc_status, alloc_tag};
  wire [63:0] done_word = {54'd0, done_status, done_tag};
  wire [63:0] response = pick_alloc ? alloc_word : done_word;

  // QUOTA COUNTER
  // The sums are split after the low byte, and the upper byte is stepped from
  // the registers alone, so only a short add waits for the queue heads.
  wire [16:0] quota_wide = {1'b0, quota};
  wire [16:0] headroom_at_top = quota_wide - 17'h0ffff;
  wire [7:0]  held_high = held_count[15:8];
  wire [7:0]  held_high_up = held_high + 8'd1;
  wire [7:0]  held_high_down = held_high - 8'd1;
  wire [8:0]  room_high = headroom[16:8];
  wire [8:0]  room_high_up = room_high + 9'd1;
  wire [8:0]  room_high_down = room_high - 9'd1;

  wire [8:0]  grant_low = {1'b0, held_count[7:0]} + {6'd0, granted};
  wire        grant_at_top = grant_low[8] & (held_high == 8'hff);
  wire [15:0] held_after_grant = grant_at_top ? 16'hffff : {grant_low[8] ? held_high_up : held_high, grant_low[7:0]};
  wire [8:0]  grant_room_low = {1'b0, headroom[7:0]} - {6'd0, granted};
  wire [16:0] headroom_after_grant = grant_at_top ? headroom_at_top : {grant_room_low[8] ? room_high_down : room_high, grant_room_low[7:0]};

  wire        delta_negative = done_value[7];
  wire [8:0]  delta_low = {1'b0, held_count[7:0]} + {1'b0, done_value};
  wire        delta_up = delta_low[8] & !delta_negative;
  wire        delta_down = !delta_low[8] & delta_negative;
  wire        delta_below = delta_down & (held_high == 8'h00);
  wire        delta_above = delta_up & (held_high == 8'hff);
  wire [7:0]  delta_high = delta_up ? held_high_up : delta_down ? held_high_down : held_high;
  wire [15:0] held_after_delta = delta_below ? 16'd0 : delta_above ? 16'hffff : {delta_high, delta_low[7:0]};
  wire [8:0]  delta_room_low = {1'b0, headroom[7:0]} - {1'b0, done_value};
  wire        delta_room_up = delta_negative & !delta_room_low[8];
  wire        delta_room_down = !delta_negative & delta_room_low[8];
  wire [8:0]  delta_room_high = delta_room_up ? room_high_up : delta_room_down ? room_high_down : room_high;
  wire [16:0] headroom_after_delta = delta_below ? quota_wide : delta_above ? headroom_at_top : {delta_room_high, delta_room_low[7:0]};
  wire        done_ok = pick_done & (done_status == 2'd0);
  wire        count_clock;

  // Opened on every response, which covers a grant and an OK delta response
  // with less logic in front of the gate.
  pba_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (rebuild | load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always @(posedge count_clock) begin
    if (!rst_n) begin
      held_count <= 16'd0;
      headroom <= 17'h0ffff;
    end else if (rebuild) begin
      headroom <= quota_wide - {1'b0, held_count};
    end else if (grant != 3'd0) begin
      held_count <= held_after_grant;
      headroom <= headroom_after_grant;
    end else if (done_ok) begin
      held_count <= held_after_delta;
      headroom <= headroom_after_delta;
    end
  end

  // OUTPUT STAGE
  // rsp_ready is two gates from the clock gate of the head register. The data
  // registers load only when a word is offered, so rsp_data keeps the last
  // word sent while rsp_valid is low.
  reg        head_valid_q;
  reg [63:0] head_data;
  reg [63:0] second_data;
  wire       head_load = rsp_ready | !head_valid_q;
  wire       head_fill = head_load & (second_valid | load);
  wire       head_clock;
  wire       second_clock;

  pba_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_fill),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  pba_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (head_load) begin
      head_valid_q <= second_valid | load;
    end
  end

  always @(posedge head_clock) begin
    head_data <= second_valid ? second_data : response;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= !rsp_ready & (second_valid | (load & head_valid_q));
    end
  end

  // load is only high while second_valid is low
  always @(posedge second_clock) begin
    second_data <= response;
  end

  assign rsp_valid = head_valid_q;
  assign rsp_data = head_data;

  // PARTIAL RENDER
  // An acknowledge counts once while pr_req was high at the pins, so a late
  // second pulse can never be taken for the next round.
  reg pr_req_q;
  reg pr_req_shown;
  reg ack_in;
  reg acked;

  always @(posedge clk) begin
    ack_in <= pr_ack;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pr_req_q <= 1'b0;
      pr_req_shown <= 1'b0;
      acked <= 1'b0;
      ack_pulse <= 1'b0;
    end else begin
      pr_req_q <= round_open;
      pr_req_shown <= pr_req_q;
      acked <= pr_req_shown & (acked | ack_in);
      ack_pulse <= pr_req_shown & ack_in & !acked;
    end
  end

  assign pr_req = pr_req_q;

  // DELTA FLUSH
  // On a flush request the deltas already accepted at the pins are counted,
  // and flush_done pulses once all of them have entered the delta buffer.
  reg [2:0] deltas_in;
  reg [2:0] deltas_out;
  reg [2:0] flush_target;
  reg       flush_pending;
  wire      accepted_delta = accepted & in_is_delta;
  wire      caught_up = (deltas_out == flush_target);

  always @(posedge clk) begin
    if (!rst_n) begin
      deltas_in <= 3'd0;
      deltas_out <= 3'd0;
      flush_target <= 3'd0;
      flush_pending <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      deltas_in <= deltas_in + {2'd0, accepted_delta};
      deltas_out <= deltas_out + {2'd0, delta_push_valid & delta_push_ready};
      if (flush_request) begin
        flush_target <= deltas_in + {2'd0, accepted_delta};
      end
      flush_pending <= flush_request | (flush_pending & !caught_up);
      flush_done <= flush_pending & caught_up;
    end
  end

endmodule
