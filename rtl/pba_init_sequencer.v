// Init sequencer: after a reset, writes every word of the twelve SRAMs in parallel.
module pba_init_sequencer (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,
  output reg        init_write,
  output reg  [7:0] init_address,
  output reg        init_ending,   // two cycles ahead of init_done
  output reg        init_done
);

  // Each bank registers init_write and init_address once more before its SRAM,
  // so the last word is written at the end of step 257 and done rises after it.
  // The units register init_ending before use, which puts their own ready
  // flags in step with init_done.
  localparam [8:0] ENDING_STEP = 9'd255;
  localparam [8:0] LAST_STEP = 9'd257;

  reg [8:0] step;
  wire      step_clock;

  pba_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (~rst_n | ~init_done),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  always @(posedge step_clock) begin
    if (!rst_n)
      step <= 9'd0;
    else
      step <= step + 9'd1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      init_write <= 1'b0;
      init_address <= 8'd0;
      init_ending <= 1'b0;
      init_done <= 1'b0;
    end else begin
      init_write <= ~step[8];
      init_address <= step[7:0];
      if (step == ENDING_STEP)
        init_ending <= 1'b1;
      if (step == LAST_STEP)
        init_done <= 1'b1;
    end
  end

endmodule
