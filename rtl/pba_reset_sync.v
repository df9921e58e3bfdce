// Reset synchronizer that turns an asynchronous pin reset into a synchronous one.
module pba_reset_sync (
  input  wire clk,
  input  wire reset_pin_n,
  output wire reset_n
);

  // The scan flops have no asynchronous reset, so the pin is sampled like any
  // other asynchronous input and the logic is reset synchronously.
  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= reset_pin_n;
    stage2 <= stage1;
  end

  assign reset_n = stage2;

endmodule
