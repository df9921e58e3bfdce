// Freed-page network: sends each freed page to its owner free-list bank and brings back whether it was taken.
module pba_freed_page_network (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [3:0]  result_valid,
  input  wire [11:0] result_core,
  input  wire [15:0] result_entry,
  input  wire [43:0] result_page,     // page bits 12:2 for each reference bank
  input  wire [3:0]  result_freed,

  output reg  [7:0]  freed_a_valid,
  output reg  [79:0] freed_a_page,      // page bits 9:0 for each free-list bank
  output reg  [23:0] freed_a_core,
  output reg  [31:0] freed_a_entry,
  output reg  [7:0]  freed_b_valid,
  output reg  [79:0] freed_b_page,
  output reg  [23:0] freed_b_core,
  output reg  [31:0] freed_b_entry,

  input  wire [7:0]  bank_answer_a_valid,
  input  wire [23:0] bank_answer_a_core,
  input  wire [31:0] bank_answer_a_entry,
  input  wire [7:0]  bank_answer_a_error,
  input  wire [7:0]  bank_answer_b_valid,
  input  wire [23:0] bank_answer_b_core,
  input  wire [31:0] bank_answer_b_entry,
  input  wire [7:0]  bank_answer_b_error,

  output reg  [7:0]  core_answer_a_valid,
  output reg  [31:0] core_answer_a_entry,
  output reg  [7:0]  core_answer_a_error,
  output reg  [7:0]  core_answer_b_valid,
  output reg  [31:0] core_answer_b_entry,
  output reg  [7:0]  core_answer_b_error
);

  integer n;

  // OUTBOUND LANES
  // Lane A carries the page freed by reference bank 0 or 1, lane B by bank 2
  // or 3, which matches the write cycles of the banks. Page bits 1:0 are the
  // reference bank, so bit 1 is fixed for each lane and bit 0 tells the pair
  // apart.
  wire        lane_a_valid = (result_valid[0] & result_freed[0]) | (result_valid[1] & result_freed[1]);
  wire [10:0] lane_a_page = result_valid[0] ? result_page[10:0] : result_page[21:11];
  wire        lane_a_odd = ~result_valid[0];
  wire [2:0]  lane_a_core = result_valid[0] ? result_core[2:0] : result_core[5:3];
  wire [3:0]  lane_a_entry = result_valid[0] ? result_entry[3:0] : result_entry[7:4];

  wire        lane_b_valid = (result_valid[2] & result_freed[2]) | (result_valid[3] & result_freed[3]);
  wire [10:0] lane_b_page = result_valid[2] ? result_page[32:22] : result_page[43:33];
  wire        lane_b_odd = ~result_valid[2];
  wire [2:0]  lane_b_core = result_valid[2] ? result_core[8:6] : result_core[11:9];
  wire [3:0]  lane_b_entry = result_valid[2] ? result_entry[11:8] : result_entry[15:12];

  // REGISTERS AT THE FREE-LIST BANKS
  reg [8:0] freed_a_bits [0:7];   // page bits 9:2 and 0
  reg [8:0] freed_b_bits [0:7];

  always @(posedge clk) begin
    if (!rst_n) begin
      freed_a_valid <= 8'd0;
      freed_b_valid <= 8'd0;
    end else begin
      for (n = 0; n < 8; n = n + 1) begin
        freed_a_valid[n] <= lane_a_valid & (lane_a_page[10:8] == n[2:0]);
        freed_b_valid[n] <= lane_b_valid & (lane_b_page[10:8] == n[2:0]);
      end
    end
  end

  always @(posedge clk) begin
    for (n = 0; n < 8; n = n + 1) begin
      freed_a_bits[n] <= {lane_a_page[7:0], lane_a_odd};
      freed_a_core[n*3 +: 3] <= lane_a_core;
      freed_a_entry[n*4 +: 4] <= lane_a_entry;
      freed_b_bits[n] <= {lane_b_page[7:0], lane_b_odd};
      freed_b_core[n*3 +: 3] <= lane_b_core;
      freed_b_entry[n*4 +: 4] <= lane_b_entry;
    end
  end

  always @* begin
    for (n = 0; n < 8; n = n + 1) begin
      freed_a_page[n*10 +: 10] = {freed_a_bits[n][8:1], 1'b0, freed_a_bits[n][0]};
      freed_b_page[n*10 +: 10] = {freed_b_bits[n][8:1], 1'b1, freed_b_bits[n][0]};
    end
  end

  // RETURN LANES
  // One bank at most answers on each lane in a cycle, so the answers are
  // merged by OR.
  reg       answer_a_valid;
  reg [2:0] answer_a_core;
  reg [3:0] answer_a_entry;
  reg       answer_a_error;
  reg       answer_b_valid;
  reg [2:0] answer_b_core;
  reg [3:0] answer_b_entry;
  reg       answer_b_error;

  always @* begin
    answer_a_valid = 1'b0;
    answer_a_core = 3'd0;
    answer_a_entry = 4'd0;
    answer_a_error = 1'b0;
    answer_b_valid = 1'b0;
    answer_b_core = 3'd0;
    answer_b_entry = 4'd0;
    answer_b_error = 1'b0;
    for (n = 0; n < 8; n = n + 1) begin
      answer_a_valid = answer_a_valid | bank_answer_a_valid[n];
      answer_a_core = answer_a_core | (bank_answer_a_core[n*3 +: 3] & {3{bank_answer_a_valid[n]}});
      answer_a_entry = answer_a_entry | (bank_answer_a_entry[n*4 +: 4] & {4{bank_answer_a_valid[n]}});
      answer_a_error = answer_a_error | (bank_answer_a_error[n] & bank_answer_a_valid[n]);
      answer_b_valid = answer_b_valid | bank_answer_b_valid[n];
      answer_b_core = answer_b_core | (bank_answer_b_core[n*3 +: 3] & {3{bank_answer_b_valid[n]}});
      answer_b_entry = answer_b_entry | (bank_answer_b_entry[n*4 +: 4] & {4{bank_answer_b_valid[n]}});
      answer_b_error = answer_b_error | (bank_answer_b_error[n] & bank_answer_b_valid[n]);
    end
  end

  // REGISTERS AT THE DELTA BUFFERS
  always @(posedge clk) begin
    if (!rst_n) begin
      core_answer_a_valid <= 8'd0;
      core_answer_b_valid <= 8'd0;
    end else begin
      for (n = 0; n < 8; n = n + 1) begin
        core_answer_a_valid[n] <= answer_a_valid & (answer_a_core == n[2:0]);
        core_answer_b_valid[n] <= answer_b_valid & (answer_b_core == n[2:0]);
      end
    end
  end

  always @(posedge clk) begin
    for (n = 0; n < 8; n = n + 1) begin
      core_answer_a_entry[n*4 +: 4] <= answer_a_entry;
      core_answer_a_error[n] <= answer_a_error;
      core_answer_b_entry[n*4 +: 4] <= answer_b_entry;
      core_answer_b_error[n] <= answer_b_error;
    end
  end

endmodule
