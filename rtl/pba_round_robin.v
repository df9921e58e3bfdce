// Round-robin arbiter: one-hot grant of the first request at or after the pointer.
module pba_round_robin #(
  parameter WIDTH = 8,
  parameter INDEX_BITS = 3
) (
  input  wire [WIDTH-1:0]      request,
  input  wire [INDEX_BITS-1:0] pointer,
  output wire [WIDTH-1:0]      grant,
  output reg  [INDEX_BITS-1:0] grant_index
);

  integer step;
  integer k;

  // Both first-one searches use a log-depth prefix OR, not a carry chain.
  wire [WIDTH-1:0] upper = request & ({WIDTH{1'b1}} << pointer);
  reg  [WIDTH-1:0] upper_before;
  reg  [WIDTH-1:0] request_before;

  always @* begin
    upper_before = upper << 1;
    request_before = request << 1;
    for (step = 1; step < WIDTH; step = step * 2) begin
      upper_before = upper_before | (upper_before << step);
      request_before = request_before | (request_before << step);
    end
  end

  wire [WIDTH-1:0] upper_grant = upper & ~upper_before;
  wire [WIDTH-1:0] request_grant = request & ~request_before;

  assign grant = (|upper) ? upper_grant : request_grant;

  always @* begin
    grant_index = {INDEX_BITS{1'b0}};
    for (k = 0; k < WIDTH; k = k + 1) begin
      if (grant[k])
        grant_index = grant_index | k[INDEX_BITS-1:0];
    end
  end

endmodule
