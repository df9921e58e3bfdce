// Reference-count bank: eight 8-bit counts a word, updated by read-modify-write every other cycle.
module pba_reference_bank #(
  parameter BANK = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        init_write,
  input  wire [7:0]  init_address,

  input  wire        queue_valid,
  input  wire [2:0]  queue_core,
  input  wire [3:0]  queue_entry,
  input  wire [10:0] queue_page,    // page bits 12:2
  input  wire [7:0]  queue_delta,
  output wire        queue_pop,

  output reg         result_valid,
  output reg  [2:0]  result_core,
  output reg  [3:0]  result_entry,
  output reg  [10:0] result_page,   // page bits 12:2
  output reg         result_freed,
  output reg         result_error
);

  // Banks 0 and 2 read on even cycles and write on odd ones, banks 1 and 3
  // the other way round, so at most two banks write (and free a page) a cycle.
  localparam [1:0] BANK_BITS = BANK;
  localparam       READ_PARITY = BANK_BITS[0];

  integer k;

  // INIT
  reg       init_write_local;
  reg [7:0] init_address_local;

  always @(posedge clk) begin
    if (!rst_n)
      init_write_local <= 1'b0;
    else
      init_write_local <= init_write;
  end

  always @(posedge clk) begin
    init_address_local <= init_address;
  end

  // ISSUE
  reg parity;
  reg issue_valid;

  wire write_cycle = parity != READ_PARITY;

  assign queue_pop = write_cycle & queue_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      parity <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      parity <= ~parity;
      if (write_cycle)
        issue_valid <= queue_valid;
    end
  end

  reg [2:0]  issue_core;
  reg [3:0]  issue_entry;
  reg [10:0] issue_page;
  reg [7:0]  issue_delta;
  wire       issue_clock;

  pba_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (scan_en),
    .gated_clk   (issue_clock)
  );

  always @(posedge issue_clock) begin
    issue_core <= queue_core;
    issue_entry <= queue_entry;
    issue_page <= queue_page;
    issue_delta <= queue_delta;
  end

  wire [7:0] issue_word = issue_page[10:3];
  wire [2:0] issue_slot = issue_page[2:0];

  // COUNT MEMORY
  wire        sram_enable = init_write_local | issue_valid;
  wire        sram_write = init_write_local | write_cycle;
  wire [7:0]  sram_address = init_write_local ? init_address_local : issue_word;
  wire [63:0] sram_read_data;
  reg  [63:0] update_data;

  pba_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (update_data & {64{~init_write_local}}),
    .read_data  (sram_read_data)
  );

  // READ-MODIFY-WRITE
  // Every slot of the word is added in parallel so that the slot select sits
  // after the adder. This keeps the memory-to-memory loop to one add, the
  // range checks and a 2:1 mux.
  reg [9:0] slot_sum [0:7];
  reg [7:0] slot_freed;
  reg [7:0] slot_error;
  reg [7:0] slot_new;

  always @* begin
    for (k = 0; k < 8; k = k + 1) begin
      slot_sum[k] = {2'b00, sram_read_data[k*8 +: 8]} + {{2{issue_delta[7]}}, issue_delta};
      slot_freed[k] = slot_sum[k] == 10'h3ff;
      slot_error[k] = (slot_sum[k][9] & ~slot_freed[k]) | (~slot_sum[k][9] & slot_sum[k][8]);
      slot_new = slot_error[k] ? sram_read_data[k*8 +: 8] : (slot_sum[k][7:0] & {8{~slot_freed[k]}});
      update_data[k*8 +: 8] = (issue_slot == k[2:0]) ? slot_new : sram_read_data[k*8 +: 8];
    end
  end

  // RESULT
  wire result_load = issue_valid & write_cycle;
  wire result_clock;

  pba_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= result_load;
  end

  always @(posedge result_clock) begin
    result_core <= issue_core;
    result_entry <= issue_entry;
    result_page <= issue_page;
    result_freed <= slot_freed[issue_slot];
    result_error <= slot_error[issue_slot];
  end

endmodule
