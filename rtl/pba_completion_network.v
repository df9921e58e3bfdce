// Completion network: returns each count update to the delta-buffer entry that sent it.
module pba_completion_network (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [3:0]  result_valid,
  input  wire [11:0] result_core,
  input  wire [15:0] result_entry,
  input  wire [3:0]  result_freed,
  input  wire [3:0]  result_error,

  output reg  [7:0]  applied_a_valid,
  output reg  [31:0] applied_a_entry,
  output reg  [7:0]  applied_a_freed,
  output reg  [7:0]  applied_a_error,
  output reg  [7:0]  applied_b_valid,
  output reg  [31:0] applied_b_entry,
  output reg  [7:0]  applied_b_freed,
  output reg  [7:0]  applied_b_error
);

  integer c;

  // LANES
  // Banks 0 and 1 never write in the same cycle, nor do banks 2 and 3, so
  // lane A carries bank 0 or 1 and lane B carries bank 2 or 3.
  wire       lane_a_valid = result_valid[0] | result_valid[1];
  wire [2:0] lane_a_core = result_valid[0] ? result_core[2:0] : result_core[5:3];
  wire [3:0] lane_a_entry = result_valid[0] ? result_entry[3:0] : result_entry[7:4];
  wire       lane_a_freed = result_valid[0] ? result_freed[0] : result_freed[1];
  wire       lane_a_error = result_valid[0] ? result_error[0] : result_error[1];

  wire       lane_b_valid = result_valid[2] | result_valid[3];
  wire [2:0] lane_b_core = result_valid[2] ? result_core[8:6] : result_core[11:9];
  wire [3:0] lane_b_entry = result_valid[2] ? result_entry[11:8] : result_entry[15:12];
  wire       lane_b_freed = result_valid[2] ? result_freed[2] : result_freed[3];
  wire       lane_b_error = result_valid[2] ? result_error[2] : result_error[3];

  // REGISTERS AT THE DELTA BUFFERS
  always @(posedge clk) begin
    if (!rst_n) begin
      applied_a_valid <= 8'd0;
      applied_b_valid <= 8'd0;
    end else begin
      for (c = 0; c < 8; c = c + 1) begin
        applied_a_valid[c] <= lane_a_valid & (lane_a_core == c[2:0]);
        applied_b_valid[c] <= lane_b_valid & (lane_b_core == c[2:0]);
      end
    end
  end

  always @(posedge clk) begin
    for (c = 0; c < 8; c = c + 1) begin
      applied_a_entry[c*4 +: 4] <= lane_a_entry;
      applied_a_freed[c] <= lane_a_freed;
      applied_a_error[c] <= lane_a_error;
      applied_b_entry[c*4 +: 4] <= lane_b_entry;
      applied_b_freed[c] <= lane_b_freed;
      applied_b_error[c] <= lane_b_error;
    end
  end

endmodule
