// Low-water detector and the partial-render sequencer.
module pba_low_water (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // POOL
  input  wire        init_done,
  input  wire [87:0] bank_free_count,
  output reg         drain_mark,
  input  wire        drain_busy,

  // CONFIGURATION
  input  wire [13:0] threshold,

  // CORE PORTS AND CACHES
  input  wire [7:0]  ack_pulse,
  input  wire [7:0]  flush_done,
  output reg  [1:0]  init_strip,         // one copy for each strip
  output reg         init_south,         // copy for the command interface
  output reg  [1:0]  round_strip,
  output reg  [1:0]  flush_strip,

  // EVENT QUEUE
  output reg         event_push,
  output reg         event_type,         // 0 LOW_WATER, 1 PR_DONE
  output reg  [13:0] event_sum
);

  localparam STATE_INIT    = 3'd0;
  localparam STATE_IDLE    = 3'd1;
  localparam STATE_COLLECT = 3'd2;
  localparam STATE_FLUSH   = 3'd3;
  localparam STATE_SETTLE  = 3'd4;
  localparam STATE_DRAIN   = 3'd5;

  localparam EVENT_LOW_WATER = 1'b0;
  localparam EVENT_PR_DONE   = 1'b1;

  // INPUT REGISTERS
  reg        init_q;
  reg        busy_q;
  reg [7:0]  ack_q;
  reg [7:0]  flushed_q;
  reg [87:0] count;
  reg [13:0] sum;
  reg [13:0] count_sum;                  // the sum of count, below

  always @(posedge clk) begin
    if (!rst_n) begin
      init_q <= 1'b0;
      busy_q <= 1'b0;
      ack_q <= 8'd0;
      flushed_q <= 8'd0;
      count <= 88'd0;
      sum <= 14'd0;
    end else begin
      init_q <= init_done;
      busy_q <= drain_busy;
      ack_q <= ack_pulse;
      flushed_q <= flush_done;
      count <= bank_free_count;
      sum <= count_sum;
    end
  end

  // SUM OF THE EIGHT BANK COUNTS
  // The eight counts are reduced to two by four rows of carry-save adders,
  // and the two are added by a parallel-prefix adder, so that the sum takes
  // about ten gate levels instead of a chain of ripple adders. Each count is
  // at most 1,024 (11 bits), so the sum fits 14 bits and every row may drop
  // what carries out of bit 13.
  function [27:0] carry_save;  // {carry, sum} of three 14-bit words
    input [13:0] x;
    input [13:0] y;
    input [13:0] z;
    begin
      carry_save = {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
    end
  endfunction

  wire [13:0] term [0:7];
  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_term
      assign term[b] = {3'd0, count[b*11 +: 11]};
    end
  endgenerate

  wire [27:0] row1_a = carry_save(term[0], term[1], term[2]);
  wire [27:0] row1_b = carry_save(term[3], term[4], term[5]);
  wire [27:0] row2_a = carry_save(row1_a[13:0], row1_a[27:14], row1_b[13:0]);
  wire [27:0] row2_b = carry_save(row1_b[27:14], term[6], term[7]);
  wire [27:0] row3 = carry_save(row2_a[13:0], row2_a[27:14], row2_b[13:0]);
  wire [27:0] row4 = carry_save(row3[13:0], row3[27:14], row2_b[27:14]);

  // Kogge-Stone carries over the last two words
  reg  [13:0] generate_bits;
  reg  [13:0] propagate_bits;
  integer     step;
  integer     bit_index;

  always @* begin
    generate_bits = row4[13:0] & row4[27:14];
    propagate_bits = row4[13:0] | row4[27:14];
    for (step = 1; step < 14; step = step * 2) begin
      for (bit_index = 13; bit_index >= step; bit_index = bit_index - 1) begin
        generate_bits[bit_index] = generate_bits[bit_index] | (propagate_bits[bit_index] & generate_bits[bit_index - step]);
        propagate_bits[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index - step];
      end
    end
    count_sum = (row4[13:0] ^ row4[27:14]) ^ {generate_bits[12:0], 1'b0};
  end

  // SEQUENCER
  // The settle count covers the sum pipeline after init, and the delay from
  // drain_mark to a drain_busy that includes the marked entries.
  reg [2:0] state;
  reg [1:0] settle;
  reg [7:0] acked;
  reg [7:0] flushed;
  reg       round_open;
  reg       flush_pulse;
  wire [7:0] acked_next = acked | ack_q;
  wire [7:0] flushed_next = flushed | flushed_q;
  wire       low = (sum < threshold);
  wire       acked_clear = (state == STATE_IDLE) & low;
  wire       acked_load = (state == STATE_COLLECT);
  wire       flushed_clear = acked_load & (acked_next == 8'hff);
  wire       flushed_load = (state == STATE_FLUSH);

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_INIT;
      settle <= 2'd3;
      round_open <= 1'b0;
      flush_pulse <= 1'b0;
      drain_mark <= 1'b0;
      event_push <= 1'b0;
      event_type <= EVENT_LOW_WATER;
    end else begin
      flush_pulse <= 1'b0;
      drain_mark <= 1'b0;
      event_push <= 1'b0;
      case (state)
        STATE_INIT: begin
          if (init_q) begin
            settle <= settle - 2'd1;
          end
          if (init_q & (settle == 2'd0)) begin
            event_push <= 1'b1;
            event_type <= EVENT_PR_DONE;
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (low) begin
            event_push <= 1'b1;
            event_type <= EVENT_LOW_WATER;
            round_open <= 1'b1;
            state <= STATE_COLLECT;
          end
        end
        STATE_COLLECT: begin
          if (acked_next == 8'hff) begin
            flush_pulse <= 1'b1;
            state <= STATE_FLUSH;
          end
        end
        STATE_FLUSH: begin
          if (flushed_next == 8'hff) begin
            drain_mark <= 1'b1;
            settle <= 2'd3;
            state <= STATE_SETTLE;
          end
        end
        STATE_SETTLE: begin
          settle <= settle - 2'd1;
          if (settle == 2'd0) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (!busy_q) begin
            event_push <= 1'b1;
            event_type <= EVENT_PR_DONE;
            round_open <= 1'b0;
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ACKNOWLEDGE AND FLUSH FLAGS
  // The clear of acked waits for the threshold compare, which makes its gate
  // enable the latest in the unit.
  wire acked_clock;
  wire flushed_clock;

  pba_clock_gate u_acked_gate (
    .clk         (clk),
    .enable      (acked_clear | acked_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (acked_clock)
  );

  always @(posedge acked_clock) begin
    if (!rst_n) begin
      acked <= 8'd0;
    end else if (acked_clear) begin
      acked <= 8'd0;
    end else begin
      acked <= acked_next;
    end
  end

  pba_clock_gate u_flushed_gate (
    .clk         (clk),
    .enable      (flushed_clear | flushed_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (flushed_clock)
  );

  always @(posedge flushed_clock) begin
    if (!rst_n) begin
      flushed <= 8'd0;
    end else if (flushed_clear) begin
      flushed <= 8'd0;
    end else begin
      flushed <= flushed_next;
    end
  end

  always @(posedge clk) begin
    event_sum <= sum;
  end

  // STRIP COPIES
  // The command interface gets its own copy with the same delay as the strips,
  // because cmd_in_ready must rise in the same cycle as every req_ready.
  always @(posedge clk) begin
    if (!rst_n) begin
      init_strip <= 2'b00;
      init_south <= 1'b0;
      round_strip <= 2'b00;
      flush_strip <= 2'b00;
    end else begin
      init_strip <= {2{init_q}};
      init_south <= init_q;
      round_strip <= {2{round_open}};
      flush_strip <= {2{flush_pulse}};
    end
  end

endmodule
