`timescale 1ns/1ps

`ifndef IDLE_FROM_PS
`define IDLE_FROM_PS 500000
`endif

`ifndef IDLE_GCLK_PERIOD
`define IDLE_GCLK_PERIOD 1.176
`endif

module idle_tb;

  // CLOCKS AND RESETS
  localparam real GCLK_PERIOD = `IDLE_GCLK_PERIOD;  // ns, the grade's period
  localparam real ECLK_PERIOD = 2.5;
  localparam int GRESET_CYCLES = 8;
  localparam int ERESET_CYCLES = 5;
  localparam int INIT_LIMIT = 266;         // rising edges from grst_n to the one that raises the readies
  localparam int IDLE_CYCLES = 2000;       // gclk cycles in the measured window
  localparam real IDLE_FROM = `IDLE_FROM_PS / 1000.0;

  logic gclk = 1'b0;
  logic eclk = 1'b0;
  logic grst_n = 1'b0;
  logic erst_n = 1'b0;

  initial forever #(GCLK_PERIOD / 2.0) gclk = ~gclk;
  initial begin
    #(ECLK_PERIOD / 7.0);
    forever #(ECLK_PERIOD / 2.0) eclk = ~eclk;
  end

  `include "dut.svh"

  initial scan_en = 1'b0;

  initial begin
    repeat (GRESET_CYCLES) @(posedge gclk);
    #(GCLK_PERIOD / 4.0);
    grst_n = 1'b1;
  end

  initial begin
    repeat (ERESET_CYCLES) @(posedge eclk);
    #(ECLK_PERIOD / 4.0);
    erst_n = 1'b1;
  end

  // INIT
  // Init ends when every ready rises. The PR_DONE event that follows it is
  // waited for too, so that its crossing to eclk stays out of the window.
  int gclk_cycle = 0;
  int ready_cycle = -1;
  int pr_done_cycle = -1;
  int failed = 0;
  logic in_window = 1'b0;

  always @(posedge gclk) if (grst_n) gclk_cycle++;

  always @(negedge gclk) if (ready_cycle < 0 && {req_ready, cmd_in_ready} === 9'h1ff)
    ready_cycle = gclk_cycle;

  always @(negedge eclk) if (evt_valid === 1'b1 && !in_window) begin
    $display("event before the window at %0.3f ns: %h", $realtime, evt_data);
    if (evt_data[15] === 1'b1 && pr_done_cycle < 0)
      pr_done_cycle = gclk_cycle;
  end

  // WINDOW
  // Every port stays idle: no valid output rises and no ready falls.
  always @(negedge gclk) if (in_window) begin
    if ({req_ready, cmd_in_ready} !== 9'h1ff || {rsp_valid, pr_req, cmd_out_valid} !== 17'h0) begin
      if (failed < 10)
        $display("BUSY at %0.3f ns: req_ready %b cmd_in_ready %b rsp_valid %b pr_req %b cmd_out_valid %b",
                 $realtime, req_ready, cmd_in_ready, rsp_valid, pr_req, cmd_out_valid);
      failed++;
    end
  end

  always @(negedge eclk) if (in_window && evt_valid !== 1'b0) begin
    if (failed < 10)
      $display("BUSY at %0.3f ns: evt_valid %b", $realtime, evt_valid);
    failed++;
  end

  initial begin
    #(IDLE_FROM);
    if (ready_cycle < 0 || ready_cycle > INIT_LIMIT) begin
      $display("INIT: readies %s", ready_cycle < 0 ? "never rose before the window" :
               $sformatf("rose at gclk edge %0d", ready_cycle));
      failed++;
    end
    if (pr_done_cycle < 0) begin
      $display("INIT: no PR_DONE event before the window");
      failed++;
    end
    $display("window: %0.3f ns to %0.3f ns, %0d gclk cycles; readies rose at gclk edge %0d, PR_DONE at %0d",
             IDLE_FROM, IDLE_FROM + IDLE_CYCLES * GCLK_PERIOD, IDLE_CYCLES, ready_cycle, pr_done_cycle);
    in_window = 1'b1;
    #(IDLE_CYCLES * GCLK_PERIOD);
    if (failed != 0)
      $error("IDLE FAIL: %0d findings", failed);
    else
      $display("IDLE PASS: every port idle for %0d gclk cycles", IDLE_CYCLES);
    $finish;
  end

endmodule
