module front_end (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [7:0]   chan_en,
  input  logic [23:0]  gain,
  input  logic         smp_valid,
  input  logic [2:0]   smp_channel,
  input  logic [9:0]   smp_i,
  input  logic [9:0]   smp_q,
  input  logic [191:0] nco_freq,
  input  logic [71:0]  timing_mu,
  output logic         fe_valid,
  output logic [2:0]   fe_channel,
  output logic [7:0]   fe_i,
  output logic [7:0]   fe_q
);

  localparam int HB_BITS = 46;

  // step sequence, step[k] is high k cycles after smp_valid
  logic [14:1] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[13:1], smp_valid};
    end
  end

  // input registers
  logic signed [9:0] in_i;
  logic signed [9:0] in_q;
  logic [2:0]        channel;
  logic [2:0]        late_channel;
  logic              offset;
  logic [7:0]        frac;
  logic              input_clk;

  vimba_clock_gate u_input_gate (
    .clk        (clk),
    .enable     (smp_valid),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_i    <= '0;
      in_q    <= '0;
      channel <= '0;
      offset  <= 1'b0;
      frac    <= '0;
    end else begin
      in_i    <= smp_i;
      in_q    <= smp_q;
      channel <= smp_channel;
      {offset, frac} <= timing_mu[smp_channel*9 +: 9];
    end
  end

  // per-channel state banks
  logic [23:0]        phase_bank   [8];
  logic [43:0]        hist_i_bank  [8];
  logic [43:0]        hist_q_bank  [8];
  logic [HB_BITS-1:0] hb_i_bank    [8];
  logic [HB_BITS:0]   hb_q_bank    [8];

  logic [23:0]        phase_rd;
  logic [43:0]        hist_i_rd;
  logic [43:0]        hist_q_rd;
  logic [HB_BITS-1:0] hb_rd;

  assign phase_rd  = phase_bank[channel];
  assign hist_i_rd = hist_i_bank[channel];
  assign hist_q_rd = hist_q_bank[channel];
  assign hb_rd     = step[14] ? hb_q_bank[late_channel][HB_BITS-1:0] : hb_i_bank[late_channel];

  logic [23:0]        phase_wr;
  logic [87:0]        hist_wr;
  logic [HB_BITS:0]   hb_wr;

  // the write data is zero outside its write steps, and the gates of a disabled
  // channel open in those idle cycles to clear its state
  genvar n;
  generate
    for (n = 0; n < 8; n++) begin : g_bank
      logic phase_en;
      logic hist_en;
      logic hb_i_en;
      logic hb_q_en;
      logic phase_clk;
      logic hist_clk;
      logic hb_i_clk;
      logic hb_q_clk;

      assign phase_en = chan_en[n] ? (step[1] && channel == n)       : !step[1];
      assign hist_en  = chan_en[n] ? (step[7] && channel == n)       : !step[7];
      assign hb_i_en  = chan_en[n] ? (step[13] && late_channel == n) : !(step[13] || step[14]);
      assign hb_q_en  = chan_en[n] ? (step[14] && late_channel == n) : !(step[13] || step[14]);

      vimba_clock_gate u_phase_gate (
        .clk        (clk),
        .enable     (phase_en),
        .rst_n      (rst_n),
        .test_enable(test_mode),
        .clk_gated  (phase_clk)
      );

      vimba_clock_gate u_hist_gate (
        .clk        (clk),
        .enable     (hist_en),
        .rst_n      (rst_n),
        .test_enable(test_mode),
        .clk_gated  (hist_clk)
      );

      vimba_clock_gate u_hb_i_gate (
        .clk        (clk),
        .enable     (hb_i_en),
        .rst_n      (rst_n),
        .test_enable(test_mode),
        .clk_gated  (hb_i_clk)
      );

      vimba_clock_gate u_hb_q_gate (
        .clk        (clk),
        .enable     (hb_q_en),
        .rst_n      (rst_n),
        .test_enable(test_mode),
        .clk_gated  (hb_q_clk)
      );

      logic [23:0]        phase;
      logic [87:0]        hist;
      logic [HB_BITS-1:0] hb_i;
      logic [HB_BITS:0]   hb_q;

      // hb_q carries the odd flag in its top bit
      always_ff @(posedge phase_clk or negedge rst_n) begin
        if (!rst_n) begin
          phase <= '0;
        end else begin
          phase <= phase_wr;
        end
      end

      always_ff @(posedge hist_clk or negedge rst_n) begin
        if (!rst_n) begin
          hist <= '0;
        end else begin
          hist <= hist_wr;
        end
      end

      always_ff @(posedge hb_i_clk or negedge rst_n) begin
        if (!rst_n) begin
          hb_i <= '0;
        end else begin
          hb_i <= hb_wr[HB_BITS-1:0];
        end
      end

      always_ff @(posedge hb_q_clk or negedge rst_n) begin
        if (!rst_n) begin
          hb_q <= '0;
        end else begin
          hb_q <= hb_wr;
        end
      end

      assign phase_bank[n]  = phase;
      assign hist_i_bank[n] = hist[43:0];
      assign hist_q_bank[n] = hist[87:44];
      assign hb_i_bank[n]   = hb_i;
      assign hb_q_bank[n]   = hb_q;
    end
  endgenerate

  // nco
  logic signed [9:0] sine;
  logic signed [9:0] cosine;
  logic signed [9:0] sine_reg;
  logic signed [9:0] cosine_reg;
  logic              sine_clk;

  front_end_nco u_nco (
    .step  (phase_rd[23:16]),
    .sine  (sine),
    .cosine(cosine)
  );

  assign phase_wr = step[1] ? phase_rd + nco_freq[channel*24 +: 24] : '0;

  vimba_clock_gate u_sine_gate (
    .clk        (clk),
    .enable     (step[1]),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (sine_clk)
  );

  always_ff @(posedge sine_clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_reg   <= '0;
      cosine_reg <= '0;
    end else begin
      sine_reg   <= sine;
      cosine_reg <= cosine;
    end
  end

  // shared multiplier
  logic signed [14:0] mul_a;
  logic signed [9:0]  mul_b;
  logic signed [24:0] product;
  logic signed [14:0] horner;
  logic signed [13:0] c3_i;
  logic signed [13:0] c3_q;

  always_comb begin
    mul_a = horner;
    mul_b = $signed({2'b00, frac});
    if (step[2]) begin
      mul_a = 15'(in_i);
      mul_b = cosine_reg;
    end else if (step[3]) begin
      mul_a = 15'(in_q);
      mul_b = sine_reg;
    end else if (step[4]) begin
      mul_a = 15'(in_q);
      mul_b = cosine_reg;
    end else if (step[5]) begin
      mul_a = 15'(in_i);
      mul_b = sine_reg;
    end else if (step[7]) begin
      mul_a = 15'(c3_i);
    end else if (step[8]) begin
      mul_a = 15'(c3_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= mul_a * mul_b;
    end
  end

  // mixer accumulation
  logic signed [20:0] mix_acc;
  logic signed [20:0] mix_sum;
  logic signed [10:0] mix_i;
  logic signed [10:0] mix_q;
  logic               acc_clk;
  logic               mix_i_clk;

  assign mix_sum = step[4] ? mix_acc + 21'(product) : mix_acc - 21'(product);

  vimba_clock_gate u_acc_gate (
    .clk        (clk),
    .enable     (step[3] || step[5]),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (acc_clk)
  );

  vimba_clock_gate u_mix_i_gate (
    .clk        (clk),
    .enable     (step[4]),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (mix_i_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_acc <= '0;
    end else begin
      mix_acc <= 21'(product) + 21'sd256;
    end
  end

  always_ff @(posedge mix_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_i <= '0;
    end else begin
      mix_i <= 11'(mix_sum >>> 9);
    end
  end

  // interpolator window and coefficients, I in step 6 and Q in step 7
  logic signed [10:0] newest;
  logic [43:0]        history;
  logic signed [10:0] window [5];
  logic signed [11:0] c1;
  logic signed [14:0] c2;
  logic signed [13:0] c3;
  logic signed [11:0] q0x2;

  assign newest    = step[7] ? mix_q : mix_i;
  assign history   = step[7] ? hist_q_rd : hist_i_rd;
  assign window[0] = newest;
  assign window[1] = history[10:0];
  assign window[2] = history[21:11];
  assign window[3] = history[32:22];
  assign window[4] = history[43:33];

  front_end_farrow u_farrow (
    .qm  (offset ? window[1] : window[0]),
    .q0  (offset ? window[2] : window[1]),
    .q1  (offset ? window[3] : window[2]),
    .q2  (offset ? window[4] : window[3]),
    .c1  (c1),
    .c2  (c2),
    .c3  (c3),
    .q0x2(q0x2)
  );

  assign hist_wr = step[7] ? {hist_q_rd[32:0], mix_q, hist_i_rd[32:0], mix_i} : '0;

  logic signed [11:0] c1_i;
  logic signed [11:0] c1_q;
  logic signed [14:0] c2_i;
  logic signed [14:0] c2_q;
  logic signed [11:0] q0x2_i;
  logic signed [11:0] q0x2_q;
  logic               coef_i_clk;
  logic               coef_q_clk;

  vimba_clock_gate u_coef_i_gate (
    .clk        (clk),
    .enable     (step[6]),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (coef_i_clk)
  );

  vimba_clock_gate u_coef_q_gate (
    .clk        (clk),
    .enable     (step[7]),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (coef_q_clk)
  );

  always_ff @(posedge coef_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_q  <= '0;
      c1_i   <= '0;
      c2_i   <= '0;
      c3_i   <= '0;
      q0x2_i <= '0;
    end else begin
      mix_q  <= 11'(mix_sum >>> 9);
      c1_i   <= c1;
      c2_i   <= c2;
      c3_i   <= c3;
      q0x2_i <= q0x2;
    end
  end

  always_ff @(posedge coef_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      late_channel <= '0;
      c1_q         <= '0;
      c2_q         <= '0;
      c3_q         <= '0;
      q0x2_q       <= '0;
    end else begin
      late_channel <= channel;
      c1_q         <= c1;
      c2_q         <= c2;
      c3_q         <= c3;
      q0x2_q       <= q0x2;
    end
  end

  // horner steps
  logic signed [16:0] scaled_product;
  logic signed [16:0] addend;
  logic signed [16:0] horner_sum;
  logic signed [11:0] z_i;
  logic signed [11:0] z_q;
  logic               horner_clk;
  logic               z_i_clk;
  logic               z_q_clk;

  assign scaled_product = 17'(product >>> 8);

  always_comb begin
    addend = 17'(q0x2_q);
    if (step[8]) begin
      addend = 17'(c2_i);
    end else if (step[9]) begin
      addend = 17'(c2_q);
    end else if (step[10]) begin
      addend = 17'(c1_i);
    end else if (step[11]) begin
      addend = 17'(c1_q);
    end else if (step[12]) begin
      addend = 17'(q0x2_i);
    end
  end

  assign horner_sum = addend + scaled_product;

  vimba_clock_gate u_horner_gate (
    .clk        (clk),
    .enable     (step[8] || step[9] || step[10] || step[11]),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (horner_clk)
  );

  vimba_clock_gate u_z_i_gate (
    .clk        (clk),
    .enable     (step[12]),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (z_i_clk)
  );

  vimba_clock_gate u_z_q_gate (
    .clk        (clk),
    .enable     (step[13]),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (z_q_clk)
  );

  always_ff @(posedge horner_clk or negedge rst_n) begin
    if (!rst_n) begin
      horner <= '0;
    end else begin
      horner <= 15'(horner_sum);
    end
  end

  always_ff @(posedge z_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      z_i <= '0;
    end else begin
      z_i <= 12'(horner_sum);
    end
  end

  always_ff @(posedge z_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      z_q <= '0;
    end else begin
      z_q <= 12'(horner_sum);
    end
  end

  // half-band decimator, I in step 13 and Q in step 14
  logic               odd;
  logic signed [16:0] hb_out;
  logic signed [16:0] acc1_next;
  logic signed [16:0] acc2_next;
  logic signed [11:0] last_next;

  assign odd = hb_q_bank[late_channel][HB_BITS];

  front_end_halfband u_halfband (
    .odd      (odd),
    .z        (step[14] ? z_q : z_i),
    .acc1     (hb_rd[16:0]),
    .acc2     (hb_rd[33:17]),
    .last     (hb_rd[45:34]),
    .result   (hb_out),
    .acc1_next(acc1_next),
    .acc2_next(acc2_next),
    .last_next(last_next)
  );

  assign hb_wr = (step[13] || step[14]) ? {~odd, last_next, acc2_next, acc1_next} : '0;

  logic signed [16:0] result_i;
  logic signed [16:0] result_q;
  logic               result_valid;
  logic               result_i_clk;
  logic               result_q_clk;

  vimba_clock_gate u_result_i_gate (
    .clk        (clk),
    .enable     (step[13]),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (result_i_clk)
  );

  vimba_clock_gate u_result_q_gate (
    .clk        (clk),
    .enable     (step[14]),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (result_q_clk)
  );

  always_ff @(posedge result_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_i <= '0;
    end else begin
      result_i <= hb_out;
    end
  end

  always_ff @(posedge result_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_q <= '0;
    end else begin
      result_q <= hb_out;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= step[14] & odd;
    end
  end

  // output scaling
  logic [2:0]        channel_gain;
  logic signed [7:0] scaled_i;
  logic signed [7:0] scaled_q;
  logic              output_clk;

  assign channel_gain = gain[late_channel*3 +: 3];

  front_end_scale u_scale_i (
    .value (result_i),
    .gain  (channel_gain),
    .scaled(scaled_i)
  );

  front_end_scale u_scale_q (
    .value (result_q),
    .gain  (channel_gain),
    .scaled(scaled_q)
  );

  vimba_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (result_valid),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_channel <= '0;
      fe_i       <= '0;
      fe_q       <= '0;
    end else begin
      fe_channel <= late_channel;
      fe_i       <= scaled_i;
      fe_q       <= scaled_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_valid <= 1'b0;
    end else begin
      fe_valid <= result_valid;
    end
  end

  // the schedule needs 13 cycles between samples; in test mode the sample
  // flops run on clk and deliver faster, with no functional result expected
  property sample_spacing;
    @(posedge clk) disable iff (test_mode || !rst_n) smp_valid |-> (step[12:1] == '0);
  endproperty

  assert property (sample_spacing);

  // horner results stay within 15 bits
  property horner_range;
    @(posedge clk) disable iff (!rst_n) (step[8] || step[9] || step[10] || step[11]) |->
      (horner_sum[16:14] == '0 || horner_sum[16:14] == '1);
  endproperty

  assert property (horner_range);

endmodule
