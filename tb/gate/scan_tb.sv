`timescale 1ns/1ps

module scan_tb;
  `include "chains.svh"

  // CLOCKS
  // Shift runs both clocks at 100 MHz. The clocks are unrelated, so eclk is
  // offset by a third of a period.
  localparam real PERIOD = 10.0;
  logic gclk = 1'b0;
  logic eclk = 1'b0;
  logic grst_n = 1'b1;
  logic erst_n = 1'b1;

  initial forever #(PERIOD / 2.0) gclk = ~gclk;
  initial begin
    #(PERIOD / 3.0);
    forever #(PERIOD / 2.0) eclk = ~eclk;
  end

  `include "dut.svh"

  // The resets act through the D input only, which shift does not select, so
  // they are held inactive.
  initial scan_en = 1'b1;

  // PATTERN LENGTH
  function automatic int longest_chain();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > length)
        length = CHAIN_LENGTH[chain];
    return length;
  endfunction

  localparam int SHIFTS = 2 * longest_chain() + 64;

  // CHAINS
  // Each chain gets its own pseudo-random sequence, driven after the falling
  // edge of its clock. Once the chain is full, scan_out after each rising edge
  // must equal the bit sent CHAIN_LENGTH edges earlier, inverted by the parity.
  logic [CHAINS-1:0] finished = '0;
  int compared [CHAINS];
  int mismatches [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    localparam int PORT = CHAIN_INDEX[chain];
    localparam int LENGTH = CHAIN_LENGTH[chain];
    wire clock = CHAIN_ON_ECLK[chain] ? eclk : gclk;
    bit sent [SHIFTS];
    logic [30:0] lfsr = 31'h2545f491 ^ (31'(chain) * 31'h0137_9b1d);
    int shifts = 0;
    logic expected;

    initial begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      sent[0] = lfsr[0];
      scan_in[PORT] = lfsr[0];
    end

    always @(negedge clock) if (!finished[chain]) begin
      shifts++;
      if (shifts >= LENGTH) begin
        expected = sent[shifts - LENGTH] ^ CHAIN_INVERTED[chain];
        compared[chain]++;
        if (scan_out[PORT] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 4)
            $display("MISMATCH chain %0d shift %0d: scan_out %b, expected %b", PORT, shifts,
                     scan_out[PORT], expected);
        end
      end
      if (shifts == SHIFTS) begin
        finished[chain] = 1'b1;
      end else begin
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        sent[shifts] = lfsr[0];
        scan_in[PORT] = lfsr[0];
      end
    end
  end

  // REPORT
  initial begin
    automatic int failed = 0;
    fork
      wait (&finished);
      #(PERIOD * (SHIFTS + 8));
    join_any
    disable fork;
    if (!(&finished))
      $display("TIMEOUT: chains %b did not finish", ~finished);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %s  length %5d  %s  compared %5d  mismatches %0d", CHAIN_INDEX[chain],
               CHAIN_ON_ECLK[chain] ? "eclk" : "gclk", CHAIN_LENGTH[chain],
               CHAIN_INVERTED[chain] ? "inverted" : "true    ", compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] <= CHAIN_LENGTH[chain])
        failed++;
    end
    if (failed != 0 || !(&finished)) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else
      $display("SCAN PASS: %0d chains, %0d shifts each", CHAINS, SHIFTS);
    $finish;
  end

endmodule
