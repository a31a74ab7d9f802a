module fft_butterfly (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               job_start,
  input  logic               job_abort,
  input  logic               tag_hold_first,
  input  logic               tag_hold_third,
  input  logic               tag_pair_first,
  input  logic               tag_pair_third,
  input  logic               tag_odd_first,
  input  logic               tag_odd_third,
  input  logic               tag_bank,
  input  logic               tag_swap,
  input  logic               tag_fft,
  input  logic               tag_eval,
  input  logic               tag_last,
  input  logic               bank_next,
  input  logic               corr_1,
  input  logic [31:0]        capture_word,
  input  logic [63:0]        bank_b_dout,
  output logic [1:0]         bank_a_men,
  output logic [1:0]         bank_a_wen,
  output logic [15:0]        bank_a_addr,
  output logic [63:0]        bank_a_din,
  output logic [3:0]         write_stage,
  output logic               write_last,
  output logic [31:0]        operand_a,
  output logic [31:0]        operand_b,
  output logic               operand_corr,
  output logic               operand_sub,
  output logic               operand_eval,
  output logic               operand_last,
  output logic signed [30:0] product_sum,
  output logic signed [29:0] product_re,
  output logic signed [29:0] product_im
);

  // samples {I, Q} of 8 bits become {I * 128, Q * 128} of 16 bits
  function automatic logic [31:0] widen(input logic [15:0] lane);
    widen = {lane[15], lane[15:8], 7'd0, lane[7], lane[7:0], 7'd0};
  endfunction

  function automatic logic [8:0] lower_index(input logic [7:0] butterfly, input logic [3:0] stage);
    lower_index = 9'd0;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if (bit_index < 8 - int'(stage)) begin
        lower_index[bit_index] = butterfly[bit_index];
      end else if (bit_index > 8 - int'(stage) && bit_index > 0) begin
        lower_index[bit_index] = butterfly[bit_index-1];
      end
    end
  endfunction

  logic [63:0] bank_word;
  logic [31:0] lane_hold_first;
  logic [31:0] lane_hold_third;

  // operand stage
  logic        operand_load;
  logic [31:0] operand_a_next;
  logic [31:0] operand_b_next;
  logic        operand_fft;
  logic [7:0]  operand_index;
  logic [3:0]  operand_stage;
  logic [7:0]  twiddle_k;
  logic [7:0]  twiddle_index_re;
  logic [7:0]  twiddle_index_im;
  logic [11:0] sine_re;
  logic [11:0] sine_im;
  logic [11:0] twiddle_sine_re;
  logic [11:0] twiddle_sine_im;
  logic        twiddle_negate;

  // sum and difference stage
  logic signed [12:0] magnitude_re;
  logic signed [12:0] magnitude_im;
  logic signed [16:0] sum_full_re;
  logic signed [16:0] sum_full_im;
  logic signed [16:0] d_re_next;
  logic signed [16:0] d_im_next;
  logic signed [12:0] w_re_next;
  logic signed [12:0] w_im_next;
  logic [31:0]        sum_1;
  logic signed [16:0] d_re;
  logic signed [16:0] d_im;
  logic signed [17:0] d_sum;
  logic signed [12:0] w_re;
  logic signed [12:0] w_diff;
  logic signed [12:0] w_sum;
  logic               fft_1;

  // product stage
  logic [31:0] sum_2;
  logic        fft_2;

  // write stage
  logic [7:0]         write_index;
  logic [8:0]         write_lower;
  logic [8:0]         write_upper;
  logic               write_bank;
  logic signed [30:0] product_full_re;
  logic signed [30:0] product_full_im;
  logic [31:0]        product;

  logic bank_word_clk;
  logic lane_hold_first_clk;
  logic lane_hold_third_clk;
  logic operand_clk;
  logic operand_index_clk;
  logic difference_clk;
  logic product_clk;
  logic write_data_clk;
  logic write_index_clk;

  // bank read register, level with the read selector
  vimba_clock_gate u_bank_word_gate (
    .clk        (clk),
    .enable     (bank_next),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (bank_word_clk)
  );

  always_ff @(posedge bank_word_clk) begin
    bank_word <= bank_b_dout;
  end

  // lane hold registers
  vimba_clock_gate u_lane_hold_first_gate (
    .clk        (clk),
    .enable     (tag_hold_first || tag_pair_first),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (lane_hold_first_clk)
  );

  vimba_clock_gate u_lane_hold_third_gate (
    .clk        (clk),
    .enable     (tag_hold_third || tag_pair_third),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (lane_hold_third_clk)
  );

  always_ff @(posedge lane_hold_first_clk) begin
    if (tag_hold_first) begin
      lane_hold_first <= capture_word;
    end else begin
      lane_hold_first <= {capture_word[31:16], lane_hold_first[31:16]};
    end
  end

  always_ff @(posedge lane_hold_third_clk) begin
    if (tag_hold_third) begin
      lane_hold_third <= capture_word;
    end else begin
      lane_hold_third <= {capture_word[31:16], lane_hold_third[31:16]};
    end
  end

  // operand select
  always_comb begin
    operand_a_next = bank_word[31:0];
    operand_b_next = bank_word[63:32];
    if (tag_bank && tag_swap) begin
      operand_a_next = bank_word[63:32];
      operand_b_next = bank_word[31:0];
    end else if (tag_pair_first) begin
      operand_a_next = widen(lane_hold_first[15:0]);
      operand_b_next = widen(capture_word[15:0]);
    end else if (tag_pair_third) begin
      operand_a_next = widen(lane_hold_third[15:0]);
      operand_b_next = widen(capture_word[15:0]);
    end else if (tag_odd_first) begin
      operand_a_next = widen(lane_hold_first[15:0]);
      operand_b_next = widen(lane_hold_first[31:16]);
    end else if (tag_odd_third) begin
      operand_a_next = widen(lane_hold_third[15:0]);
      operand_b_next = widen(lane_hold_third[31:16]);
    end
  end

  assign operand_load = tag_bank | tag_pair_first | tag_pair_third | tag_odd_first | tag_odd_third;

  // twiddle of the butterfly entering the operand register
  assign twiddle_k = 8'(operand_index << operand_stage);
  assign twiddle_index_re = (twiddle_k > 8'd128) ? twiddle_k - 8'd128 : 8'd128 - twiddle_k;
  assign twiddle_index_im = (twiddle_k > 8'd128) ? 8'd0 - twiddle_k : twiddle_k;

  fft_twiddle u_twiddle_re (
    .index(twiddle_index_re),
    .sine (sine_re)
  );

  fft_twiddle u_twiddle_im (
    .index(twiddle_index_im),
    .sine (sine_im)
  );

  vimba_clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (operand_load),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (operand_clk)
  );

  vimba_clock_gate u_operand_index_gate (
    .clk        (clk),
    .enable     (job_start || (operand_load && tag_fft)),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (operand_index_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a <= operand_a_next;
    operand_b <= operand_b_next;
    twiddle_sine_re <= sine_re;
    twiddle_sine_im <= sine_im;
    twiddle_negate <= twiddle_k > 8'd128;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_fft <= 1'b0;
      operand_corr <= 1'b0;
      operand_sub <= 1'b0;
      operand_eval <= 1'b0;
      operand_last <= 1'b0;
    end else begin
      operand_fft <= operand_load && tag_fft && !job_abort;
      operand_corr <= operand_load && !tag_fft && !job_abort;
      operand_sub <= tag_pair_third || tag_odd_third;
      operand_eval <= tag_eval && !job_abort;
      operand_last <= tag_last && !job_abort;
    end
  end

  always_ff @(posedge operand_index_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_index <= 8'd0;
      operand_stage <= 4'd0;
    end else if (job_start) begin
      operand_index <= 8'd0;
      operand_stage <= 4'd0;
    end else begin
      operand_index <= operand_index + 8'd1;
      if (operand_index == 8'd255) begin
        operand_stage <= operand_stage + 4'd1;
      end
    end
  end

  // sum, difference and the pre-sums of the three-product multiply
  assign magnitude_re = {1'b0, twiddle_sine_re};
  assign magnitude_im = {1'b0, twiddle_sine_im};
  assign sum_full_re = {operand_a[31], operand_a[31:16]} + {operand_b[31], operand_b[31:16]} + 17'sd1;
  assign sum_full_im = {operand_a[15], operand_a[15:0]} + {operand_b[15], operand_b[15:0]} + 17'sd1;

  // a correlation product is conj(b) * 256 times a * 16 in place of the twiddle
  always_comb begin
    if (operand_corr) begin
      d_re_next = {operand_b[31:16], 1'b0};
      d_im_next = -{operand_b[15:0], 1'b0};
      w_re_next = operand_a[31:19];
      w_im_next = operand_a[15:3];
    end else begin
      d_re_next = {operand_a[31], operand_a[31:16]} - {operand_b[31], operand_b[31:16]};
      d_im_next = {operand_a[15], operand_a[15:0]} - {operand_b[15], operand_b[15:0]};
      w_re_next = twiddle_negate ? -magnitude_re : magnitude_re;
      w_im_next = -magnitude_im;
    end
  end

  vimba_clock_gate u_difference_gate (
    .clk        (clk),
    .enable     (operand_fft || operand_corr),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    sum_1 <= {sum_full_re[16:1], sum_full_im[16:1]};
    d_re <= d_re_next;
    d_im <= d_im_next;
    d_sum <= 18'(d_re_next) + 18'(d_im_next);
    w_re <= w_re_next;
    w_diff <= w_im_next - w_re_next;
    w_sum <= w_re_next + w_im_next;
  end

  // products, of a butterfly or of a correlation
  vimba_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (fft_1 || corr_1),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (product_clk)
  );

  fft_cmul u_cmul (
    .clk        (product_clk),
    .d_re       (d_re),
    .d_im       (d_im),
    .d_sum      (d_sum),
    .w_re       (w_re),
    .w_diff     (w_diff),
    .w_sum      (w_sum),
    .product_sum(product_sum),
    .product_re (product_re),
    .product_im (product_im)
  );

  always_ff @(posedge product_clk) begin
    sum_2 <= sum_1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_1 <= 1'b0;
      fft_2 <= 1'b0;
    end else begin
      fft_1 <= operand_fft && !job_abort;
      fft_2 <= fft_1 && !job_abort;
    end
  end

  // write-back, addressed by the count of results
  assign write_lower = lower_index(write_index, write_stage);
  assign write_upper = write_lower | (9'd256 >> write_stage);
  assign write_bank = ^write_lower;
  assign product_full_re = product_sum - 31'(product_im) + 31'sd2048;
  assign product_full_im = product_sum + 31'(product_re) + 31'sd2048;
  assign product = {product_full_re[27:12], product_full_im[27:12]};

  vimba_clock_gate u_write_data_gate (
    .clk        (clk),
    .enable     (fft_2 && !job_abort && !job_start),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (write_data_clk)
  );

  vimba_clock_gate u_write_index_gate (
    .clk        (clk),
    .enable     (job_start || (fft_2 && !job_abort)),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (write_index_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_a_men <= 2'd0;
      bank_a_wen <= 2'd0;
      write_last <= 1'b0;
    end else begin
      bank_a_men <= 2'd0;
      bank_a_wen <= 2'd0;
      write_last <= 1'b0;
      if (fft_2 && !job_abort && !job_start) begin
        bank_a_men <= 2'b11;
        bank_a_wen <= 2'b11;
        write_last <= write_stage == 4'd8 && write_index == 8'd255;
      end
    end
  end

  always_ff @(posedge write_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_a_addr <= 16'd0;
      bank_a_din <= 64'd0;
    end else if (write_bank) begin
      bank_a_addr <= {write_lower[8:1], write_upper[8:1]};
      bank_a_din <= {sum_2, product};
    end else begin
      bank_a_addr <= {write_upper[8:1], write_lower[8:1]};
      bank_a_din <= {product, sum_2};
    end
  end

  always_ff @(posedge write_index_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 8'd0;
      write_stage <= 4'd0;
    end else if (job_start) begin
      write_index <= 8'd0;
      write_stage <= 4'd0;
    end else begin
      write_index <= write_index + 8'd1;
      if (write_index == 8'd255) begin
        write_stage <= write_stage + 4'd1;
      end
    end
  end

endmodule
