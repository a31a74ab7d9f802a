module fft (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [7:0]   chan_en,
  input  logic [7:0]   chan_restart,
  input  logic [15:0]  guard,
  input  logic [7:0]   sym_ready,
  input  logic [7:0]   sym_half,
  input  logic [7:0]   acq_ready,
  output logic         rel_valid,
  output logic [2:0]   rel_channel,
  output logic         rel_acq,
  output logic [7:0]   capb_men,
  output logic [8:0]   capb_addr,
  input  logic [255:0] capb_dout,
  output logic [1:0]   bank_a_men,
  output logic [1:0]   bank_a_wen,
  output logic [15:0]  bank_a_addr,
  output logic [63:0]  bank_a_din,
  output logic [1:0]   bank_b_men,
  output logic [15:0]  bank_b_addr,
  input  logic [63:0]  bank_b_dout,
  output logic         fft_start,
  output logic [2:0]   fft_start_channel,
  output logic         fft_done,
  output logic [2:0]   fft_done_channel,
  input  logic         trk_rd_req,
  input  logic [8:0]   trk_rd_bin,
  output logic         trk_rd_valid,
  output logic [31:0]  trk_rd_data,
  input  logic         trk_release,
  output logic         acq_done,
  output logic [2:0]   acq_done_channel,
  output logic [9:0]   acq_pos,
  output logic [23:0]  acq_corr_re,
  output logic [23:0]  acq_corr_im,
  output logic [23:0]  acq_power
);

  // job
  logic       job_start;
  logic       job_abort;
  logic       job_corr;
  logic       corr_drop;
  logic       corr_done;
  logic [2:0] job_channel;
  logic       job_half;
  logic [1:0] job_guard;

  // slot tags at the butterfly input
  logic tag_hold_first;
  logic tag_hold_third;
  logic tag_pair_first;
  logic tag_pair_third;
  logic tag_odd_first;
  logic tag_odd_third;
  logic tag_bank;
  logic tag_swap;
  logic tag_fft;
  logic tag_eval;
  logic tag_last;

  logic        trk_rd_bank;
  logic        capture_next;
  logic        bank_next;
  logic        capture_word_clk;
  logic [31:0] capture_word;
  logic [3:0]  write_stage;
  logic        write_last;

  // operands and products shared with the correlator
  logic [31:0]        operand_a;
  logic [31:0]        operand_b;
  logic               operand_corr;
  logic               operand_sub;
  logic               operand_eval;
  logic               operand_last;
  logic signed [30:0] product_sum;
  logic signed [29:0] product_re;
  logic signed [29:0] product_im;
  logic               corr_1;

  fft_scheduler u_scheduler (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .chan_en         (chan_en),
    .chan_restart    (chan_restart),
    .guard           (guard),
    .sym_ready       (sym_ready),
    .sym_half        (sym_half),
    .acq_ready       (acq_ready),
    .trk_release     (trk_release),
    .write_last      (write_last),
    .corr_last       (corr_done),
    .job_start       (job_start),
    .job_abort       (job_abort),
    .job_corr        (job_corr),
    .corr_drop       (corr_drop),
    .job_channel     (job_channel),
    .job_half        (job_half),
    .job_guard       (job_guard),
    .fft_start       (fft_start),
    .fft_done        (fft_done),
    .fft_done_channel(fft_done_channel)
  );

  assign fft_start_channel = job_channel;
  assign rel_channel = job_channel;
  assign rel_acq = job_corr;
  assign acq_done_channel = job_channel;
  assign acq_done = corr_done && !corr_drop;

  fft_address u_address (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .job_start     (job_start),
    .job_abort     (job_abort),
    .job_corr      (job_corr),
    .job_channel   (job_channel),
    .job_half      (job_half),
    .job_guard     (job_guard),
    .write_stage   (write_stage),
    .trk_rd_req    (trk_rd_req),
    .trk_rd_bin    (trk_rd_bin),
    .capb_men      (capb_men),
    .capb_addr     (capb_addr),
    .bank_b_men    (bank_b_men),
    .bank_b_addr   (bank_b_addr),
    .rel_valid     (rel_valid),
    .trk_rd_valid  (trk_rd_valid),
    .trk_rd_bank   (trk_rd_bank),
    .capture_next  (capture_next),
    .bank_next     (bank_next),
    .tag_hold_first (tag_hold_first),
    .tag_hold_third (tag_hold_third),
    .tag_pair_first(tag_pair_first),
    .tag_pair_third(tag_pair_third),
    .tag_odd_first (tag_odd_first),
    .tag_odd_third (tag_odd_third),
    .tag_bank      (tag_bank),
    .tag_swap      (tag_swap),
    .tag_fft       (tag_fft),
    .tag_eval      (tag_eval),
    .tag_last      (tag_last)
  );

  assign trk_rd_data = trk_rd_bank ? bank_b_dout[63:32] : bank_b_dout[31:0];

  vimba_clock_gate u_capture_word_gate (
    .clk        (clk),
    .enable     (capture_next),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (capture_word_clk)
  );

  fft_read_select u_read_select (
    .clk      (capture_word_clk),
    .channel  (job_channel),
    .capb_dout(capb_dout),
    .word     (capture_word)
  );

  fft_butterfly u_butterfly (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .job_start     (job_start),
    .job_abort     (job_abort),
    .tag_hold_first (tag_hold_first),
    .tag_hold_third (tag_hold_third),
    .tag_pair_first(tag_pair_first),
    .tag_pair_third(tag_pair_third),
    .tag_odd_first (tag_odd_first),
    .tag_odd_third (tag_odd_third),
    .tag_bank      (tag_bank),
    .tag_swap      (tag_swap),
    .tag_fft       (tag_fft),
    .tag_eval      (tag_eval),
    .tag_last      (tag_last),
    .bank_next     (bank_next),
    .corr_1        (corr_1),
    .capture_word  (capture_word),
    .bank_b_dout   (bank_b_dout),
    .bank_a_men    (bank_a_men),
    .bank_a_wen    (bank_a_wen),
    .bank_a_addr   (bank_a_addr),
    .bank_a_din    (bank_a_din),
    .write_stage   (write_stage),
    .write_last    (write_last),
    .operand_a          (operand_a),
    .operand_b          (operand_b),
    .operand_corr       (operand_corr),
    .operand_sub        (operand_sub),
    .operand_eval       (operand_eval),
    .operand_last       (operand_last),
    .product_sum   (product_sum),
    .product_re    (product_re),
    .product_im    (product_im)
  );

  fft_guard_corr u_guard_corr (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .job_start  (job_start),
    .job_abort  (job_abort),
    .operand_a       (operand_a),
    .operand_b       (operand_b),
    .operand_corr    (operand_corr),
    .operand_sub     (operand_sub),
    .operand_eval    (operand_eval),
    .operand_last    (operand_last),
    .product_sum   (product_sum),
    .product_re    (product_re),
    .product_im    (product_im),
    .corr_1     (corr_1),
    .acq_done   (corr_done),
    .acq_pos    (acq_pos),
    .acq_corr_re(acq_corr_re),
    .acq_corr_im(acq_corr_im),
    .acq_power  (acq_power)
  );

  // a capture read reaches the butterfly input register on the fourth edge
  logic capture_take;

  assign capture_take = tag_hold_first | tag_hold_third | tag_pair_first | tag_pair_third;

  assert property (@(posedge clk) disable iff (!rst_n)
    $past(|capb_men, 3) && !$past(job_abort, 1) && !$past(job_abort, 2) && !$past(job_abort, 3) |-> capture_take);
  assert property (@(posedge clk) disable iff (!rst_n) capture_take |-> $past(|capb_men, 3));

  // a bank is never read and written at one address in the same cycle
  assert property (@(posedge clk) disable iff (!rst_n)
    !(bank_a_men[0] && bank_b_men[0] && bank_a_addr[7:0] == bank_b_addr[7:0]));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(bank_a_men[1] && bank_b_men[1] && bank_a_addr[15:8] == bank_b_addr[15:8]));

endmodule
