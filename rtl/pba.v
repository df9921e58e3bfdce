// Parameter-buffer page allocator of the GPU tiler.
module pba #(
  parameter GRANT_CACHE_DEPTH = 16       // a multiple of 4 from 16 to 48
) (
  input  wire        gclk,
  input  wire        eclk,
  input  wire        grst_n,
  input  wire        erst_n,

  input  wire        core0_req_valid,
  output wire        core0_req_ready,
  input  wire [63:0] core0_req_data,
  output wire        core0_rsp_valid,
  input  wire        core0_rsp_ready,
  output wire [63:0] core0_rsp_data,
  output wire        core0_pr_req,
  input  wire        core0_pr_ack,

  input  wire        core1_req_valid,
  output wire        core1_req_ready,
  input  wire [63:0] core1_req_data,
  output wire        core1_rsp_valid,
  input  wire        core1_rsp_ready,
  output wire [63:0] core1_rsp_data,
  output wire        core1_pr_req,
  input  wire        core1_pr_ack,

  input  wire        core2_req_valid,
  output wire        core2_req_ready,
  input  wire [63:0] core2_req_data,
  output wire        core2_rsp_valid,
  input  wire        core2_rsp_ready,
  output wire [63:0] core2_rsp_data,
  output wire        core2_pr_req,
  input  wire        core2_pr_ack,

  input  wire        core3_req_valid,
  output wire        core3_req_ready,
  input  wire [63:0] core3_req_data,
  output wire        core3_rsp_valid,
  input  wire        core3_rsp_ready,
  output wire [63:0] core3_rsp_data,
  output wire        core3_pr_req,
  input  wire        core3_pr_ack,

  input  wire        core4_req_valid,
  output wire        core4_req_ready,
  input  wire [63:0] core4_req_data,
  output wire        core4_rsp_valid,
  input  wire        core4_rsp_ready,
  output wire [63:0] core4_rsp_data,
  output wire        core4_pr_req,
  input  wire        core4_pr_ack,

  input  wire        core5_req_valid,
  output wire        core5_req_ready,
  input  wire [63:0] core5_req_data,
  output wire        core5_rsp_valid,
  input  wire        core5_rsp_ready,
  output wire [63:0] core5_rsp_data,
  output wire        core5_pr_req,
  input  wire        core5_pr_ack,

  input  wire        core6_req_valid,
  output wire        core6_req_ready,
  input  wire [63:0] core6_req_data,
  output wire        core6_rsp_valid,
  input  wire        core6_rsp_ready,
  output wire [63:0] core6_rsp_data,
  output wire        core6_pr_req,
  input  wire        core6_pr_ack,

  input  wire        core7_req_valid,
  output wire        core7_req_ready,
  input  wire [63:0] core7_req_data,
  output wire        core7_rsp_valid,
  input  wire        core7_rsp_ready,
  output wire [63:0] core7_rsp_data,
  output wire        core7_pr_req,
  input  wire        core7_pr_ack,

  input  wire        cmd_in_valid,
  output wire        cmd_in_ready,
  input  wire [63:0] cmd_in_data,
  output wire        cmd_out_valid,
  input  wire        cmd_out_ready,
  output wire [63:0] cmd_out_data,

  output wire        evt_valid,
  input  wire        evt_ready,
  output wire [15:0] evt_data,

  input  wire        scan_en,
  input  wire [15:0] scan_in,            // chains are stitched in the layout
  output wire [15:0] scan_out
);

  // RESETS
  wire grst_sync_n;
  wire erst_sync_n;

  pba_reset_sync u_gclk_reset (
    .clk         (gclk),
    .reset_pin_n (grst_n),
    .reset_n     (grst_sync_n)
  );

  pba_reset_sync u_eclk_reset (
    .clk         (eclk),
    .reset_pin_n (erst_n),
    .reset_n     (erst_sync_n)
  );

  assign scan_out = 16'd0;

  // CORE PINS
  wire [7:0]   req_valid = {core7_req_valid, core6_req_valid, core5_req_valid, core4_req_valid, core3_req_valid, core2_req_valid, core1_req_valid, core0_req_valid};
  wire [511:0] req_data = {core7_req_data, core6_req_data, core5_req_data, core4_req_data, core3_req_data, core2_req_data, core1_req_data, core0_req_data};
  wire [7:0]   rsp_ready = {core7_rsp_ready, core6_rsp_ready, core5_rsp_ready, core4_rsp_ready, core3_rsp_ready, core2_rsp_ready, core1_rsp_ready, core0_rsp_ready};
  wire [7:0]   pr_ack = {core7_pr_ack, core6_pr_ack, core5_pr_ack, core4_pr_ack, core3_pr_ack, core2_pr_ack, core1_pr_ack, core0_pr_ack};
  wire [7:0]   req_ready;
  wire [7:0]   rsp_valid;
  wire [511:0] rsp_data;
  wire [7:0]   pr_req;

  assign core0_req_ready = req_ready[0];
  assign core0_rsp_valid = rsp_valid[0];
  assign core0_rsp_data = rsp_data[63:0];
  assign core0_pr_req = pr_req[0];

  assign core1_req_ready = req_ready[1];
  assign core1_rsp_valid = rsp_valid[1];
  assign core1_rsp_data = rsp_data[127:64];
  assign core1_pr_req = pr_req[1];

  assign core2_req_ready = req_ready[2];
  assign core2_rsp_valid = rsp_valid[2];
  assign core2_rsp_data = rsp_data[191:128];
  assign core2_pr_req = pr_req[2];

  assign core3_req_ready = req_ready[3];
  assign core3_rsp_valid = rsp_valid[3];
  assign core3_rsp_data = rsp_data[255:192];
  assign core3_pr_req = pr_req[3];

  assign core4_req_ready = req_ready[4];
  assign core4_rsp_valid = rsp_valid[4];
  assign core4_rsp_data = rsp_data[319:256];
  assign core4_pr_req = pr_req[4];

  assign core5_req_ready = req_ready[5];
  assign core5_rsp_valid = rsp_valid[5];
  assign core5_rsp_data = rsp_data[383:320];
  assign core5_pr_req = pr_req[5];

  assign core6_req_ready = req_ready[6];
  assign core6_rsp_valid = rsp_valid[6];
  assign core6_rsp_data = rsp_data[447:384];
  assign core6_pr_req = pr_req[6];

  assign core7_req_ready = req_ready[7];
  assign core7_rsp_valid = rsp_valid[7];
  assign core7_rsp_data = rsp_data[511:448];
  assign core7_pr_req = pr_req[7];

  // POOL
  wire         init_done;
  wire [7:0]   delta_push_valid;
  wire [7:0]   delta_push_ready;
  wire [103:0] delta_push_page;
  wire [63:0]  delta_push_value;
  wire [63:0]  delta_push_tag;
  wire [7:0]   delta_done_valid;
  wire [7:0]   delta_done_ready;
  wire [63:0]  delta_done_tag;
  wire [15:0]  delta_done_status;
  wire [63:0]  delta_done_value;
  wire         drain_mark;
  wire         drain_busy;
  wire [63:0]  refill_req;
  wire [7:0]   refill_rsp_valid;
  wire [23:0]  refill_rsp_core;
  wire [23:0]  refill_rsp_count;
  wire [415:0] refill_rsp_pages;
  wire [87:0]  bank_free_count;

  pba_pool u_pool (
    .clk               (gclk),
    .rst_n             (grst_sync_n),
    .scan_en           (scan_en),
    .init_done         (init_done),
    .delta_push_valid  (delta_push_valid),
    .delta_push_ready  (delta_push_ready),
    .delta_push_page   (delta_push_page),
    .delta_push_value  (delta_push_value),
    .delta_push_tag    (delta_push_tag),
    .delta_done_valid  (delta_done_valid),
    .delta_done_ready  (delta_done_ready),
    .delta_done_tag    (delta_done_tag),
    .delta_done_status (delta_done_status),
    .delta_done_value  (delta_done_value),
    .drain_mark        (drain_mark),
    .drain_busy        (drain_busy),
    .refill_req        (refill_req),
    .refill_rsp_valid  (refill_rsp_valid),
    .refill_rsp_core   (refill_rsp_core),
    .refill_rsp_count  (refill_rsp_count),
    .refill_rsp_pages  (refill_rsp_pages),
    .bank_free_count   (bank_free_count)
  );

  // SOUTH BAND
  wire [13:0] threshold;
  wire [1:0]  config_valid;
  wire [3:0]  config_register;
  wire [5:0]  config_core;
  wire [31:0] config_value;
  wire [1:0]  init_strip;
  wire        init_south;
  wire [1:0]  round_strip;
  wire [1:0]  flush_strip;
  wire [7:0]  ack_pulse;
  wire [7:0]  flush_done;
  wire        event_push;
  wire        event_type;
  wire [13:0] event_sum;

  pba_command_interface u_command (
    .clk             (gclk),
    .rst_n           (grst_sync_n),
    .scan_en         (scan_en),
    .cmd_in_valid    (cmd_in_valid),
    .cmd_in_ready    (cmd_in_ready),
    .cmd_in_data     (cmd_in_data),
    .cmd_out_valid   (cmd_out_valid),
    .cmd_out_ready   (cmd_out_ready),
    .cmd_out_data    (cmd_out_data),
    .init_done       (init_south),
    .threshold       (threshold),
    .config_valid    (config_valid),
    .config_register (config_register),
    .config_core     (config_core),
    .config_value    (config_value)
  );

  pba_low_water u_low_water (
    .clk             (gclk),
    .rst_n           (grst_sync_n),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .bank_free_count (bank_free_count),
    .drain_mark      (drain_mark),
    .drain_busy      (drain_busy),
    .threshold       (threshold),
    .ack_pulse       (ack_pulse),
    .flush_done      (flush_done),
    .init_strip      (init_strip),
    .init_south      (init_south),
    .round_strip     (round_strip),
    .flush_strip     (flush_strip),
    .event_push      (event_push),
    .event_type      (event_type),
    .event_sum       (event_sum)
  );

  // EVENTS
  wire        event_request;
  wire [15:0] event_data;
  wire        event_acknowledge;

  pba_event_queue u_event_queue (
    .clk               (gclk),
    .rst_n             (grst_sync_n),
    .scan_en           (scan_en),
    .push              (event_push),
    .push_type         (event_type),
    .push_sum          (event_sum),
    .event_request     (event_request),
    .event_data        (event_data),
    .event_acknowledge (event_acknowledge)
  );

  pba_event_port u_event_port (
    .clk               (eclk),
    .rst_n             (erst_sync_n),
    .scan_en           (scan_en),
    .event_request     (event_request),
    .event_data        (event_data),
    .event_acknowledge (event_acknowledge),
    .evt_valid         (evt_valid),
    .evt_ready         (evt_ready),
    .evt_data          (evt_data)
  );

  // REFILL CROSSBAR
  wire [7:0]   refill_issue;
  wire [23:0]  refill_bank;
  wire [7:0]   fill_valid;
  wire [23:0]  fill_count;
  wire [415:0] fill_pages;
  wire [63:0]  bank_ge4;
  wire [63:0]  bank_nonzero;
  wire [7:0]   steal4_valid;
  wire [23:0]  steal4_bank;
  wire [7:0]   steal1_valid;
  wire [23:0]  steal1_bank;

  pba_refill_crossbar u_crossbar (
    .clk              (gclk),
    .rst_n            (grst_sync_n),
    .refill_issue     (refill_issue),
    .refill_bank      (refill_bank),
    .fill_valid       (fill_valid),
    .fill_count       (fill_count),
    .fill_pages       (fill_pages),
    .bank_ge4         (bank_ge4),
    .bank_nonzero     (bank_nonzero),
    .steal4_valid     (steal4_valid),
    .steal4_bank      (steal4_bank),
    .steal1_valid     (steal1_valid),
    .steal1_bank      (steal1_bank),
    .refill_req       (refill_req),
    .refill_rsp_valid (refill_rsp_valid),
    .refill_rsp_core  (refill_rsp_core),
    .refill_rsp_count (refill_rsp_count),
    .refill_rsp_pages (refill_rsp_pages),
    .bank_free_count  (bank_free_count)
  );

  // CORES
  // Cores 0 to 3 take the west copies of the south-band signals, 4 to 7 the
  // east copies.
  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : core
      localparam S = c / 4;

      wire [51:0] cache_pages;
      wire [2:0]  cache_available;
      wire        cache_empty_ok;
      wire [2:0]  grant_count;

      pba_core_port #(
        .CORE (c)
      ) u_port (
        .clk               (gclk),
        .rst_n             (grst_sync_n),
        .scan_en           (scan_en),
        .req_valid         (req_valid[c]),
        .req_ready         (req_ready[c]),
        .req_data          (req_data[c*64 +: 64]),
        .rsp_valid         (rsp_valid[c]),
        .rsp_ready         (rsp_ready[c]),
        .rsp_data          (rsp_data[c*64 +: 64]),
        .pr_req            (pr_req[c]),
        .pr_ack            (pr_ack[c]),
        .init_done         (init_strip[S]),
        .round_open        (round_strip[S]),
        .flush_request     (flush_strip[S]),
        .ack_pulse         (ack_pulse[c]),
        .flush_done        (flush_done[c]),
        .config_valid      (config_valid[S]),
        .config_register   (config_register[S*2 +: 2]),
        .config_core       (config_core[S*3 +: 3]),
        .config_value      (config_value[S*16 +: 16]),
        .delta_push_valid  (delta_push_valid[c]),
        .delta_push_ready  (delta_push_ready[c]),
        .delta_push_page   (delta_push_page[c*13 +: 13]),
        .delta_push_value  (delta_push_value[c*8 +: 8]),
        .delta_push_tag    (delta_push_tag[c*8 +: 8]),
        .delta_done_valid  (delta_done_valid[c]),
        .delta_done_ready  (delta_done_ready[c]),
        .delta_done_tag    (delta_done_tag[c*8 +: 8]),
        .delta_done_status (delta_done_status[c*2 +: 2]),
        .delta_done_value  (delta_done_value[c*8 +: 8]),
        .cache_pages       (cache_pages),
        .cache_available   (cache_available),
        .cache_empty_ok    (cache_empty_ok),
        .grant_count       (grant_count)
      );

      pba_grant_cache #(
        .CORE  (c),
        .DEPTH (GRANT_CACHE_DEPTH)
      ) u_cache (
        .clk             (gclk),
        .rst_n           (grst_sync_n),
        .scan_en         (scan_en),
        .init_done       (init_strip[S]),
        .held            (round_strip[S]),
        .config_valid    (config_valid[S]),
        .config_register (config_register[S*2 +: 2]),
        .config_core     (config_core[S*3 +: 3]),
        .config_value    (config_value[S*16 +: 6]),
        .bank_ge4        (bank_ge4[c*8 +: 8]),
        .bank_nonzero    (bank_nonzero[c*8 +: 8]),
        .steal4_valid    (steal4_valid[c]),
        .steal4_bank     (steal4_bank[c*3 +: 3]),
        .steal1_valid    (steal1_valid[c]),
        .steal1_bank     (steal1_bank[c*3 +: 3]),
        .refill_issue    (refill_issue[c]),
        .refill_bank     (refill_bank[c*3 +: 3]),
        .fill_valid      (fill_valid[c]),
        .fill_count      (fill_count[c*3 +: 3]),
        .fill_pages      (fill_pages[c*52 +: 52]),
        .grant_count     (grant_count),
        .head_pages      (cache_pages),
        .available       (cache_available),
        .empty_ok        (cache_empty_ok)
      );
    end
  endgenerate

endmodule
