// Integrated clock gate for one register group.
module pba_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,  // scan_en: every gated flop shifts
  output wire gated_clk
);

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
