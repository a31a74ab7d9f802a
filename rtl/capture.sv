module capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [7:0]  chan_en,
  input  logic [7:0]  chan_restart,
  input  logic [15:0] guard,
  input  logic        fe_valid,
  input  logic [2:0]  fe_channel,
  input  logic [7:0]  fe_i,
  input  logic [7:0]  fe_q,
  input  logic        acq_req_valid,
  input  logic [2:0]  acq_req_channel,
  input  logic        acq_req_restart,
  input  logic [9:0]  acq_req_phase,
  input  logic        align_valid,
  input  logic [2:0]  align_channel,
  input  logic [9:0]  align_pos,
  input  logic        slip_valid,
  input  logic [2:0]  slip_channel,
  input  logic        slip_late,
  input  logic        rel_valid,
  input  logic [2:0]  rel_channel,
  input  logic        rel_acq,
  output logic [7:0]  sym_ready,
  output logic [7:0]  sym_half,
  output logic [7:0]  acq_ready,
  output logic [7:0]  overrun,
  output logic [7:0]  capa_men,
  output logic [7:0]  capa_wen,
  output logic [8:0]  capa_addr,
  output logic [31:0] capa_din,
  output logic [31:0] capa_bm
);

  localparam logic [1:0] ACQ_IDLE = 2'd0;
  localparam logic [1:0] ACQ_WAIT = 2'd1;
  localparam logic [1:0] ACQ_RUN  = 2'd2;
  localparam logic [1:0] ACQ_DONE = 2'd3;

  // sample register
  logic       sample_valid;
  logic [2:0] sample_channel;
  logic [7:0] sample_i;
  logic [7:0] sample_q;
  logic       sample_clk;

  vimba_clock_gate u_sample_gate (
    .clk        (clk),
    .enable     (fe_valid),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (sample_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= fe_valid;
    end
  end

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_channel <= '0;
      sample_i       <= '0;
      sample_q       <= '0;
    end else begin
      sample_channel <= fe_channel;
      sample_i       <= fe_i;
      sample_q       <= fe_q;
    end
  end

  // channel state
  logic [9:0] cnt       [8];
  logic [1:0] step      [8];
  logic [1:0] acq       [8];
  logic [9:0] acq_index [8];
  logic [7:0] aligned;
  logic [7:0] armed;
  logic [7:0] filling;
  logic [7:0] fill_half;
  logic [1:0] ready     [8];
  logic [7:0] half;

  // sample engine for the registered sample's channel
  logic [1:0] s_guard;
  logic [7:0] s_g;
  logic [9:0] s_n;
  logic [9:0] s_c;
  logic [1:0] s_step;
  logic [10:0] s_sum;
  logic       s_ends;
  logic [9:0] s_cnt;
  logic [1:0] s_acq;
  logic [9:0] s_acq_index;
  logic       s_acq_start;
  logic       s_acq_run;
  logic [9:0] s_acq_write;
  logic       s_symbols;
  logic       s_useful;
  logic       s_first;
  logic [1:0] s_ready;
  logic       s_start_fill;
  logic       s_overrun;
  logic       s_fill_half;
  logic       s_filling_now;
  logic       s_write_symbol;
  logic       s_complete;
  logic       s_armed;
  logic       s_filling;
  logic [1:0] s_ready_next;
  logic       s_half;
  logic [8:0] s_index;
  logic       s_write;
  logic [8:0] s_addr;
  logic       s_lane;

  assign s_guard = guard[sample_channel*2 +: 2];
  assign s_g     = 8'd16 << s_guard;
  assign s_n     = 10'd512 + 10'(s_g);
  assign s_c     = cnt[sample_channel];
  assign s_step  = step[sample_channel];
  assign s_sum   = 11'(s_c) + 11'(s_step);
  assign s_ends  = s_sum >= 11'(s_n);
  assign s_cnt   = s_ends ? 10'(s_sum - 11'(s_n)) : 10'(s_sum);

  // acquisition
  assign s_acq       = acq[sample_channel];
  assign s_acq_index = acq_index[sample_channel];
  assign s_acq_start = (s_acq == ACQ_WAIT) && (s_c == s_acq_index);
  assign s_acq_run   = (s_acq == ACQ_RUN) || s_acq_start;
  assign s_acq_write = s_acq_start ? 10'd0 : s_acq_index;

  // symbol halves
  assign s_symbols      = (s_acq == ACQ_IDLE) && aligned[sample_channel];
  assign s_useful       = s_c >= 10'(s_g);
  assign s_first        = s_symbols && s_useful && armed[sample_channel];
  assign s_ready        = ready[sample_channel];
  assign s_start_fill   = s_first && (s_ready != 2'b11);
  assign s_overrun      = s_first && (s_ready == 2'b11);
  assign s_fill_half    = s_start_fill ? s_ready[0] : fill_half[sample_channel];
  assign s_filling_now  = s_symbols && (s_start_fill || filling[sample_channel]);
  assign s_write_symbol = s_useful && s_filling_now;
  assign s_complete     = s_ends && s_filling_now;
  assign s_armed        = s_symbols ? (!s_useful || (armed[sample_channel] && !s_first)) : armed[sample_channel];
  assign s_filling      = s_symbols ? (s_filling_now && !s_ends) : filling[sample_channel];
  assign s_ready_next   = s_complete ? (s_ready | (2'b01 << s_fill_half)) : s_ready;
  assign s_half         = (s_complete && s_ready == 2'b00) ? s_fill_half : half[sample_channel];
  assign s_index        = 9'(s_c - 10'(s_g));

  assign s_write = sample_valid && chan_en[sample_channel] && (s_acq_run || s_write_symbol);
  assign s_addr  = s_acq_run ? s_acq_write[9:1] : {s_fill_half, s_index[8:1]};
  assign s_lane  = s_acq_run ? s_acq_write[0] : s_index[0];

  // alignment, combined with a sample of the same channel in this cycle
  logic [1:0]  a_guard;
  logic [9:0]  a_n;
  logic        a_same;
  logic signed [11:0] a_diff;
  logic [9:0]  a_cnt;

  assign a_guard = guard[align_channel*2 +: 2];
  assign a_n     = 10'd512 + 10'(8'd16 << a_guard);
  assign a_same  = sample_valid && (sample_channel == align_channel);
  assign a_diff  = $signed({2'b00, cnt[align_channel]}) + $signed({10'd0, a_same ? step[align_channel] : 2'd0})
                 - $signed({2'b00, align_pos});

  always_comb begin
    if (a_diff < 0) begin
      a_cnt = 10'(a_diff + $signed({2'b00, a_n}));
    end else if (a_diff >= $signed({2'b00, a_n})) begin
      a_cnt = 10'(a_diff - $signed({2'b00, a_n}));
    end else begin
      a_cnt = 10'(a_diff);
    end
  end

  // per-channel update: sample, release, alignment, acquisition request, slip
  genvar n;
  generate
    for (n = 0; n < 8; n++) begin : g_channel
      logic here_sample;
      logic here_release;
      logic here_align;
      logic here_acq;
      logic here_slip;

      assign here_sample  = sample_valid && sample_channel == n;
      assign here_release = rel_valid && rel_channel == n;
      assign here_align   = align_valid && align_channel == n;
      assign here_acq     = acq_req_valid && acq_req_channel == n;
      assign here_slip    = slip_valid && slip_channel == n;

      logic [9:0] cnt_next;
      logic [1:0] step_next;
      logic [1:0] acq_next;
      logic [9:0] acq_index_next;
      logic       aligned_next;
      logic       armed_next;
      logic       filling_next;
      logic       fill_half_next;
      logic [1:0] ready_next;
      logic       half_next;
      logic       channel_clk;

      always_comb begin
        cnt_next       = cnt[n];
        step_next      = step[n];
        acq_next       = acq[n];
        acq_index_next = acq_index[n];
        aligned_next   = aligned[n];
        armed_next     = armed[n];
        filling_next   = filling[n];
        fill_half_next = fill_half[n];
        ready_next     = ready[n];
        half_next      = half[n];

        if (here_sample) begin
          cnt_next       = s_cnt;
          step_next      = 2'd1;
          armed_next     = s_armed;
          filling_next   = s_filling;
          fill_half_next = s_fill_half;
          ready_next     = s_ready_next;
          half_next      = s_half;
          if (s_acq_run) begin
            acq_next       = (s_acq_write == 10'd1023) ? ACQ_DONE : ACQ_RUN;
            acq_index_next = s_acq_write + 10'd1;
          end
        end

        if (here_release) begin
          if (rel_acq) begin
            if (acq_next == ACQ_DONE) begin
              acq_next = ACQ_IDLE;
            end
          end else if (ready_next[half_next]) begin
            ready_next[half_next] = 1'b0;
            if (ready_next[!half_next]) begin
              half_next = !half_next;
            end
          end
        end

        if (here_align) begin
          cnt_next     = a_cnt;
          aligned_next = 1'b1;
          armed_next   = 1'b0;
          filling_next = 1'b0;
        end

        // a restart drops the capture in hand before its new request comes
        if (chan_restart[n]) begin
          acq_next = ACQ_IDLE;
        end

        if (here_acq) begin
          if (acq_req_restart) begin
            cnt_next       = '0;
            acq_next       = ACQ_RUN;
            acq_index_next = '0;
            aligned_next   = 1'b0;
          end else begin
            acq_next       = ACQ_WAIT;
            acq_index_next = acq_req_phase;
          end
          armed_next   = 1'b0;
          filling_next = 1'b0;
          ready_next   = 2'b00;
        end

        if (here_slip) begin
          step_next = slip_late ? 2'd0 : 2'd2;
        end
      end

      // the state holds between the channel's own events
      vimba_clock_gate u_channel_gate (
        .clk        (clk),
        .enable     (here_sample || here_release || here_align || here_acq || here_slip || chan_restart[n]
                     || !chan_en[n]),
        .rst_n      (rst_n),
        .test_enable(test_mode),
        .clk_gated  (channel_clk)
      );

      // the channel's registers, behind its own gate
      logic [9:0] channel_cnt;
      logic [1:0] channel_step;
      logic [1:0] channel_acq;
      logic [9:0] channel_acq_index;
      logic       channel_aligned;
      logic       channel_armed;
      logic       channel_filling;
      logic       channel_fill_half;
      logic [1:0] channel_ready;
      logic       channel_half;

      always_ff @(posedge channel_clk or negedge rst_n) begin
        if (!rst_n) begin
          channel_cnt       <= '0;
          channel_step      <= 2'd1;
          channel_acq       <= ACQ_IDLE;
          channel_acq_index <= '0;
          channel_aligned   <= 1'b0;
          channel_armed     <= 1'b0;
          channel_filling   <= 1'b0;
          channel_fill_half <= 1'b0;
          channel_ready     <= 2'b00;
          channel_half      <= 1'b0;
        end else if (!chan_en[n]) begin
          channel_cnt       <= '0;
          channel_step      <= 2'd1;
          channel_acq       <= ACQ_IDLE;
          channel_acq_index <= '0;
          channel_aligned   <= 1'b0;
          channel_armed     <= 1'b0;
          channel_filling   <= 1'b0;
          channel_fill_half <= 1'b0;
          channel_ready     <= 2'b00;
          channel_half      <= 1'b0;
        end else begin
          channel_cnt       <= cnt_next;
          channel_step      <= step_next;
          channel_acq       <= acq_next;
          channel_acq_index <= acq_index_next;
          channel_aligned   <= aligned_next;
          channel_armed     <= armed_next;
          channel_filling   <= filling_next;
          channel_fill_half <= fill_half_next;
          channel_ready     <= ready_next;
          channel_half      <= half_next;
        end
      end

      assign cnt[n]       = channel_cnt;
      assign step[n]      = channel_step;
      assign acq[n]       = channel_acq;
      assign acq_index[n] = channel_acq_index;
      assign aligned[n]   = channel_aligned;
      assign armed[n]     = channel_armed;
      assign filling[n]   = channel_filling;
      assign fill_half[n] = channel_fill_half;
      assign ready[n]     = channel_ready;
      assign half[n]      = channel_half;

      assign sym_ready[n] = ready[n] != 2'b00;
      assign sym_half[n]  = half[n];
      assign acq_ready[n] = acq[n] == ACQ_DONE;
    end
  endgenerate

  // port A registers and overrun pulses
  logic port_clk;

  vimba_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (s_write),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (port_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capa_men <= '0;
      capa_wen <= '0;
      overrun  <= '0;
    end else begin
      capa_men <= s_write ? (8'd1 << sample_channel) : 8'd0;
      capa_wen <= s_write ? (8'd1 << sample_channel) : 8'd0;
      overrun  <= (sample_valid && chan_en[sample_channel] && s_overrun) ? (8'd1 << sample_channel) : 8'd0;
    end
  end

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      capa_addr <= '0;
      capa_din  <= '0;
      capa_bm   <= '0;
    end else begin
      capa_addr <= s_addr;
      capa_din  <= {sample_i, sample_q, sample_i, sample_q};
      capa_bm   <= s_lane ? 32'hffff_0000 : 32'h0000_ffff;
    end
  end

endmodule
