// Page pool: delta buffers, merge, count banks, free-list banks and their init.
module pba_pool (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  output wire          init_done,

  input  wire [7:0]    delta_push_valid,
  output wire [7:0]    delta_push_ready,
  input  wire [103:0]  delta_push_page,
  input  wire [63:0]   delta_push_value,
  input  wire [63:0]   delta_push_tag,

  output wire [7:0]    delta_done_valid,
  input  wire [7:0]    delta_done_ready,
  output wire [63:0]   delta_done_tag,
  output wire [15:0]   delta_done_status,
  output wire [63:0]   delta_done_value,

  input  wire          drain_mark,
  output reg           drain_busy,

  input  wire [63:0]   refill_req,
  output wire [7:0]    refill_rsp_valid,
  output wire [23:0]   refill_rsp_core,
  output wire [23:0]   refill_rsp_count,
  output wire [415:0]  refill_rsp_pages,
  output wire [87:0]   bank_free_count
);

  // INIT
  wire       init_write;
  wire [7:0] init_address;
  wire       init_ending;

  pba_init_sequencer u_init (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .init_write   (init_write),
    .init_address (init_address),
    .init_ending  (init_ending),
    .init_done    (init_done)
  );

  // DELTA BUFFERS
  wire [7:0]  send_valid;
  wire [15:0] send_bank;
  wire [31:0] send_entry;
  wire [87:0] send_page;
  wire [63:0] send_delta;
  wire [31:0] credit_return;
  wire [7:0]  buffer_busy;

  wire [7:0]  applied_a_valid;
  wire [31:0] applied_a_entry;
  wire [7:0]  applied_a_freed;
  wire [7:0]  applied_a_error;
  wire [7:0]  applied_b_valid;
  wire [31:0] applied_b_entry;
  wire [7:0]  applied_b_freed;
  wire [7:0]  applied_b_error;

  wire [7:0]  answer_a_valid;
  wire [31:0] answer_a_entry;
  wire [7:0]  answer_a_error;
  wire [7:0]  answer_b_valid;
  wire [31:0] answer_b_entry;
  wire [7:0]  answer_b_error;

  genvar core;
  generate
    for (core = 0; core < 8; core = core + 1) begin : g_buffer
      pba_delta_buffer u_buffer (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .init_ending     (init_ending),
        .push_valid      (delta_push_valid[core]),
        .push_ready      (delta_push_ready[core]),
        .push_page       (delta_push_page[core*13 +: 13]),
        .push_value      (delta_push_value[core*8 +: 8]),
        .push_tag        (delta_push_tag[core*8 +: 8]),
        .done_valid      (delta_done_valid[core]),
        .done_ready      (delta_done_ready[core]),
        .done_tag        (delta_done_tag[core*8 +: 8]),
        .done_status     (delta_done_status[core*2 +: 2]),
        .done_value      (delta_done_value[core*8 +: 8]),
        .drain_mark      (drain_mark),
        .drain_busy      (buffer_busy[core]),
        .send_valid      (send_valid[core]),
        .send_bank       (send_bank[core*2 +: 2]),
        .send_entry      (send_entry[core*4 +: 4]),
        .send_page       (send_page[core*11 +: 11]),
        .send_delta      (send_delta[core*8 +: 8]),
        .credit_return   (credit_return[core*4 +: 4]),
        .applied_a_valid (applied_a_valid[core]),
        .applied_a_entry (applied_a_entry[core*4 +: 4]),
        .applied_a_freed (applied_a_freed[core]),
        .applied_a_error (applied_a_error[core]),
        .applied_b_valid (applied_b_valid[core]),
        .applied_b_entry (applied_b_entry[core*4 +: 4]),
        .applied_b_freed (applied_b_freed[core]),
        .applied_b_error (applied_b_error[core]),
        .answer_a_valid  (answer_a_valid[core]),
        .answer_a_entry  (answer_a_entry[core*4 +: 4]),
        .answer_a_error  (answer_a_error[core]),
        .answer_b_valid  (answer_b_valid[core]),
        .answer_b_entry  (answer_b_entry[core*4 +: 4]),
        .answer_b_error  (answer_b_error[core])
      );
    end
  endgenerate

  // MERGE
  wire [3:0]  queue_valid;
  wire [11:0] queue_core;
  wire [15:0] queue_entry;
  wire [43:0] queue_page;
  wire [31:0] queue_delta;
  wire [3:0]  queue_pop;

  pba_merge_unit u_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .send_valid    (send_valid),
    .send_bank     (send_bank),
    .send_entry    (send_entry),
    .send_page     (send_page),
    .send_delta    (send_delta),
    .credit_return (credit_return),
    .queue_valid   (queue_valid),
    .queue_core    (queue_core),
    .queue_entry   (queue_entry),
    .queue_page    (queue_page),
    .queue_delta   (queue_delta),
    .queue_pop     (queue_pop)
  );

  // REFERENCE BANKS
  wire [3:0]  result_valid;
  wire [11:0] result_core;
  wire [15:0] result_entry;
  wire [43:0] result_page;
  wire [3:0]  result_freed;
  wire [3:0]  result_error;

  genvar reference;
  generate
    for (reference = 0; reference < 4; reference = reference + 1) begin : g_reference
      pba_reference_bank #(
        .BANK (reference)
      ) u_reference (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .init_write   (init_write),
        .init_address (init_address),
        .queue_valid  (queue_valid[reference]),
        .queue_core   (queue_core[reference*3 +: 3]),
        .queue_entry  (queue_entry[reference*4 +: 4]),
        .queue_page   (queue_page[reference*11 +: 11]),
        .queue_delta  (queue_delta[reference*8 +: 8]),
        .queue_pop    (queue_pop[reference]),
        .result_valid (result_valid[reference]),
        .result_core  (result_core[reference*3 +: 3]),
        .result_entry (result_entry[reference*4 +: 4]),
        .result_page  (result_page[reference*11 +: 11]),
        .result_freed (result_freed[reference]),
        .result_error (result_error[reference])
      );
    end
  endgenerate

  // COMPLETIONS
  pba_completion_network u_completion (
    .clk             (clk),
    .rst_n           (rst_n),
    .result_valid    (result_valid),
    .result_core     (result_core),
    .result_entry    (result_entry),
    .result_freed    (result_freed),
    .result_error    (result_error),
    .applied_a_valid (applied_a_valid),
    .applied_a_entry (applied_a_entry),
    .applied_a_freed (applied_a_freed),
    .applied_a_error (applied_a_error),
    .applied_b_valid (applied_b_valid),
    .applied_b_entry (applied_b_entry),
    .applied_b_freed (applied_b_freed),
    .applied_b_error (applied_b_error)
  );

  // FREED PAGES
  wire [7:0]  freed_a_valid;
  wire [79:0] freed_a_page;
  wire [23:0] freed_a_core;
  wire [31:0] freed_a_entry;
  wire [7:0]  freed_b_valid;
  wire [79:0] freed_b_page;
  wire [23:0] freed_b_core;
  wire [31:0] freed_b_entry;

  wire [7:0]  bank_answer_a_valid;
  wire [23:0] bank_answer_a_core;
  wire [31:0] bank_answer_a_entry;
  wire [7:0]  bank_answer_a_error;
  wire [7:0]  bank_answer_b_valid;
  wire [23:0] bank_answer_b_core;
  wire [31:0] bank_answer_b_entry;
  wire [7:0]  bank_answer_b_error;

  pba_freed_page_network u_freed (
    .clk                 (clk),
    .rst_n               (rst_n),
    .result_valid        (result_valid),
    .result_core         (result_core),
    .result_entry        (result_entry),
    .result_page         (result_page),
    .result_freed        (result_freed),
    .freed_a_valid       (freed_a_valid),
    .freed_a_page        (freed_a_page),
    .freed_a_core        (freed_a_core),
    .freed_a_entry       (freed_a_entry),
    .freed_b_valid       (freed_b_valid),
    .freed_b_page        (freed_b_page),
    .freed_b_core        (freed_b_core),
    .freed_b_entry       (freed_b_entry),
    .bank_answer_a_valid (bank_answer_a_valid),
    .bank_answer_a_core  (bank_answer_a_core),
    .bank_answer_a_entry (bank_answer_a_entry),
    .bank_answer_a_error (bank_answer_a_error),
    .bank_answer_b_valid (bank_answer_b_valid),
    .bank_answer_b_core  (bank_answer_b_core),
    .bank_answer_b_entry (bank_answer_b_entry),
    .bank_answer_b_error (bank_answer_b_error),
    .core_answer_a_valid (answer_a_valid),
    .core_answer_a_entry (answer_a_entry),
    .core_answer_a_error (answer_a_error),
    .core_answer_b_valid (answer_b_valid),
    .core_answer_b_entry (answer_b_entry),
    .core_answer_b_error (answer_b_error)
  );

  // FREE-LIST BANKS
  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_free_list
      pba_free_list_bank #(
        .BANK (bank)
      ) u_free_list (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .init_write       (init_write),
        .init_address     (init_address),
        .init_ending      (init_ending),
        .refill_req       (refill_req[bank*8 +: 8]),
        .refill_rsp_valid (refill_rsp_valid[bank]),
        .refill_rsp_core  (refill_rsp_core[bank*3 +: 3]),
        .refill_rsp_count (refill_rsp_count[bank*3 +: 3]),
        .refill_rsp_pages (refill_rsp_pages[bank*52 +: 52]),
        .free_count       (bank_free_count[bank*11 +: 11]),
        .freed_a_valid    (freed_a_valid[bank]),
        .freed_a_page     (freed_a_page[bank*10 +: 10]),
        .freed_a_core     (freed_a_core[bank*3 +: 3]),
        .freed_a_entry    (freed_a_entry[bank*4 +: 4]),
        .freed_b_valid    (freed_b_valid[bank]),
        .freed_b_page     (freed_b_page[bank*10 +: 10]),
        .freed_b_core     (freed_b_core[bank*3 +: 3]),
        .freed_b_entry    (freed_b_entry[bank*4 +: 4]),
        .answer_a_valid   (bank_answer_a_valid[bank]),
        .answer_a_core    (bank_answer_a_core[bank*3 +: 3]),
        .answer_a_entry   (bank_answer_a_entry[bank*4 +: 4]),
        .answer_a_error   (bank_answer_a_error[bank]),
        .answer_b_valid   (bank_answer_b_valid[bank]),
        .answer_b_core    (bank_answer_b_core[bank*3 +: 3]),
        .answer_b_entry   (bank_answer_b_entry[bank*4 +: 4]),
        .answer_b_error   (bank_answer_b_error[bank])
      );
    end
  endgenerate

  // DRAIN
  // A buffer marks its entries two cycles after drain_mark and reports them a
  // cycle later, so drain_mark and two delayed copies hold drain_busy high
  // until that report arrives.
  reg drain_mark_delay1;
  reg drain_mark_delay2;

  always @(posedge clk) begin
    if (!rst_n) begin
      drain_mark_delay1 <= 1'b0;
      drain_mark_delay2 <= 1'b0;
      drain_busy <= 1'b0;
    end else begin
      drain_mark_delay1 <= drain_mark;
      drain_mark_delay2 <= drain_mark_delay1;
      drain_busy <= drain_mark | drain_mark_delay1 | drain_mark_delay2 | (|buffer_busy);
    end
  end

endmodule
