// Refill crossbar: refill requests to the free-list banks, their answers, and the steal-bank choice.
module pba_refill_crossbar (
  input  wire         clk,
  input  wire         rst_n,

  // GRANT CACHES
  input  wire [7:0]   refill_issue,
  input  wire [23:0]  refill_bank,
  output reg  [7:0]   fill_valid,
  output reg  [23:0]  fill_count,
  output reg  [415:0] fill_pages,
  output wire [63:0]  bank_ge4,          // eight flags for each core, from its strip
  output wire [63:0]  bank_nonzero,
  output reg  [7:0]   steal4_valid,
  output reg  [23:0]  steal4_bank,
  output reg  [7:0]   steal1_valid,
  output reg  [23:0]  steal1_bank,

  // POOL
  output reg  [63:0]  refill_req,
  input  wire [7:0]   refill_rsp_valid,
  input  wire [23:0]  refill_rsp_core,
  input  wire [23:0]  refill_rsp_count,
  input  wire [415:0] refill_rsp_pages,
  input  wire [87:0]  bank_free_count
);

  localparam [23:0] INDEX = {3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};  // 0 to 7, three bits each

  genvar b;
  genvar c;
  genvar o;
  genvar s;

  function [2:0] rank_of;
    input [3:0] number;
    input [2:0] core;
    begin
      case (number)
        4'd1: rank_of = 3'd0;
        4'd2: rank_of = core % 3'd2;
        4'd3: rank_of = core % 3'd3;
        4'd4: rank_of = core % 3'd4;
        4'd5: rank_of = core % 3'd5;
        4'd6: rank_of = core % 3'd6;
        4'd7: rank_of = core % 3'd7;
        4'd8: rank_of = core;
        default: rank_of = 3'd0;
      endcase
    end
  endfunction

  function [2:0] ones_below;
    input [6:0] flags;
    integer k;
    begin
      ones_below = 3'd0;
      for (k = 0; k < 7; k = k + 1) begin
        ones_below = ones_below + {2'd0, flags[k]};
      end
    end
  endfunction

  function [3:0] ones;
    input [7:0] flags;
    integer k;
    begin
      ones = 4'd0;
      for (k = 0; k < 8; k = k + 1) begin
        ones = ones + {3'd0, flags[k]};
      end
    end
  endfunction

  // REQUESTS
  // One register at the cache and one at the bank, with the wire across the
  // block between them.
  reg [63:0] request_at_cache;           // eight bank bits for each core

  generate
    for (c = 0; c < 8; c = c + 1) begin : request
      always @(posedge clk) begin
        if (!rst_n) begin
          request_at_cache[c*8 +: 8] <= 8'd0;
        end else begin
          request_at_cache[c*8 +: 8] <= {7'd0, refill_issue[c]} << refill_bank[c*3 +: 3];
        end
      end

      for (b = 0; b < 8; b = b + 1) begin : bank
        always @(posedge clk) begin
          if (!rst_n) begin
            refill_req[b*8+c] <= 1'b0;
          end else begin
            refill_req[b*8+c] <= request_at_cache[c*8+b];
          end
        end
      end
    end
  endgenerate

  // RESPONSES
  // A cache keeps all its refills on one bank at a time, so at most one bank
  // matches a core in any cycle.
  generate
    for (c = 0; c < 8; c = c + 1) begin : response
      wire [7:0]  match;
      wire [2:0]  count_terms [0:8];
      wire [51:0] page_terms [0:8];

      assign count_terms[0] = 3'd0;
      assign page_terms[0] = 52'd0;

      for (b = 0; b < 8; b = b + 1) begin : bank
        assign match[b] = refill_rsp_valid[b] & (refill_rsp_core[b*3 +: 3] == c);
        assign count_terms[b+1] = count_terms[b] | ({3{match[b]}} & refill_rsp_count[b*3 +: 3]);
        assign page_terms[b+1] = page_terms[b] | ({52{match[b]}} & refill_rsp_pages[b*52 +: 52]);
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          fill_valid[c] <= 1'b0;
        end else begin
          fill_valid[c] <= (match != 8'd0);
        end
      end

      always @(posedge clk) begin
        fill_count[c*3 +: 3] <= count_terms[8];
        fill_pages[c*52 +: 52] <= page_terms[8];
      end
    end
  endgenerate

  // BANK COUNTS
  // The counts are copied once and turned into flags, which each strip
  // registers for its own caches. A bank may be stolen from when it holds at
  // least four pages and is within 64 of the fullest.
  reg  [87:0] count;
  wire [7:0]  ge4;
  wire [7:0]  nonzero;
  wire [7:0]  near;

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 88'd0;
    end else begin
      count <= bank_free_count;
    end
  end

  generate
    for (b = 0; b < 8; b = b + 1) begin : bank
      wire [7:0] covers;

      for (o = 0; o < 8; o = o + 1) begin : other
        assign covers[o] = ({1'b0, count[b*11 +: 11]} + 12'd64) >= {1'b0, count[o*11 +: 11]};
      end

      assign ge4[b] = (count[b*11 +: 11] > 11'd3);
      assign nonzero[b] = (count[b*11 +: 11] != 11'd0);
      assign near[b] = (covers == 8'hff) & ge4[b];
    end
  endgenerate

  reg [15:0] strip_ge4;                  // eight flags for each strip
  reg [15:0] strip_nonzero;
  reg [7:0]  near_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      strip_ge4 <= 16'd0;
      strip_nonzero <= 16'd0;
      near_q <= 8'd0;
    end else begin
      strip_ge4 <= {2{ge4}};
      strip_nonzero <= {2{nonzero}};
      near_q <= near;
    end
  end

  // STEAL CHOICE
  // Among the eligible banks, core c takes the one of rank (c modulo their
  // number) in bank order, so stealing cores spread. The rank is registered
  // first and the bank picked a cycle later, from the same flags.
  generate
    for (s = 0; s < 2; s = s + 1) begin : strip
      wire [7:0] near_now = near_q;
      wire [7:0] open_now = strip_nonzero[s*8 +: 8];
      wire [3:0] near_number = ones(near_now);
      wire [3:0] open_number = ones(open_now);
      reg  [7:0] near_held;
      reg  [7:0] open_held;
      wire [2:0] near_before [0:7];
      wire [2:0] open_before [0:7];

      always @(posedge clk) begin
        if (!rst_n) begin
          near_held <= 8'd0;
          open_held <= 8'd0;
        end else begin
          near_held <= near_now;
          open_held <= open_now;
        end
      end

      assign near_before[0] = 3'd0;
      assign open_before[0] = 3'd0;

      // The flags below each bank are counted before the register, beside the
      // rank, so the pick after it is only a compare.
      for (b = 1; b < 8; b = b + 1) begin : prefix
        reg [2:0] near_count;
        reg [2:0] open_count;

        always @(posedge clk) begin
          near_count <= ones_below(near_now[6:0] & (7'h7f >> (7 - b)));
          open_count <= ones_below(open_now[6:0] & (7'h7f >> (7 - b)));
        end

        assign near_before[b] = near_count;
        assign open_before[b] = open_count;
      end

      for (c = s * 4; c < s * 4 + 4; c = c + 1) begin : core
        wire [2:0] core_index = INDEX[c*3 +: 3];
        reg  [2:0] near_rank;
        reg  [2:0] open_rank;
        wire [2:0] near_terms [0:8];
        wire [2:0] open_terms [0:8];

        always @(posedge clk) begin
          near_rank <= rank_of(near_number, core_index);
          open_rank <= rank_of(open_number, core_index);
        end

        assign near_terms[0] = 3'd0;
        assign open_terms[0] = 3'd0;

        for (b = 0; b < 8; b = b + 1) begin : bank
          wire [2:0] index = INDEX[b*3 +: 3];

          assign near_terms[b+1] = near_terms[b] | ({3{near_held[b] & (near_before[b] == near_rank)}} & index);
          assign open_terms[b+1] = open_terms[b] | ({3{open_held[b] & (open_before[b] == open_rank)}} & index);
        end

        always @(posedge clk) begin
          if (!rst_n) begin
            steal4_valid[c] <= 1'b0;
            steal1_valid[c] <= 1'b0;
          end else begin
            steal4_valid[c] <= (near_held != 8'd0);
            steal1_valid[c] <= (open_held != 8'd0);
          end
        end

        always @(posedge clk) begin
          steal4_bank[c*3 +: 3] <= near_terms[8];
          steal1_bank[c*3 +: 3] <= open_terms[8];
        end

        assign bank_ge4[c*8 +: 8] = strip_ge4[s*8 +: 8];
        assign bank_nonzero[c*8 +: 8] = strip_nonzero[s*8 +: 8];
      end
    end
  endgenerate

endmodule
