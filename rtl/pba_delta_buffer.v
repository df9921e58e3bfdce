// One core's sixteen reference deltas, from push to response.
module pba_delta_buffer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        init_ending,

  input  wire        push_valid,
  output reg         push_ready,
  input  wire [12:0] push_page,
  input  wire [7:0]  push_value,
  input  wire [7:0]  push_tag,

  output reg         done_valid,
  input  wire        done_ready,
  output reg  [7:0]  done_tag,
  output reg  [1:0]  done_status,
  output reg  [7:0]  done_value,

  input  wire        drain_mark,
  output reg         drain_busy,

  output reg         send_valid,
  output reg  [1:0]  send_bank,
  output reg  [3:0]  send_entry,
  output reg  [10:0] send_page,      // page bits 12:2
  output reg  [7:0]  send_delta,
  input  wire [3:0]  credit_return,  // a landing slot came free, one bit per reference bank

  input  wire        applied_a_valid,
  input  wire [3:0]  applied_a_entry,
  input  wire        applied_a_freed,
  input  wire        applied_a_error,
  input  wire        applied_b_valid,
  input  wire [3:0]  applied_b_entry,
  input  wire        applied_b_freed,
  input  wire        applied_b_error,

  input  wire        answer_a_valid,
  input  wire [3:0]  answer_a_entry,
  input  wire        answer_a_error,
  input  wire        answer_b_valid,
  input  wire [3:0]  answer_b_entry,
  input  wire        answer_b_error
);

  localparam [1:0] SLOTS_PER_BANK = 2'd2;

  function [3:0] encode16;
    input [15:0] onehot;
    integer k;
    begin
      encode16 = 4'd0;
      for (k = 0; k < 16; k = k + 1) begin
        if (onehot[k])
          encode16 = encode16 | k[3:0];
      end
    end
  endfunction

  integer i;
  integer b;

  // ENTRY STATE
  // Every entry writes its own bits of these on its own gated clock.
  reg [15:0] entry_valid;
  reg [15:0] entry_sent;       // handed to the merge unit
  reg [15:0] entry_applied;    // count written
  reg [15:0] entry_done;       // status known, response may leave
  reg [15:0] entry_error;
  reg [15:0] entry_presented;  // sitting in the response register
  reg [15:0] entry_marked;     // keeps drain_busy high until applied
  reg [15:0] entry_blocked;    // an older delta to the same page is not yet sent
  reg [15:0] entry_chained;    // a younger delta to the same page waits on this one
  reg [3:0]  entry_predecessor [0:15];

  // ENTRY DATA
  wire [12:0] entry_page [0:15];
  wire [7:0]  entry_value [0:15];
  wire [7:0]  entry_tag [0:15];

  reg        init_seen;
  reg        mark_now;
  reg [3:0]  response_index;
  reg [1:0]  credit [0:3];

  // ALLOCATION
  wire [15:0] free_entries = ~entry_valid;
  wire [15:0] allocate_onehot = free_entries & (~free_entries + 16'd1);
  wire        push_fire = push_valid & push_ready;
  wire [15:0] push_onehot = allocate_onehot & {16{push_fire}};

  // AGE ORDER
  // One flop for each pair of entries says which was pushed first. Both picks
  // below take the oldest entry that may go, so no entry waits behind younger
  // ones that keep arriving in lower slots.
  wire [255:0] ahead;   // bit i*16+j: entry j is older than entry i

  genvar row;
  genvar column;
  generate
    for (row = 0; row < 16; row = row + 1) begin : g_age_row
      assign ahead[row*16 + row] = 1'b0;

      for (column = row + 1; column < 16; column = column + 1) begin : g_age_column
        reg row_first;

        always @(posedge clk) begin
          if (push_onehot[row])
            row_first <= 1'b0;
          else if (push_onehot[column])
            row_first <= 1'b1;
        end

        assign ahead[column*16 + row] = row_first;
        assign ahead[row*16 + column] = ~row_first;
      end
    end
  endgenerate

  // SAME-PAGE CHAIN
  // A new delta waits behind the youngest unsent delta to its page. Once that
  // one is sent the merge unit, its bank queue and the bank keep the order.
  reg [15:0] same_page;

  always @* begin
    for (i = 0; i < 16; i = i + 1) begin
      same_page[i] = entry_valid[i] & ~entry_sent[i] & ~entry_chained[i] & (entry_page[i] == push_page);
    end
  end

  wire       push_blocked = |same_page;
  wire [3:0] push_predecessor = encode16(same_page);

  // SEND PICK
  reg [3:0]  credit_available;
  reg [15:0] eligible;

  always @* begin
    for (b = 0; b < 4; b = b + 1) begin
      credit_available[b] = credit[b] != 2'd0;
    end
    for (i = 0; i < 16; i = i + 1) begin
      eligible[i] = entry_valid[i] & ~entry_sent[i] & ~entry_blocked[i] & credit_available[entry_page[i][1:0]];
    end
  end

  reg  [15:0] pick_onehot;
  wire        pick_valid = |eligible;

  always @* begin
    for (i = 0; i < 16; i = i + 1) begin
      pick_onehot[i] = eligible[i] & ~|(eligible & ahead[i*16 +: 16]);
    end
  end

  wire [3:0] pick_index = encode16(pick_onehot);

  reg [12:0] pick_page;
  reg [7:0]  pick_delta;

  always @* begin
    pick_page = 13'd0;
    pick_delta = 8'd0;
    for (i = 0; i < 16; i = i + 1) begin
      pick_page = pick_page | (entry_page[i] & {13{pick_onehot[i]}});
      pick_delta = pick_delta | (entry_value[i] & {8{pick_onehot[i]}});
    end
  end

  wire [1:0] pick_bank = pick_page[1:0];

  // RESPONSE PICK
  wire [15:0] response_waiting = entry_valid & entry_done & ~entry_presented;
  reg  [15:0] response_onehot;
  wire        response_take = done_valid & done_ready;
  wire        response_load = (|response_waiting) & (~done_valid | done_ready);
  wire [15:0] release_onehot = (16'd1 << response_index) & {16{response_take}};

  always @* begin
    for (i = 0; i < 16; i = i + 1) begin
      response_onehot[i] = response_waiting[i] & ~|(response_waiting & ahead[i*16 +: 16]);
    end
  end

  wire [3:0] response_next = encode16(response_onehot);

  reg [7:0] response_tag;
  reg [7:0] response_value;
  reg       response_error;

  always @* begin
    response_tag = 8'd0;
    response_value = 8'd0;
    response_error = 1'b0;
    for (i = 0; i < 16; i = i + 1) begin
      response_tag = response_tag | (entry_tag[i] & {8{response_onehot[i]}});
      response_value = response_value | (entry_value[i] & {8{response_onehot[i]}});
      response_error = response_error | (entry_error[i] & response_onehot[i]);
    end
  end

  // COMPLETIONS
  reg [15:0] applied_hit;
  reg [15:0] applied_final;
  reg [15:0] applied_error;
  reg [15:0] answer_hit;
  reg [15:0] answer_error;
  reg [15:0] predecessor_sent;

  always @* begin
    for (i = 0; i < 16; i = i + 1) begin
      applied_hit[i] = (applied_a_valid & (applied_a_entry == i[3:0])) | (applied_b_valid & (applied_b_entry == i[3:0]));
      applied_final[i] = (applied_a_valid & (applied_a_entry == i[3:0]) & ~applied_a_freed) | (applied_b_valid & (applied_b_entry == i[3:0]) & ~applied_b_freed);
      applied_error[i] = (applied_a_valid & (applied_a_entry == i[3:0]) & applied_a_error) | (applied_b_valid & (applied_b_entry == i[3:0]) & applied_b_error);
      answer_hit[i] = (answer_a_valid & (answer_a_entry == i[3:0])) | (answer_b_valid & (answer_b_entry == i[3:0]));
      answer_error[i] = (answer_a_valid & (answer_a_entry == i[3:0]) & answer_a_error) | (answer_b_valid & (answer_b_entry == i[3:0]) & answer_b_error);
      predecessor_sent[i] = entry_sent[entry_predecessor[i]];
    end
  end

  // ENTRY STATE AND DATA
  genvar entry;
  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
      wire       entry_clock;
      wire       state_clock;
      reg [12:0] page;
      reg [7:0]  value;
      reg [7:0]  tag;

      // Every condition that can change one of the entry's flags
      wire state_load = ~rst_n | push_onehot[entry] | release_onehot[entry] | pick_onehot[entry] | applied_hit[entry] | answer_hit[entry] | (response_load & response_onehot[entry]) | (mark_now & entry_valid[entry]) | (predecessor_sent[entry] & entry_blocked[entry]) | (push_fire & same_page[entry]);

      pba_clock_gate u_gate (
        .clk         (clk),
        .enable      (push_onehot[entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      pba_clock_gate u_state_gate (
        .clk         (clk),
        .enable      (state_load),
        .test_enable (scan_en),
        .gated_clk   (state_clock)
      );

      // The mark arrives one cycle after drain_mark and also catches the delta
      // pushed in that cycle, which gives the core port one cycle of slack.
      always @(posedge state_clock) begin
        if (!rst_n) begin
          entry_valid[entry] <= 1'b0;
          entry_sent[entry] <= 1'b0;
          entry_applied[entry] <= 1'b0;
          entry_done[entry] <= 1'b0;
          entry_error[entry] <= 1'b0;
          entry_presented[entry] <= 1'b0;
          entry_marked[entry] <= 1'b0;
          entry_blocked[entry] <= 1'b0;
          entry_chained[entry] <= 1'b0;
        end else if (push_onehot[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_sent[entry] <= 1'b0;
          entry_applied[entry] <= 1'b0;
          entry_done[entry] <= 1'b0;
          entry_error[entry] <= 1'b0;
          entry_presented[entry] <= 1'b0;
          entry_marked[entry] <= mark_now;
          entry_blocked[entry] <= push_blocked;
          entry_chained[entry] <= 1'b0;
        end else begin
          if (release_onehot[entry])
            entry_valid[entry] <= 1'b0;
          if (pick_valid & pick_onehot[entry])
            entry_sent[entry] <= 1'b1;
          if (applied_hit[entry])
            entry_applied[entry] <= 1'b1;
          if (applied_final[entry] | answer_hit[entry])
            entry_done[entry] <= 1'b1;
          if (applied_final[entry] | answer_hit[entry])
            entry_error[entry] <= applied_error[entry] | answer_error[entry];
          if (response_load & response_onehot[entry])
            entry_presented[entry] <= 1'b1;
          if (mark_now & entry_valid[entry])
            entry_marked[entry] <= 1'b1;
          if (predecessor_sent[entry])
            entry_blocked[entry] <= 1'b0;
          if (push_fire & same_page[entry])
            entry_chained[entry] <= 1'b1;
        end
      end

      always @(posedge entry_clock) begin
        page <= push_page;
        value <= push_value;
        tag <= push_tag;
        entry_predecessor[entry] <= push_predecessor;
      end

      assign entry_page[entry] = page;
      assign entry_value[entry] = value;
      assign entry_tag[entry] = tag;
    end
  endgenerate

  // CONTROL
  wire [15:0] valid_next = (entry_valid & ~release_onehot) | push_onehot;

  always @(posedge clk) begin
    if (!rst_n) begin
      init_seen <= 1'b0;
      mark_now <= 1'b0;
      push_ready <= 1'b0;
      drain_busy <= 1'b0;
      for (b = 0; b < 4; b = b + 1) begin
        credit[b] <= SLOTS_PER_BANK;
      end
    end else begin
      init_seen <= init_ending;
      mark_now <= drain_mark;
      push_ready <= init_seen & ~&valid_next;
      drain_busy <= |(entry_valid & entry_marked & ~entry_applied);
      for (b = 0; b < 4; b = b + 1) begin
        credit[b] <= credit[b] + {1'b0, credit_return[b]} - {1'b0, pick_valid & (pick_bank == b[1:0])};
      end
    end
  end

  // SEND REGISTER
  wire send_clock;

  pba_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (pick_valid),
    .test_enable (scan_en),
    .gated_clk   (send_clock)
  );

  always @(posedge clk) begin
    if (!rst_n)
      send_valid <= 1'b0;
    else
      send_valid <= pick_valid;
  end

  always @(posedge send_clock) begin
    send_bank <= pick_bank;
    send_entry <= pick_index;
    send_page <= pick_page[12:2];
    send_delta <= pick_delta;
  end

  // RESPONSE REGISTER
  wire response_clock;

  pba_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_status <= 2'd0;
    end else begin
      if (response_load)
        done_valid <= 1'b1;
      else if (done_ready)
        done_valid <= 1'b0;
      if (response_load)
        done_status <= {2{response_error}};
    end
  end

  always @(posedge response_clock) begin
    response_index <= response_next;
    done_tag <= response_tag;
    done_value <= response_value;
  end

endmodule
