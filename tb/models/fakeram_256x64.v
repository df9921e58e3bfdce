// Behavioural model of the kit's 256x64 SRAM macro for our own simulations.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input       [7:0]  addr_in,
  input              we_in,
  input       [63:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [63:0] mem [0:255];

  integer word;

  // A write replaces the word and returns the old one, as the macro reads before it writes.
  // An unknown address or write enable spoils every word, so four-state runs show it.
  always @(posedge clk)
    if (ce_in) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= 64'bx;
        rd_out <= 64'bx;
      end else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end else
      rd_out <= 64'bx;

endmodule
