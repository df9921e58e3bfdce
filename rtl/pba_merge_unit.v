// Landing slots for the deltas sent by each core and the four reference-bank queues.
module pba_merge_unit (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire [7:0]  send_valid,
  input  wire [15:0] send_bank,
  input  wire [31:0] send_entry,
  input  wire [87:0] send_page,      // page bits 12:2 for each core
  input  wire [63:0] send_delta,
  output reg  [31:0] credit_return,  // bit core*4+bank

  output wire [3:0]  queue_valid,
  output wire [11:0] queue_core,
  output wire [15:0] queue_entry,
  output wire [43:0] queue_page,
  output wire [31:0] queue_delta,
  input  wire [3:0]  queue_pop
);

  // A landing holds {entry, page[12:2], delta} and a queue entry adds the core.
  localparam LANDING_BITS = 23;
  localparam QUEUE_BITS = 26;

  integer c;
  integer b;
  integer s;

  // LANDING SLOTS
  // Two ordered slots for each core and bank. A core sends only with a credit
  // for the bank, so a slot is always free when its delta arrives.
  wire [LANDING_BITS-1:0] landing_data [0:63];   // index (core*4+bank)*2+slot
  reg [1:0]              landing_full [0:31];
  reg [31:0]             landing_write_slot;
  reg [31:0]             landing_read_slot;

  reg [31:0] landing_write;
  reg [31:0] landing_head_valid;

  always @* begin
    for (c = 0; c < 8; c = c + 1) begin
      for (b = 0; b < 4; b = b + 1) begin
        landing_write[c*4+b] = send_valid[c] & (send_bank[c*2 +: 2] == b[1:0]);
        landing_head_valid[c*4+b] = landing_full[c*4+b][landing_read_slot[c*4+b]];
      end
    end
  end

  genvar landing;
  genvar slot;
  generate
    for (landing = 0; landing < 32; landing = landing + 1) begin : g_landing
      for (slot = 0; slot < 2; slot = slot + 1) begin : g_slot
        wire                   slot_clock;
        reg [LANDING_BITS-1:0] data;

        pba_clock_gate u_gate (
          .clk         (clk),
          .enable      (landing_write[landing] & (landing_write_slot[landing] == slot)),
          .test_enable (scan_en),
          .gated_clk   (slot_clock)
        );

        always @(posedge slot_clock) begin
          data <= {send_entry[(landing/4)*4 +: 4], send_page[(landing/4)*11 +: 11], send_delta[(landing/4)*8 +: 8]};
        end

        assign landing_data[landing*2+slot] = data;
      end
    end
  endgenerate

  // QUEUE ARBITERS
  // Each queue with room takes one delta a cycle, round robin over the cores.
  reg [2:0] queue_count [0:3];
  reg [1:0] queue_read_pointer [0:3];
  reg [1:0] queue_write_pointer [0:3];
  reg [2:0] core_pointer [0:3];

  reg [7:0]            request [0:3];
  wire [7:0]           grant [0:3];
  wire [2:0]           take_core [0:3];
  reg [3:0]            take;
  reg [QUEUE_BITS-1:0] take_data [0:3];
  reg [LANDING_BITS-1:0] head_data [0:31];

  always @* begin
    for (c = 0; c < 32; c = c + 1) begin
      head_data[c] = landing_read_slot[c] ? landing_data[c*2+1] : landing_data[c*2];
    end
    for (b = 0; b < 4; b = b + 1) begin
      for (c = 0; c < 8; c = c + 1) begin
        request[b][c] = landing_head_valid[c*4+b];
      end
      take[b] = (|request[b]) & ((queue_count[b] != 3'd4) | queue_pop[b]);
      take_data[b] = {QUEUE_BITS{1'b0}};
      for (c = 0; c < 8; c = c + 1) begin
        take_data[b] = take_data[b] | ({c[2:0], head_data[c*4+b]} & {QUEUE_BITS{grant[b][c]}});
      end
    end
  end

  genvar arbiter;
  generate
    for (arbiter = 0; arbiter < 4; arbiter = arbiter + 1) begin : g_arbiter
      pba_round_robin #(
        .WIDTH      (8),
        .INDEX_BITS (3)
      ) u_arbiter (
        .request     (request[arbiter]),
        .pointer     (core_pointer[arbiter]),
        .grant       (grant[arbiter]),
        .grant_index (take_core[arbiter])
      );
    end
  endgenerate

  reg [31:0] landing_pop;

  always @* begin
    for (c = 0; c < 8; c = c + 1) begin
      for (b = 0; b < 4; b = b + 1) begin
        landing_pop[c*4+b] = take[b] & grant[b][c];
      end
    end
  end

  // LANDING CONTROL
  always @(posedge clk) begin
    if (!rst_n) begin
      landing_write_slot <= 32'd0;
      landing_read_slot <= 32'd0;
      credit_return <= 32'd0;
      for (c = 0; c < 32; c = c + 1) begin
        landing_full[c] <= 2'b00;
      end
    end else begin
      credit_return <= landing_pop;
      for (c = 0; c < 32; c = c + 1) begin
        if (landing_write[c])
          landing_write_slot[c] <= ~landing_write_slot[c];
        if (landing_pop[c])
          landing_read_slot[c] <= ~landing_read_slot[c];
        for (s = 0; s < 2; s = s + 1) begin
          if (landing_write[c] & (landing_write_slot[c] == s[0]))
            landing_full[c][s] <= 1'b1;
          else if (landing_pop[c] & (landing_read_slot[c] == s[0]))
            landing_full[c][s] <= 1'b0;
        end
      end
    end
  end

  // BANK QUEUES
  wire [QUEUE_BITS-1:0] queue_data [0:15];   // index bank*4+position

  genvar queue;
  genvar position;
  generate
    for (queue = 0; queue < 4; queue = queue + 1) begin : g_queue
      for (position = 0; position < 4; position = position + 1) begin : g_position
        wire                 position_clock;
        reg [QUEUE_BITS-1:0] data;

        pba_clock_gate u_gate (
          .clk         (clk),
          .enable      (take[queue] & (queue_write_pointer[queue] == position)),
          .test_enable (scan_en),
          .gated_clk   (position_clock)
        );

        always @(posedge position_clock) begin
          data <= take_data[queue];
        end

        assign queue_data[queue*4+position] = data;
      end

      wire [QUEUE_BITS-1:0] head = queue_data[queue*4 + queue_read_pointer[queue]];

      assign queue_valid[queue] = queue_count[queue] != 3'd0;
      assign queue_core[queue*3 +: 3] = head[25:23];
      assign queue_entry[queue*4 +: 4] = head[22:19];
      assign queue_page[queue*11 +: 11] = head[18:8];
      assign queue_delta[queue*8 +: 8] = head[7:0];
    end
  endgenerate

  // QUEUE CONTROL
  always @(posedge clk) begin
    if (!rst_n) begin
      for (b = 0; b < 4; b = b + 1) begin
        queue_count[b] <= 3'd0;
        queue_read_pointer[b] <= 2'd0;
      end
    end else begin
      for (b = 0; b < 4; b = b + 1) begin
        queue_count[b] <= queue_count[b] + {2'd0, take[b]} - {2'd0, queue_pop[b]};
        if (queue_pop[b])
          queue_read_pointer[b] <= queue_read_pointer[b] + 2'd1;
      end
    end
  end

  generate
    for (queue = 0; queue < 4; queue = queue + 1) begin : g_take
      wire take_clock;

      pba_clock_gate u_gate (
        .clk         (clk),
        .enable      (~rst_n | take[queue]),
        .test_enable (scan_en),
        .gated_clk   (take_clock)
      );

      always @(posedge take_clock) begin
        if (!rst_n) begin
          queue_write_pointer[queue] <= 2'd0;
          core_pointer[queue] <= 3'd0;
        end else begin
          queue_write_pointer[queue] <= queue_write_pointer[queue] + 2'd1;
          core_pointer[queue] <= take_core[queue] + 3'd1;
        end
      end
    end
  endgenerate

endmodule
