// Free-list bank: a stack of free page IDs, four to an SRAM word, behind an eight-ID staging register.
module pba_free_list_bank #(
  parameter BANK = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        init_write,
  input  wire [7:0]  init_address,
  input  wire        init_ending,

  input  wire [7:0]  refill_req,        // one bit per core
  output reg         refill_rsp_valid,
  output reg  [2:0]  refill_rsp_core,
  output reg  [2:0]  refill_rsp_count,
  output reg  [51:0] refill_rsp_pages,
  output reg  [10:0] free_count,

  input  wire        freed_a_valid,
  input  wire [9:0]  freed_a_page,      // page bits 9:0, bits 12:10 are the bank
  input  wire [2:0]  freed_a_core,
  input  wire [3:0]  freed_a_entry,
  input  wire        freed_b_valid,
  input  wire [9:0]  freed_b_page,
  input  wire [2:0]  freed_b_core,
  input  wire [3:0]  freed_b_entry,

  output reg         answer_a_valid,
  output reg  [2:0]  answer_a_core,
  output reg  [3:0]  answer_a_entry,
  output reg         answer_a_error,
  output reg         answer_b_valid,
  output reg  [2:0]  answer_b_core,
  output reg  [3:0]  answer_b_entry,
  output reg         answer_b_error
);

  localparam [2:0] BANK_BITS = BANK;

  integer c;
  integer j;
  integer k;

  // INIT
  // Pops start with init_done, the cycle after the last init write.
  reg       init_write_local;
  reg [7:0] init_address_local;
  reg       init_ending_local;
  reg       serving;

  always @(posedge clk) begin
    if (!rst_n) begin
      init_write_local <= 1'b0;
      init_ending_local <= 1'b0;
      serving <= 1'b0;
    end else begin
      init_write_local <= init_write;
      init_ending_local <= init_ending;
      serving <= init_ending_local;
    end
  end

  always @(posedge clk) begin
    init_address_local <= init_address;
  end

  // STATE
  reg  [8:0] stack_words;          // 0 to 256 words on the stack
  reg  [3:0] stage_count;          // 0 to 8 staged IDs
  wire [9:0] stage_id [0:7];
  reg  [3:0] pending [0:7];        // refill requests not yet served, per core
  reg  [2:0] core_pointer;

  // REFILL ARBITER
  reg [7:0] waiting;

  always @* begin
    for (c = 0; c < 8; c = c + 1) begin
      waiting[c] = serving & ((pending[c] != 4'd0) | refill_req[c]);
    end
  end

  wire [7:0] grant;
  wire [2:0] grant_core;
  wire       pop = |waiting;

  pba_round_robin #(
    .WIDTH      (8),
    .INDEX_BITS (3)
  ) u_arbiter (
    .request     (waiting),
    .pointer     (core_pointer),
    .grant       (grant),
    .grant_index (grant_core)
  );

  // POP AND SPILL
  // Pops come first. With four or more IDs staged, a pop takes the top four of
  // staging, otherwise it reads the top stack word. A cycle with four staged
  // and no pop spills them as one word, so staging never holds more than six.
  wire stage_has_four = stage_count >= 4'd4;
  wire stack_empty = stack_words == 9'd0;
  wire pop_staged = pop & stage_has_four;
  wire pop_stack = pop & ~stage_has_four & ~stack_empty;
  wire pop_partial = pop & ~stage_has_four & stack_empty;
  wire spill = serving & stage_has_four & ~pop;
  wire remove_top = pop_staged | spill;

  reg [9:0] stage_top [0:3];
  reg [2:0] top_index [0:3];

  always @* begin
    for (k = 0; k < 4; k = k + 1) begin
      top_index[k] = stage_count[2:0] + k[2:0] - 3'd4;
      stage_top[k] = stage_id[top_index[k]];
    end
  end

  wire [2:0] pop_count = (pop_staged | pop_stack) ? 3'd4 : stage_count[2:0];

  // A pop that finds the stack empty returns the staged IDs from the bottom.
  reg [51:0] pop_staged_pages;

  always @* begin
    for (k = 0; k < 4; k = k + 1) begin
      if (pop_staged)
        pop_staged_pages[k*13 +: 13] = {BANK_BITS, stage_top[k]};
      else if (stage_count > k[3:0])
        pop_staged_pages[k*13 +: 13] = {BANK_BITS, stage_id[k]};
      else
        pop_staged_pages[k*13 +: 13] = 13'd0;
    end
  end

  // PUSHES
  // A freed page is refused when the bank already holds 1,024 pages. The
  // check uses the count at the start of the cycle, with page A taken first.
  wire full = free_count == 11'd1024;
  wire full_but_one = free_count == 11'd1023;
  wire accept_a = freed_a_valid & ~full;
  wire accept_b = freed_b_valid & ~full & ~(full_but_one & accept_a);

  wire [3:0] push_base = remove_top ? (stage_count - 4'd4) : (pop_partial ? 4'd0 : stage_count);
  wire [3:0] push_second = push_base + {3'd0, accept_a};
  wire [3:0] stage_count_next = push_second + {3'd0, accept_b};
  wire [8:0] stack_words_next = stack_words - {8'd0, pop_stack} + {8'd0, spill};

  reg [7:0] stage_write_a;
  reg [7:0] stage_write_b;

  always @* begin
    for (j = 0; j < 8; j = j + 1) begin
      stage_write_a[j] = accept_a & (push_base == j[3:0]);
      stage_write_b[j] = accept_b & (push_second == j[3:0]);
    end
  end

  genvar position;
  generate
    for (position = 0; position < 8; position = position + 1) begin : g_stage
      wire       stage_clock;
      reg  [9:0] id;

      pba_clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_write_a[position] | stage_write_b[position]),
        .test_enable (scan_en),
        .gated_clk   (stage_clock)
      );

      always @(posedge stage_clock) begin
        id <= stage_write_a[position] ? freed_a_page : freed_b_page;
      end

      assign stage_id[position] = id;
    end
  endgenerate

  // STACK MEMORY
  reg [63:0] init_word;
  reg [63:0] spill_word;

  always @* begin
    for (k = 0; k < 4; k = k + 1) begin
      init_word[k*16 +: 16] = {3'b000, BANK_BITS, init_address_local, k[1:0]};
      spill_word[k*16 +: 16] = {3'b000, BANK_BITS, stage_top[k]};
    end
  end

  wire [7:0]  stack_top = stack_words[7:0] - 8'd1;
  wire        sram_enable = init_write_local | pop_stack | spill;
  wire        sram_write = init_write_local | spill;
  wire [7:0]  sram_address = init_write_local ? init_address_local : (pop_stack ? stack_top : stack_words[7:0]);
  wire [63:0] sram_read_data;

  pba_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (init_write_local ? init_word : spill_word),
    .read_data  (sram_read_data)
  );

  // STATE UPDATE
  // free_count takes the sum of the next counts in every cycle, so it stays
  // on the free clock.
  wire stack_load = ~rst_n | pop_stack | spill;
  wire count_load = ~rst_n | pop | spill | freed_a_valid | freed_b_valid;
  wire pop_load = ~rst_n | pop;
  wire stack_clock;
  wire count_clock;
  wire pop_control_clock;

  pba_clock_gate u_stack_gate (
    .clk         (clk),
    .enable      (stack_load),
    .test_enable (scan_en),
    .gated_clk   (stack_clock)
  );

  pba_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  pba_clock_gate u_pop_control_gate (
    .clk         (clk),
    .enable      (pop_load),
    .test_enable (scan_en),
    .gated_clk   (pop_control_clock)
  );

  always @(posedge stack_clock) begin
    if (!rst_n)
      stack_words <= 9'd256;
    else
      stack_words <= stack_words_next;
  end

  always @(posedge count_clock) begin
    if (!rst_n)
      stage_count <= 4'd0;
    else
      stage_count <= stage_count_next;
  end

  always @(posedge clk) begin
    if (!rst_n)
      free_count <= 11'd1024;
    else
      free_count <= {stack_words_next, 2'b00} + {7'd0, stage_count_next};
  end

  always @(posedge pop_control_clock) begin
    if (!rst_n)
      core_pointer <= 3'd0;
    else
      core_pointer <= grant_core + 3'd1;
  end

  // PENDING REQUESTS
  genvar requester;
  generate
    for (requester = 0; requester < 8; requester = requester + 1) begin : g_pending
      wire pending_clock;

      pba_clock_gate u_gate (
        .clk         (clk),
        .enable      (~rst_n | refill_req[requester] | waiting[requester]),
        .test_enable (scan_en),
        .gated_clk   (pending_clock)
      );

      always @(posedge pending_clock) begin
        if (!rst_n)
          pending[requester] <= 4'd0;
        else
          pending[requester] <= pending[requester] + {3'd0, refill_req[requester]} - {3'd0, grant[requester]};
      end
    end
  endgenerate

  // POP STAGE
  reg        pop_valid;
  reg [2:0]  pop_core;
  reg [2:0]  pop_size;
  reg        pop_from_stack;
  reg [51:0] pop_pages;
  wire       pop_clock;

  pba_clock_gate u_pop_gate (
    .clk         (clk),
    .enable      (pop & ~pop_stack),
    .test_enable (scan_en),
    .gated_clk   (pop_clock)
  );

  always @(posedge clk) begin
    if (!rst_n)
      pop_valid <= 1'b0;
    else
      pop_valid <= pop;
  end

  always @(posedge pop_control_clock) begin
    if (!rst_n) begin
      pop_core <= 3'd0;
      pop_size <= 3'd0;
      pop_from_stack <= 1'b0;
    end else begin
      pop_core <= grant_core;
      pop_size <= pop_count;
      pop_from_stack <= pop_stack;
    end
  end

  always @(posedge pop_clock) begin
    pop_pages <= pop_staged_pages;
  end

  // RESPONSE
  reg [51:0] stack_pages;

  always @* begin
    for (k = 0; k < 4; k = k + 1) begin
      stack_pages[k*13 +: 13] = sram_read_data[k*16 +: 13];
    end
  end

  wire response_clock;
  wire response_control_clock;

  pba_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (pop_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  pba_clock_gate u_response_control_gate (
    .clk         (clk),
    .enable      (~rst_n | pop_valid),
    .test_enable (scan_en),
    .gated_clk   (response_control_clock)
  );

  always @(posedge clk) begin
    if (!rst_n)
      refill_rsp_valid <= 1'b0;
    else
      refill_rsp_valid <= pop_valid;
  end

  always @(posedge response_control_clock) begin
    if (!rst_n) begin
      refill_rsp_core <= 3'd0;
      refill_rsp_count <= 3'd0;
    end else begin
      refill_rsp_core <= pop_core;
      refill_rsp_count <= pop_size;
    end
  end

  always @(posedge response_clock) begin
    refill_rsp_pages <= pop_from_stack ? stack_pages : pop_pages;
  end

  // ANSWERS
  always @(posedge clk) begin
    if (!rst_n) begin
      answer_a_valid <= 1'b0;
      answer_b_valid <= 1'b0;
    end else begin
      answer_a_valid <= freed_a_valid;
      answer_b_valid <= freed_b_valid;
    end
  end

  always @(posedge clk) begin
    answer_a_core <= freed_a_core;
    answer_a_entry <= freed_a_entry;
    answer_a_error <= ~accept_a;
    answer_b_core <= freed_b_core;
    answer_b_entry <= freed_b_entry;
    answer_b_error <= ~accept_b;
  end

endmodule
