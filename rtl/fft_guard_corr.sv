module fft_guard_corr (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               job_start,
  input  logic               job_abort,
  input  logic [31:0]        operand_a,
  input  logic [31:0]        operand_b,
  input  logic               operand_corr,
  input  logic               operand_sub,
  input  logic               operand_eval,
  input  logic               operand_last,
  input  logic signed [30:0] product_sum,
  input  logic signed [29:0] product_re,
  input  logic signed [29:0] product_im,
  output logic               corr_1,
  output logic               acq_done,
  output logic [9:0]         acq_pos,
  output logic [23:0]        acq_corr_re,
  output logic [23:0]        acq_corr_im,
  output logic [23:0]        acq_power
);

  logic signed [7:0]  sample_a_re;
  logic signed [7:0]  sample_a_im;
  logic signed [7:0]  sample_b_re;
  logic signed [7:0]  sample_b_im;
  logic [16:0]        energy_1;
  logic [16:0]        energy_2;

  logic [1:0] corr_pipe;
  logic [1:0] sub_pipe;
  logic [1:0] eval_pipe;
  logic [1:0] last_pipe;

  // running sums
  logic signed [16:0] part_sum;
  logic signed [16:0] part_re;
  logic signed [16:0] part_im;
  logic signed [23:0] term_re;
  logic signed [23:0] term_im;
  logic signed [23:0] sum_re;
  logic signed [23:0] sum_im;
  logic [23:0]        sum_power;
  logic               sum_eval;
  logic               sum_last;

  // window candidate and best window
  logic [23:0] magnitude_re;
  logic [23:0] magnitude_im;
  logic [24:0] candidate_metric;
  logic [23:0] candidate_re;
  logic [23:0] candidate_im;
  logic [23:0] candidate_power;
  logic [9:0]  candidate_pos;
  logic        candidate_valid;
  logic        candidate_last;
  logic [9:0]  window;
  logic [24:0] best_metric;
  logic [22:0] best_power;
  logic        best_valid;
  logic        best_load;

  logic energy_1_clk;
  logic energy_2_clk;
  logic sum_clk;
  logic candidate_clk;
  logic window_clk;
  logic best_clk;

  // energy of both samples
  assign sample_a_re = operand_a[30:23];
  assign sample_a_im = operand_a[14:7];
  assign sample_b_re = operand_b[30:23];
  assign sample_b_im = operand_b[14:7];

  vimba_clock_gate u_energy_1_gate (
    .clk        (clk),
    .enable     (operand_corr),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (energy_1_clk)
  );

  vimba_clock_gate u_energy_2_gate (
    .clk        (clk),
    .enable     (corr_pipe[0]),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (energy_2_clk)
  );

  always_ff @(posedge energy_1_clk) begin
    energy_1 <= 17'(sample_a_re * sample_a_re) + 17'(sample_a_im * sample_a_im)
              + 17'(sample_b_re * sample_b_re) + 17'(sample_b_im * sample_b_im);
  end

  always_ff @(posedge energy_2_clk) begin
    energy_2 <= energy_1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_pipe <= 2'd0;
      sub_pipe <= 2'd0;
      eval_pipe <= 2'd0;
      last_pipe <= 2'd0;
    end else if (job_abort) begin
      corr_pipe <= 2'd0;
      eval_pipe <= 2'd0;
      last_pipe <= 2'd0;
    end else begin
      corr_pipe <= {corr_pipe[0], operand_corr};
      sub_pipe <= {sub_pipe[0], operand_sub};
      eval_pipe <= {eval_pipe[0], operand_corr && operand_eval};
      last_pipe <= {last_pipe[0], operand_corr && operand_last};
    end
  end

  assign corr_1 = corr_pipe[0];

  // products are exact multiples of 4096
  assign part_sum = product_sum[28:12];
  assign part_re = product_re[28:12];
  assign part_im = product_im[28:12];
  assign term_re = 24'(part_sum) - 24'(part_im);
  assign term_im = 24'(part_sum) + 24'(part_re);

  vimba_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (job_start || corr_pipe[1]),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (sum_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_eval <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_eval <= eval_pipe[1] && !job_abort;
      sum_last <= last_pipe[1] && !job_abort;
    end
  end

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= 24'sd0;
      sum_im <= 24'sd0;
      sum_power <= 24'd0;
    end else if (job_start) begin
      sum_re <= 24'sd0;
      sum_im <= 24'sd0;
      sum_power <= 24'd0;
    end else if (sub_pipe[1]) begin
      sum_re <= sum_re - term_re;
      sum_im <= sum_im - term_im;
      sum_power <= sum_power - 24'(energy_2);
    end else begin
      sum_re <= sum_re + term_re;
      sum_im <= sum_im + term_im;
      sum_power <= sum_power + 24'(energy_2);
    end
  end

  assign magnitude_re = sum_re[23] ? 24'(-sum_re) : sum_re;
  assign magnitude_im = sum_im[23] ? 24'(-sum_im) : sum_im;

  vimba_clock_gate u_candidate_gate (
    .clk        (clk),
    .enable     (sum_eval && !job_start),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (candidate_clk)
  );

  vimba_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (job_start || sum_eval),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (window_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_last <= 1'b0;
    end else begin
      candidate_valid <= sum_eval && !job_abort;
      candidate_last <= sum_last && !job_abort;
    end
  end

  always_ff @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_metric <= 25'd0;
      candidate_re <= 24'd0;
      candidate_im <= 24'd0;
      candidate_power <= 24'd0;
      candidate_pos <= 10'd0;
    end else begin
      candidate_metric <= {1'b0, magnitude_re} + {1'b0, magnitude_im};
      candidate_re <= sum_re;
      candidate_im <= sum_im;
      candidate_power <= sum_power;
      candidate_pos <= window;
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 10'd0;
    end else if (job_start) begin
      window <= 10'd0;
    end else begin
      window <= window + 10'd1;
    end
  end

  // the first window of the largest metric wins
  assign best_load = !job_start && candidate_valid && (!best_valid || candidate_metric > best_metric);

  vimba_clock_gate u_best_gate (
    .clk        (clk),
    .enable     (best_load),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (best_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      acq_done <= 1'b0;
    end else begin
      acq_done <= candidate_last && !job_abort;
      if (job_start) begin
        best_valid <= 1'b0;
      end else if (best_load) begin
        best_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_metric <= 25'd0;
      best_power <= 23'd0;
      acq_pos <= 10'd0;
      acq_corr_re <= 24'd0;
      acq_corr_im <= 24'd0;
    end else begin
      best_metric <= candidate_metric;
      best_power <= candidate_power[23:1];
      acq_pos <= candidate_pos;
      acq_corr_re <= candidate_re;
      acq_corr_im <= candidate_im;
    end
  end

  assign acq_power = {1'b0, best_power};

endmodule
