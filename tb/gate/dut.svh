  // PORTS
  logic [7:0]  req_valid = '0;
  wire  [7:0]  req_ready;
  logic [63:0] req_data [8] = '{default: '0};
  wire  [7:0]  rsp_valid;
  logic [7:0]  rsp_ready = '1;
  wire  [63:0] rsp_data [8];
  wire  [7:0]  pr_req;
  logic [7:0]  pr_ack = '0;
  logic        cmd_in_valid = 1'b0;
  wire         cmd_in_ready;
  logic [63:0] cmd_in_data = '0;
  wire         cmd_out_valid;
  logic        cmd_out_ready = 1'b1;
  wire  [63:0] cmd_out_data;
  wire         evt_valid;
  logic        evt_ready = 1'b1;
  wire  [15:0] evt_data;
  logic        scan_en;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  pba dut (
    .gclk            (gclk),
    .eclk            (eclk),
    .grst_n          (grst_n),
    .erst_n          (erst_n),
    .core0_req_valid (req_valid[0]),
    .core0_req_ready (req_ready[0]),
    .core0_req_data  (req_data[0]),
    .core0_rsp_valid (rsp_valid[0]),
    .core0_rsp_ready (rsp_ready[0]),
    .core0_rsp_data  (rsp_data[0]),
    .core0_pr_req    (pr_req[0]),
    .core0_pr_ack    (pr_ack[0]),
    .core1_req_valid (req_valid[1]),
    .core1_req_ready (req_ready[1]),
    .core1_req_data  (req_data[1]),
    .core1_rsp_valid (rsp_valid[1]),
    .core1_rsp_ready (rsp_ready[1]),
    .core1_rsp_data  (rsp_data[1]),
    .core1_pr_req    (pr_req[1]),
    .core1_pr_ack    (pr_ack[1]),
    .core2_req_valid (req_valid[2]),
    .core2_req_ready (req_ready[2]),
    .core2_req_data  (req_data[2]),
    .core2_rsp_valid (rsp_valid[2]),
    .core2_rsp_ready (rsp_ready[2]),
    .core2_rsp_data  (rsp_data[2]),
    .core2_pr_req    (pr_req[2]),
    .core2_pr_ack    (pr_ack[2]),
    .core3_req_valid (req_valid[3]),
    .core3_req_ready (req_ready[3]),
    .core3_req_data  (req_data[3]),
    .core3_rsp_valid (rsp_valid[3]),
    .core3_rsp_ready (rsp_ready[3]),
    .core3_rsp_data  (rsp_data[3]),
    .core3_pr_req    (pr_req[3]),
    .core3_pr_ack    (pr_ack[3]),
    .core4_req_valid (req_valid[4]),
    .core4_req_ready (req_ready[4]),
    .core4_req_data  (req_data[4]),
    .core4_rsp_valid (rsp_valid[4]),
    .core4_rsp_ready (rsp_ready[4]),
    .core4_rsp_data  (rsp_data[4]),
    .core4_pr_req    (pr_req[4]),
    .core4_pr_ack    (pr_ack[4]),
    .core5_req_valid (req_valid[5]),
    .core5_req_ready (req_ready[5]),
    .core5_req_data  (req_data[5]),
    .core5_rsp_valid (rsp_valid[5]),
    .core5_rsp_ready (rsp_ready[5]),
    .core5_rsp_data  (rsp_data[5]),
    .core5_pr_req    (pr_req[5]),
    .core5_pr_ack    (pr_ack[5]),
    .core6_req_valid (req_valid[6]),
    .core6_req_ready (req_ready[6]),
    .core6_req_data  (req_data[6]),
    .core6_rsp_valid (rsp_valid[6]),
    .core6_rsp_ready (rsp_ready[6]),
    .core6_rsp_data  (rsp_data[6]),
    .core6_pr_req    (pr_req[6]),
    .core6_pr_ack    (pr_ack[6]),
    .core7_req_valid (req_valid[7]),
    .core7_req_ready (req_ready[7]),
    .core7_req_data  (req_data[7]),
    .core7_rsp_valid (rsp_valid[7]),
    .core7_rsp_ready (rsp_ready[7]),
    .core7_rsp_data  (rsp_data[7]),
    .core7_pr_req    (pr_req[7]),
    .core7_pr_ack    (pr_ack[7]),
    .cmd_in_valid    (cmd_in_valid),
    .cmd_in_ready    (cmd_in_ready),
    .cmd_in_data     (cmd_in_data),
    .cmd_out_valid   (cmd_out_valid),
    .cmd_out_ready   (cmd_out_ready),
    .cmd_out_data    (cmd_out_data),
    .evt_valid       (evt_valid),
    .evt_ready       (evt_ready),
    .evt_data        (evt_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
