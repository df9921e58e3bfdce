// Grant cache: page IDs held for one core, and the refill requests that keep it full.
module pba_grant_cache #(
  parameter CORE = 0,
  parameter DEPTH = 32
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // SOUTH BAND
  input  wire        init_done,          // strip copy
  input  wire        held,               // strip copy of the refill hold
  input  wire        config_valid,
  input  wire [1:0]  config_register,
  input  wire [2:0]  config_core,
  input  wire [5:0]  config_value,

  // CROSSBAR
  input  wire [7:0]  bank_ge4,           // registered count is at least four
  input  wire [7:0]  bank_nonzero,
  input  wire        steal4_valid,
  input  wire [2:0]  steal4_bank,
  input  wire        steal1_valid,
  input  wire [2:0]  steal1_bank,
  output wire        refill_issue,
  output wire [2:0]  refill_bank,
  input  wire        fill_valid,
  input  wire [2:0]  fill_count,
  input  wire [51:0] fill_pages,

  // CORE PORT
  input  wire [2:0]  grant_count,
  output wire [51:0] head_pages,
  output wire [2:0]  available,
  output wire        empty_ok
);

  localparam [5:0] DEPTH_VALUE = DEPTH;
  localparam [2:0] CORE_INDEX = CORE;

  // CONFIGURATION
  reg [5:0] refill_level;
  reg [2:0] home_bank;
  reg       init_q;
  reg       held_q;
  wire      level_write = config_valid & (config_register == 2'd1);
  wire      level_clock;

  always @(posedge clk) begin
    if (!rst_n) begin
      home_bank <= CORE_INDEX;
      init_q <= 1'b0;
      held_q <= 1'b0;
    end else begin
      init_q <= init_done;
      held_q <= held;
      if (config_valid & (config_register == 2'd3) & (config_core == CORE_INDEX)) begin
        home_bank <= config_value[2:0];
      end
    end
  end

  pba_clock_gate u_level_gate (
    .clk         (clk),
    .enable      (level_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (level_clock)
  );

  always @(posedge level_clock) begin
    if (!rst_n) begin
      refill_level <= DEPTH_VALUE;
    end else begin
      refill_level <= (config_value < 6'd4) ? 6'd4 : (config_value > DEPTH_VALUE) ? DEPTH_VALUE : config_value;
    end
  end

  // POINTERS
  // The entries form groups of four. A pointer is a one-hot group and an
  // offset inside it, so four pages from any offset always lie in two
  // neighbouring groups.
  localparam GROUPS = DEPTH / 4;

  reg [GROUPS-1:0] read_group;
  reg [1:0]        read_offset;
  reg [GROUPS-1:0] write_group;
  reg [1:0]        write_offset;
  reg [5:0]        occupancy;
  reg [3:0]        refills;              // refills in flight, four pages each
  reg [2:0]        active_bank;

  wire [GROUPS-1:0] read_group_after = {read_group[GROUPS-2:0], read_group[GROUPS-1]};
  wire [GROUPS-1:0] write_group_after = {write_group[GROUPS-2:0], write_group[GROUPS-1]};
  wire [2:0]        read_sum = {1'b0, read_offset} + grant_count;
  wire [2:0]        fill_added = fill_valid ? fill_count : 3'd0;
  wire [2:0]        write_sum = {1'b0, write_offset} + fill_added;
  wire              granting = (grant_count != 3'd0);
  wire              fill_writes = fill_valid & (fill_count != 3'd0);
  wire              read_clock;
  wire              write_clock;
  wire              occupancy_clock;

  // The grant count arrives late from the core port's response select, so
  // the read, occupancy and refill gates have the shortest enable slack.
  pba_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (granting | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  pba_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (fill_writes | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  pba_clock_gate u_occupancy_gate (
    .clk         (clk),
    .enable      (granting | fill_writes | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (occupancy_clock)
  );

  always @(posedge read_clock) begin
    if (!rst_n) begin
      read_group <= {{(GROUPS-1){1'b0}}, 1'b1};
      read_offset <= 2'd0;
    end else begin
      read_group <= read_sum[2] ? read_group_after : read_group;
      read_offset <= read_sum[1:0];
    end
  end

  always @(posedge write_clock) begin
    if (!rst_n) begin
      write_group <= {{(GROUPS-1){1'b0}}, 1'b1};
      write_offset <= 2'd0;
    end else begin
      write_group <= write_sum[2] ? write_group_after : write_group;
      write_offset <= write_sum[1:0];
    end
  end

  always @(posedge occupancy_clock) begin
    if (!rst_n) begin
      occupancy <= 6'd0;
    end else begin
      occupancy <= occupancy - {3'd0, grant_count} + {3'd0, fill_added};
    end
  end

  // ENTRIES
  // A refill writes the four entries from the write pointer on, with the
  // pages rotated to match. Entries past its count take junk, which is safe
  // because the room for four pages was reserved when the refill was sent.
  wire [103:0] fill_twice = {fill_pages, fill_pages};
  wire [2:0]   fill_shift = 3'd4 - {1'b0, write_offset};
  wire [51:0]  fill_rotated = fill_twice[fill_shift * 13 +: 52];
  wire [3:0]   at_or_after = 4'b1111 << write_offset;
  wire [51:0]  group_word [0:GROUPS-1];

  genvar g;
  genvar q;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : group
      for (q = 0; q < 4; q = q + 1) begin : slot
        wire        write_enable;
        wire        gated_clk;
        reg  [12:0] page;

        assign write_enable = fill_writes & ((write_group[g] & at_or_after[q]) | (write_group_after[g] & !at_or_after[q]));

        pba_clock_gate u_gate (
          .clk         (clk),
          .enable      (write_enable),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
        );

        always @(posedge gated_clk) begin
          page <= fill_rotated[q*13 +: 13];
        end

        assign group_word[g][q*13 +: 13] = page;
      end
    end
  endgenerate

  // READ PORT
  wire [51:0] first_terms [0:GROUPS];
  wire [51:0] second_terms [0:GROUPS];

  assign first_terms[0] = 52'd0;
  assign second_terms[0] = 52'd0;

  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : read
      assign first_terms[g+1] = first_terms[g] | ({52{read_group[g]}} & group_word[g]);
      assign second_terms[g+1] = second_terms[g] | ({52{read_group_after[g]}} & group_word[g]);
    end
  endgenerate

  wire [103:0] window = {second_terms[GROUPS], first_terms[GROUPS]};

  assign head_pages = window[read_offset * 13 +: 52];

  assign available = (occupancy > 6'd3) ? 3'd4 : occupancy[2:0];

  // REFILL
  // A new bank is taken only with no refill in flight, so at most one bank
  // answers this cache in any cycle.
  // The pages granted in this cycle count as room already. Without them a
  // burst of ALLOCs starts its refills a cycle late and drains a shallow
  // cache. Only a three-bit compare waits for the grant.
  wire [7:0] room_sum = {2'd0, occupancy} + {2'd0, refills, 2'd0} + 8'd4;
  wire [7:0] room_short = room_sum - {2'd0, refill_level};
  wire       room_before_grant = (room_sum <= {2'd0, refill_level});
  wire       room_after_grant = (room_short <= 8'd4) & (room_short[2:0] <= grant_count);
  wire       room = room_before_grant | room_after_grant;
  wire       home_ge4 = bank_ge4[home_bank];
  wire       home_nonzero = bank_nonzero[home_bank];
  wire [2:0] target = home_ge4 ? home_bank : steal4_valid ? steal4_bank : home_nonzero ? home_bank : steal1_bank;
  wire       target_found = home_ge4 | steal4_valid | home_nonzero | steal1_valid;
  wire       target_open = target_found & bank_nonzero[target];
  wire       same_bank = (refills == 4'd0) | (target == active_bank);
  wire       issue = init_q & !held_q & room & target_open & same_bank;

  wire       refill_clock;

  pba_clock_gate u_refill_gate (
    .clk         (clk),
    .enable      (issue | fill_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (refill_clock)
  );

  always @(posedge refill_clock) begin
    if (!rst_n) begin
      refills <= 4'd0;
      active_bank <= CORE_INDEX;
    end else begin
      refills <= refills + {3'd0, issue} - {3'd0, fill_valid};
      if (issue) begin
        active_bank <= target;
      end
    end
  end

  assign refill_issue = issue;
  assign refill_bank = target;
  assign empty_ok = (occupancy == 6'd0) & (refills == 4'd0) & (held_q | (bank_nonzero == 8'd0));

endmodule
