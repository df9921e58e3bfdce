`timescale 1ns/1ps

module xprop_tb;

  // CLOCKS AND RESETS
  localparam real GCLK_PERIOD = 1.176;
  localparam real ECLK_PERIOD = 2.5;
  localparam int GRESET_CYCLES = 8;
  localparam int ERESET_CYCLES = 5;
  localparam int INIT_LIMIT = 266;         // rising edges from grst_n to the one that raises the readies
  localparam int RUN_CYCLES = 400;         // gclk cycles after grst_n rises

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

  // The pins are asynchronous, so each reset is released a quarter period
  // after a rising edge of its own clock, away from both edges.
  logic greset_released = 1'b0;
  logic ereset_released = 1'b0;

  initial begin
    repeat (GRESET_CYCLES) @(posedge gclk);
    #(GCLK_PERIOD / 4.0);
    grst_n = 1'b1;
    greset_released = 1'b1;
  end

  initial begin
    repeat (ERESET_CYCLES) @(posedge eclk);
    #(ECLK_PERIOD / 4.0);
    erst_n = 1'b1;
    ereset_released = 1'b1;
  end

  // CONTROL OUTPUTS
  // Sampled at the falling edge of their clock, once the cycle has settled,
  // from the first rising edge after the release to the end. No cycle is left
  // out: each reset is held long enough for the synchronized reset to reach
  // every register before the pin rises, and the cycles in which the
  // synchronizers still carry it are judged like the rest. scan_out is not
  // counted, since with scan_en low it shows the last register of each chain,
  // which may be a data register without a reset.
  localparam int GCLK_CONTROLS = 27;
  wire [GCLK_CONTROLS-1:0] gclk_controls = {cmd_out_valid, cmd_in_ready, pr_req, rsp_valid, req_ready};

  function automatic string control_name(int bit_index);
    string kinds [3] = '{"req_ready", "rsp_valid", "pr_req"};
    if (bit_index < 24)
      return $sformatf("core%0d_%s", bit_index % 8, kinds[bit_index / 8]);
    return bit_index == 24 ? "cmd_in_ready" : "cmd_out_valid";
  endfunction

  int gclk_cycle = 0;
  int eclk_cycle = 0;
  int unknown_samples [GCLK_CONTROLS + 1];
  int first_unknown [GCLK_CONTROLS + 1];
  int ready_cycle = -1;
  int ready_apart = 0;
  int events = 0;
  int start_unknown = -1;

  initial
    for (int i = 0; i <= GCLK_CONTROLS; i++) begin
      unknown_samples[i] = 0;
      first_unknown[i] = -1;
    end

  // The check means nothing unless the registers start unknown, so the first
  // sample, before the reset has reached them, must show it.
  always @(negedge gclk) if (start_unknown < 0) begin
    start_unknown = 0;
    for (int i = 0; i < GCLK_CONTROLS; i++)
      start_unknown += $isunknown(gclk_controls[i]);
  end

  always @(posedge gclk) if (greset_released) gclk_cycle++;
  always @(posedge eclk) if (ereset_released) eclk_cycle++;

  always @(negedge gclk) if (gclk_cycle > 0) begin
    for (int i = 0; i < GCLK_CONTROLS; i++)
      if ($isunknown(gclk_controls[i])) begin
        if (first_unknown[i] < 0)
          first_unknown[i] = gclk_cycle;
        unknown_samples[i]++;
      end
    if (ready_cycle < 0 && |{req_ready, cmd_in_ready} === 1'b1) begin
      ready_cycle = gclk_cycle;
      if ({req_ready, cmd_in_ready} !== 9'h1ff)
        ready_apart = 1;
    end
  end

  // evt_valid is the only control output on eclk. Every event offered is
  // taken, since evt_ready is high.
  always @(negedge eclk) if (eclk_cycle > 0) begin
    if ($isunknown(evt_valid)) begin
      if (first_unknown[GCLK_CONTROLS] < 0)
        first_unknown[GCLK_CONTROLS] = eclk_cycle;
      unknown_samples[GCLK_CONTROLS]++;
    end else if (evt_valid) begin
      events++;
      $display("event at eclk cycle %0d: %h", eclk_cycle, evt_data);
    end
  end

  // DATA OUTPUTS
  // Reported at the end, never judged.
  function automatic void report_data(string name, logic [63:0] value, int width);
    int count = 0;
    for (int i = 0; i < width; i++)
      count += $isunknown(value[i]);
    if (count != 0)
      $display("data %s: %0d of %0d bits unknown at the end, %s", name, count, width,
               width == 64 ? $sformatf("%h", value) : $sformatf("%h", value[15:0]));
  endfunction

  // REPORT
  initial begin
    automatic int failed = 0;
    wait (gclk_cycle == RUN_CYCLES);
    @(negedge gclk);
    #(GCLK_PERIOD / 4.0);
    $display("window: gclk edges 1 to %0d after grst_n rose, eclk edges 1 to %0d after erst_n rose",
             gclk_cycle, eclk_cycle);
    for (int i = 0; i <= GCLK_CONTROLS; i++) begin
      if (unknown_samples[i] == 0)
        continue;
      failed++;
      $display("UNKNOWN %s: %0d samples, first at %s edge %0d", i < GCLK_CONTROLS ? control_name(i) : "evt_valid",
               unknown_samples[i], i < GCLK_CONTROLS ? "gclk" : "eclk", first_unknown[i]);
    end
    $display("control outputs: %0d of %0d unknown at some sample", failed, GCLK_CONTROLS + 1);
    $display("start: %0d of %0d gclk control outputs unknown at the first falling edge", start_unknown,
             GCLK_CONTROLS);
    if (start_unknown == 0) begin
      $display("START: no control output was unknown before the reset acted");
      failed++;
    end

    if (ready_cycle < 0) begin
      $display("READY: no ready output rose within %0d cycles", RUN_CYCLES);
      failed++;
    end else if (ready_apart || ready_cycle > INIT_LIMIT) begin
      $display("READY: rose at edge %0d%s", ready_cycle, ready_apart ? ", not all in that cycle" : "");
      failed++;
    end else
      $display("ready outputs rose together at gclk edge %0d after grst_n rose", ready_cycle);
    $display("events delivered: %0d", events);

    for (int core = 0; core < 8; core++)
      report_data($sformatf("core%0d_rsp_data", core), rsp_data[core], 64);
    report_data("cmd_out_data", cmd_out_data, 64);
    report_data("evt_data", 64'(evt_data), 16);
    report_data("scan_out", 64'(scan_out), 16);

    if (failed != 0)
      $error("XPROP FAIL: %0d findings", failed);
    else
      $display("XPROP PASS: %0d control outputs known from the release of each reset to gclk edge %0d",
               GCLK_CONTROLS + 1, gclk_cycle);
    $finish;
  end

endmodule
