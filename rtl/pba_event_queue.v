// Event queue on gclk, with the request side of the crossing to eclk.
module pba_event_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // LOW-WATER SEQUENCER
  input  wire        push,
  input  wire        push_type,
  input  wire [13:0] push_sum,

  // CROSSING
  output reg         event_request,
  output reg  [15:0] event_data,         // held while event_request is high
  input  wire        event_acknowledge   // from eclk, not yet synchronized
);

  // QUEUE
  reg  [1:0]  write_index;
  reg  [1:0]  read_index;
  reg  [2:0]  count;
  reg         holding;
  wire [15:0] entry [0:3];

  wire        pop = !holding & (count != 3'd0);
  wire        full = (count == 3'd4) & !pop;
  wire [1:0]  newest = write_index - 2'd1;

  // A full queue takes a new event over its newest entry and marks it, so the
  // last event delivered always carries the current state.
  wire [1:0]  target = full ? newest : write_index;
  wire [15:0] written = {push_type, full, push_sum};

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : slot
      wire gated_clk;
      reg [15:0] word;

      pba_clock_gate u_gate (
        .clk         (clk),
        .enable      (push & (target == i)),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        word <= written;
      end

      assign entry[i] = word;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      count <= 3'd0;
    end else begin
      write_index <= write_index + {1'b0, push & !full};
      read_index <= read_index + {1'b0, pop};
      count <= count + {2'd0, push & !full} - {2'd0, pop};
    end
  end

  // HANDSHAKE
  // After a reset the request waits for the acknowledge to read low, so an
  // acknowledge left over from an old event is never taken for a new one.
  wire acknowledge;

  pba_sync u_acknowledge_sync (
    .clk      (clk),
    .data_in  (event_acknowledge),
    .data_out (acknowledge)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b0;
      event_request <= 1'b0;
    end else begin
      if (pop) begin
        holding <= 1'b1;
      end
      if (holding & !event_request & !acknowledge) begin
        event_request <= 1'b1;
      end
      if (event_request & acknowledge) begin
        event_request <= 1'b0;
        holding <= 1'b0;
      end
    end
  end

  // OUTPUT WORD
  wire data_clock;

  pba_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always @(posedge data_clock) begin
    event_data <= entry[read_index];
  end

endmodule
