// Command stream pass-through and the configuration write path.
module pba_command_interface (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // COMMAND PINS
  input  wire        cmd_in_valid,
  output wire        cmd_in_ready,
  input  wire [63:0] cmd_in_data,
  output wire        cmd_out_valid,
  input  wire        cmd_out_ready,
  output wire [63:0] cmd_out_data,

  input  wire        init_done,

  // CONFIGURATION
  output reg  [13:0] threshold,
  output reg  [1:0]  config_valid,       // one copy for each strip
  output reg  [3:0]  config_register,
  output reg  [5:0]  config_core,
  output reg  [31:0] config_value
);

  localparam [7:0] UNIT_ALLOCATOR = 8'ha0;

  // PIN REGISTERS
  reg        in_valid;
  reg        in_ready;
  reg [63:0] in_data;
  reg        ready_q;
  reg        init_q;

  always @(posedge clk) begin
    in_valid <= cmd_in_valid;
    in_data <= cmd_in_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      init_q <= 1'b0;
    end else begin
      in_ready <= ready_q;
      init_q <= init_done;
    end
  end

  assign cmd_in_ready = ready_q;

  wire accepted = in_valid & in_ready;
  wire is_config = (in_data[63:56] == UNIT_ALLOCATOR);
  wire config_write = accepted & is_config;
  wire pass = accepted & !is_config;

  // CONFIGURATION WRITES
  // A packet is decoded straight from the pin register and never waits behind
  // forwarded words, so its latency is fixed.
  reg        bus_valid;
  reg [1:0]  bus_register;
  reg [2:0]  bus_core;
  reg [15:0] bus_value;
  wire       threshold_write = config_write & (in_data[55:52] == 4'd0);
  wire       threshold_clock;

  always @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= config_write & (in_data[55:54] == 2'd0);
    end
  end

  pba_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (threshold_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (threshold_clock)
  );

  always @(posedge threshold_clock) begin
    if (!rst_n) begin
      threshold <= 14'd512;
    end else begin
      threshold <= in_data[13:0];
    end
  end

  always @(posedge clk) begin
    bus_register <= in_data[53:52];
    bus_core <= in_data[50:48];
    bus_value <= in_data[15:0];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      config_valid <= 2'b00;
    end else begin
      config_valid <= {2{bus_valid}};
    end
  end

  always @(posedge clk) begin
    config_register <= {2{bus_register}};
    config_core <= {2{bus_core}};
    config_value <= {2{bus_value}};
  end

  // SKID BUFFER
  // Every forwarded word is written at the write pointer, which only moves
  // when the word stays, so the write does not wait for the output stage.
  reg [63:0] skid_word0;
  reg [63:0] skid_word1;
  reg        skid_write;
  reg        skid_read;
  reg [1:0]  skid_count;
  reg        second_valid;

  wire        skid_empty = (skid_count == 2'd0);
  wire [63:0] skid_head = skid_read ? skid_word1 : skid_word0;
  wire [63:0] head_word = skid_empty ? in_data : skid_head;
  wire        head_valid = !skid_empty | pass;
  wire        load = head_valid & !second_valid;
  wire        skid_pop = load & !skid_empty;
  wire        skid_push = pass & (!skid_empty | !load);
  wire [1:0]  skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_write <= skid_write ^ skid_push;
      skid_read <= skid_read ^ skid_pop;
    end
  end

  wire skid_write0 = pass & !skid_write;
  wire skid_write1 = pass & skid_write;
  wire skid_clock0;
  wire skid_clock1;

  pba_clock_gate u_skid_gate0 (
    .clk         (clk),
    .enable      (skid_write0),
    .test_enable (scan_en),
    .gated_clk   (skid_clock0)
  );

  pba_clock_gate u_skid_gate1 (
    .clk         (clk),
    .enable      (skid_write1),
    .test_enable (scan_en),
    .gated_clk   (skid_clock1)
  );

  always @(posedge skid_clock0) begin
    skid_word0 <= in_data;
  end

  always @(posedge skid_clock1) begin
    skid_word1 <= in_data;
  end

  // As at the core ports, a high ready is counted as a transfer.
  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= init_q & ((skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & !ready_q));
    end
  end

  // OUTPUT STAGE
  // cmd_out_ready is two gates from the clock gate of the head register. The
  // data registers load only when a word is offered, so cmd_out_data keeps
  // the last word sent while cmd_out_valid is low.
  reg        head_valid_q;
  reg [63:0] head_data;
  reg [63:0] second_data;
  wire       head_load = cmd_out_ready | !head_valid_q;
  wire       head_fill = head_load & (second_valid | load);
  wire       head_clock;
  wire       second_clock;

  pba_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_fill),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  pba_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (head_load) begin
      head_valid_q <= second_valid | load;
    end
  end

  always @(posedge head_clock) begin
    head_data <= second_valid ? second_data : head_word;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= !cmd_out_ready & (second_valid | (load & head_valid_q));
    end
  end

  // load is only high while second_valid is low
  always @(posedge second_clock) begin
    second_data <= head_word;
  end

  assign cmd_out_valid = head_valid_q;
  assign cmd_out_data = head_data;

endmodule
