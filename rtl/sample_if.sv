module sample_if (
  input  logic       s_clk,
  input  logic       s_strobe,
  input  logic [9:0] s_data,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       clk,
  input  logic       dp_rst_n,
  input  logic       sample_soft_reset,
  output logic       smp_valid,
  output logic [2:0] smp_channel,
  output logic [9:0] smp_i,
  output logic [9:0] smp_q,
  output logic       slot_error,
  output logic       sample_restart
);

  // s_clk reset, requested by the pin or by the clk side
  logic s_rst_req_n;
  logic s_rst_n;
  logic reset_request;

  assign s_rst_req_n = rst_n & ~reset_request;

  vimba_reset_sync u_s_rst (
    .clk      (s_clk),
    .rst_in_n (s_rst_req_n),
    .test_mode(test_mode),
    .rst_pin_n(rst_n),
    .rst_out_n(s_rst_n)
  );

  // held word and toggle on s_clk
  logic       word_toggle;
  logic [2:0] word_slot;
  logic       word_error;
  logic [9:0] word_i;
  logic [9:0] word_q;

  sample_capture u_capture (
    .s_clk      (s_clk),
    .s_rst_n    (s_rst_n),
    .s_strobe   (s_strobe),
    .s_data     (s_data),
    .word_toggle(word_toggle),
    .word_slot  (word_slot),
    .word_error (word_error),
    .word_i     (word_i),
    .word_q     (word_q)
  );

  // receiver on clk
  sample_receiver u_receiver (
    .clk              (clk),
    .rst_n            (dp_rst_n),
    .sample_soft_reset(sample_soft_reset),
    .word_toggle      (word_toggle),
    .word_slot        (word_slot),
    .word_error       (word_error),
    .word_i           (word_i),
    .word_q           (word_q),
    .reset_request    (reset_request),
    .smp_valid        (smp_valid),
    .smp_channel      (smp_channel),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .slot_error       (slot_error),
    .sample_restart   (sample_restart)
  );

endmodule
