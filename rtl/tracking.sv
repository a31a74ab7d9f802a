module tracking (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic [7:0]      chan_en,
  input  logic [15:0]     guard,
  input  logic            sample_restart,
  input  logic [7:0]      wd_restart,

  input  logic            fft_done,
  input  logic [2:0]      fft_done_channel,
  output logic            trk_rd_req,
  output logic [8:0]      trk_rd_bin,
  input  logic            trk_rd_valid,
  input  logic [31:0]     trk_rd_data,
  output logic            trk_release,

  input  logic            acq_done,
  input  logic [2:0]      acq_done_channel,
  input  logic [9:0]      acq_pos,
  input  logic [23:0]     acq_corr_re,
  input  logic [23:0]     acq_corr_im,
  input  logic [23:0]     acq_power,

  output logic            acq_req_valid,
  output logic [2:0]      acq_req_channel,
  output logic            acq_req_restart,
  output logic [9:0]      acq_req_phase,
  output logic            align_valid,
  output logic [2:0]      align_channel,
  output logic [9:0]      align_pos,
  output logic            slip_valid,
  output logic [2:0]      slip_channel,
  output logic            slip_late,

  output logic [8*24-1:0] nco_freq,
  output logic [8*9-1:0]  timing_mu,

  output logic            ps_men,
  output logic            ps_wen,
  output logic [5:0]      ps_addr,
  output logic [63:0]     ps_din,
  output logic [63:0]     ps_bm,
  input  logic [63:0]     ps_dout,

  output logic            tp_valid,
  output logic [2:0]      tp_channel,
  output logic [4*16-1:0] tp_re,
  output logic [7:0]      chan_lock,
  output logic [7:0]      chan_restart,
  output logic [8*4-1:0]  chan_state
);

  localparam logic [3:0] OFF = 4'd0;
  localparam logic [3:0] ACQ1 = 4'd1;
  localparam logic [3:0] WAIT1 = 4'd2;
  localparam logic [3:0] ACQ2 = 4'd3;
  localparam logic [3:0] WAIT2 = 4'd4;
  localparam logic [3:0] SRCH = 4'd5;
  localparam logic [3:0] SETL = 4'd6;
  localparam logic [3:0] TRACK = 4'd7;
  localparam logic [3:0] LOCK = 4'd8;

  localparam logic [8:0] CARRIER [16] = '{9'd70, 9'd133, 9'd233, 9'd410, 9'd10, 9'd28,
                                          9'd161, 9'd191, 9'd277, 9'd316, 9'd335, 9'd425,
                                          9'd0, 9'd0, 9'd0, 9'd0};

  localparam logic [1:0] TAG_DIFF = 2'd0;
  localparam logic [1:0] TAG_TP = 2'd1;
  localparam logic [1:0] TAG_SQUARE = 2'd2;
  localparam logic [1:0] TAG_CROSS = 2'd3;

  // a full step of the capture comparison keeps its sum within this bound
  localparam logic signed [29:0] COMPARE_LIMIT = 30'sd33554432;
  localparam logic signed [29:0] COMPARE_FLOOR = -30'sd33554432;

  typedef enum logic [4:0] {
    IDLE,
    ACQ_FIRST6,
    ACQ_FIRST7,
    ACQ_READ7,
    ACQ_LOAD7,
    ACQ_LOAD6,
    ACQ_COMPARE,
    ACQ_ANGLE,
    ACQ_END,
    SEARCH_OFFSET,
    SEARCH_SET,
    SEARCH_END,
    SCALE,
    DIFF,
    DIFF_DRAIN,
    ANGLE,
    TP,
    PILOT,
    PHI,
    COPY,
    COMMIT,
    SETTLE,
    RELEASE
  } phase_t;

  // per-channel registers
  logic [3:0]  state [8];
  logic [23:0] nco [8];
  logic [8:0]  mu [8];
  logic        valid [8];
  logic [7:0]  aborted;
  logic [7:0]  restart;
  logic [7:0]  request_take;
  logic [7:0]  clear;
  logic [7:0]  nco_take;
  logic [7:0]  timing_take;

  // waiting events
  logic        fft_pending;
  logic [2:0]  fft_channel;
  logic        acq_pending;
  logic [2:0]  acq_channel;
  logic [9:0]  acq_pos_held;
  logic [23:0] acq_re_held;
  logic [23:0] acq_im_held;
  logic [23:0] acq_power_held;

  // lock counters and pilot set of the channel in service, kept in the pilot store between symbols
  logic [1:0]         set_index;
  logic [1:0]         good;
  logic [2:0]         bad;
  logic [3:0]         fail;

  // sequencer
  phase_t             phase;
  logic               was_busy;
  logic [2:0]         current;
  logic [5:0]         issue_item;
  logic [5:0]         issue_group;
  logic [2:0]         cadence;
  logic [5:0]         valid_item;
  logic [5:0]         valid_group;
  logic [5:0]         result_count;
  logic [5:0]         square_count;
  logic [5:0]         cross_count;
  logic [2:0]         ps_stage;
  logic [14:0]        or_mask;
  logic [3:0]         exponent;
  logic signed [29:0] acc_re;
  logic signed [29:0] acc_im;
  logic signed [11:0] pt_re [4];
  logic signed [11:0] pt_im [4];
  logic signed [11:0] square_re [2];
  logic signed [11:0] square_im [2];
  logic signed [15:0] theta;
  logic               search_valid;
  logic [15:0]        search_magnitude;
  logic [21:0]        group_sum;
  logic [21:0]        best_sum;
  logic signed [5:0]  best_offset;
  logic [1:0]         best_set;
  logic               take_second;
  logic [9:0]         first_across;
  logic [9:0]         second_start;
  logic               starts_agree;
  logic               first_visible;
  logic               second_visible;
  logic               retry;
  logic               strength_of_first;
  logic [23:0]        strength_magnitude;
  logic [25:0]        strength_power;
  logic               first_strong;
  logic               second_strong;
  logic               spread_valid;
  logic [19:0]        spread;
  logic [19:0]        q_large;
  logic [18:0]        q_small;
  logic [20:0]        q_magnitude;
  logic               present;

  // submodule ports
  logic               cmult_issue;
  logic [1:0]         cmult_tag;
  logic [3:0]         cmult_exponent;
  logic signed [15:0] cmult_a_re;
  logic signed [15:0] cmult_a_im;
  logic signed [15:0] cmult_b_re;
  logic signed [15:0] cmult_b_im;
  logic               cmult_ready;
  logic               cmult_valid;
  logic [1:0]         cmult_result_tag;
  logic signed [24:0] cmult_re;
  logic signed [24:0] cmult_im;
  logic               cordic_start;
  logic signed [29:0] cordic_x;
  logic signed [29:0] cordic_y;
  logic               cordic_done;
  logic signed [15:0] cordic_angle;
  logic signed [11:0] cordic_xn;
  logic signed [11:0] cordic_yn;

  // combinational helpers
  logic [31:0]        ps_half;
  logic               product_read;
  logic [15:0]        magnitude_re;
  logic [15:0]        magnitude_im;
  logic [14:0]        abs_i;
  logic [14:0]        abs_q;
  logic [15:0]        magnitude;
  logic [3:0]         leading_one;
  logic [8:0]         issue_carrier;
  logic signed [5:0]  issue_offset;
  logic [8:0]         issue_bin;
  logic [1:0]         guard_code;
  logic [9:0]         symbol_length;
  logic [9:0]         half_symbol;
  logic [9:0]         last_position;
  logic [9:0]         start_tolerance;
  logic [9:0]         first_pos;
  logic [10:0]        first_sum;
  logic [10:0]        second_sum;
  logic signed [10:0] start_gap;
  logic [23:0]        strength_re;
  logic [23:0]        strength_im;
  logic [22:0]        strength_re_abs;
  logic [22:0]        strength_im_abs;
  logic [23:0]        strength_base;
  logic [19:0]        q_re_abs;
  logic [19:0]        q_im_abs;
  logic [24:0]        compare_magnitude;
  logic               compare_take;
  logic               acc_negate;
  logic signed [29:0] acc_base;
  logic signed [29:0] acc_addend;
  logic signed [29:0] acc_re_sum;
  logic signed [29:0] acc_im_sum;
  logic [4:0]         compare_bit;
  logic [31:0]        power_first;
  logic [31:0]        power_second;
  logic signed [29:0] compare_sum;
  logic signed [11:0] square_next_re;
  logic signed [11:0] square_next_im;
  logic [15:0]        soft_values [4];

  // loads of the sequencer's banks
  logic               control_enable;
  logic               read_issue;
  logic               stage_start;
  logic               search_next;
  logic               spread_next;
  logic               group_end;
  logic               scale_end;
  logic               tp_end;
  logic               compare_step;
  logic               power_load;
  logic               product_sum;
  logic               store_full;
  logic [63:0]        store_word;
  logic               upper_load;
  logic               lower_load;

  tracking_cmult u_cmult (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .issue       (cmult_issue),
    .tag         (cmult_tag),
    .exponent    (cmult_exponent),
    .a_re        (cmult_a_re),
    .a_im        (cmult_a_im),
    .b_re        (cmult_b_re),
    .b_im        (cmult_b_im),
    .ready       (cmult_ready),
    .result_valid(cmult_valid),
    .result_tag  (cmult_result_tag),
    .result_re   (cmult_re),
    .result_im   (cmult_im)
  );

  tracking_cordic u_cordic (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .start    (cordic_start),
    .x_in     (cordic_x),
    .y_in     (cordic_y),
    .done     (cordic_done),
    .angle    (cordic_angle),
    .x_norm   (cordic_xn),
    .y_norm   (cordic_yn)
  );

  // outputs of the channel registers
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      nco_freq[n*24 +: 24] = nco[n];
      timing_mu[n*9 +: 9] = mu[n];
      chan_state[n*4 +: 4] = state[n];
      chan_lock[n] = (state[n] == LOCK);
    end
    for (int n = 0; n < 4; n++) begin
      tp_re[n*16 +: 16] = soft_values[n];
    end
  end

  assign ps_bm = {64{ps_wen}};

  assign guard_code = guard[current*2 +: 2];
  assign symbol_length = 10'd512 + (10'd16 << guard_code);
  assign half_symbol = 10'd256 + (10'd8 << guard_code);
  assign last_position = 10'd1023 - symbol_length;
  assign start_tolerance = 10'd4 << guard_code;

  // magnitudes with the one's complement for negative values, of read data or of a product >>> 9
  assign product_read = (phase == DIFF) || (phase == DIFF_DRAIN);
  assign magnitude_re = product_read ? cmult_re[24:9] : trk_rd_data[31:16];
  assign magnitude_im = product_read ? cmult_im[24:9] : trk_rd_data[15:0];
  assign abs_i = magnitude_re[15] ? ~magnitude_re[14:0] : magnitude_re[14:0];
  assign abs_q = magnitude_im[15] ? ~magnitude_im[14:0] : magnitude_im[14:0];
  assign magnitude = (abs_i > abs_q) ? {1'b0, abs_i} + {2'b0, abs_q[14:1]} : {1'b0, abs_q} + {2'b0, abs_i[14:1]};

  always_comb begin
    leading_one = 4'd0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (or_mask[bit_index]) begin
        leading_one = 4'(bit_index);
      end
    end
  end

  // the macro keeps its read data until the next read, so the pilot store output is used in place
  assign ps_half = valid_item[0] ? ps_dout[63:32] : ps_dout[31:0];

  // read address of the issuing phase
  always_comb begin
    issue_offset = 6'sd0;
    issue_carrier = CARRIER[issue_item[3:0]];
    case (phase)
      SEARCH_OFFSET: begin
        issue_offset = 6'(issue_group) - 6'sd16;
      end
      SEARCH_SET: begin
        issue_offset = best_offset;
        issue_carrier = 9'(issue_group[1:0]) * 9'd3 + 9'(issue_item) * 9'd12;
      end
      PILOT: begin
        issue_carrier = 9'(set_index) * 9'd3 + 9'(issue_item) * 9'd12;
      end
      default: begin
      end
    endcase
    issue_bin = issue_carrier + 9'd296 + 9'(issue_offset);
  end

  function automatic logic [24:0] absolute(input logic [23:0] value);
    logic signed [24:0] wide;
    wide = 25'($signed(value));
    return value[23] ? 25'(-wide) : 25'(wide);
  endfunction

  // capture choice, one bit of each power per two cycles, most significant first. power1 waits in
  // acc_im, and the first result stays at the pilot store output.
  assign compare_bit = 5'd23 - issue_item[4:0];
  assign power_first = {2'd0, acc_im};
  assign power_second = {8'd0, acq_power_held};
  assign compare_magnitude = cadence[0] ? absolute(ps_dout[63:40]) + absolute(ps_dout[39:16])
                                        : absolute(acq_re_held) + absolute(acq_im_held);
  assign compare_take = cadence[0] ? power_second[compare_bit] : power_first[compare_bit];

  // guard starts of both captures in counts of capture 1
  assign first_pos = ps_dout[15:6];
  assign first_sum = 11'(first_pos) + 11'(half_symbol);
  assign second_sum = 11'(acq_pos_held) + 11'(half_symbol);
  assign start_gap = $signed({1'b0, first_pos}) - $signed({1'b0, second_start});

  // strength of each correlation, 4 mag(C) against 3 power, one capture per cycle
  assign strength_re = cadence[0] ? ps_dout[63:40] : acq_re_held;
  assign strength_im = cadence[0] ? ps_dout[39:16] : acq_im_held;
  assign strength_base = cadence[0] ? acc_im[23:0] : acq_power_held;
  assign strength_re_abs = strength_re[23] ? ~strength_re[22:0] : strength_re[22:0];
  assign strength_im_abs = strength_im[23] ? ~strength_im[22:0] : strength_im[22:0];

  // signal presence from q >>> 9
  assign q_re_abs = acc_re[29] ? ~acc_re[28:9] : acc_re[28:9];
  assign q_im_abs = acc_im[29] ? ~acc_im[28:9] : acc_im[28:9];

  // one adder for acc_re serves the capture choice and the sums of products
  always_comb begin
    acc_negate = (cmult_result_tag == TAG_DIFF) && cmult_re[24];
    acc_base = acc_re;
    acc_addend = 30'(cmult_re);
    if (phase == ACQ_COMPARE) begin
      acc_negate = cadence[0];
      acc_base = cadence[0] ? acc_re : acc_re <<< 1;
      acc_addend = compare_take ? 30'(compare_magnitude) : 30'd0;
    end
    acc_re_sum = acc_base + (acc_addend ^ {30{acc_negate}}) + 30'(acc_negate);
    acc_im_sum = acc_im + (30'(cmult_im) ^ {30{acc_negate}}) + 30'(acc_negate);
    compare_sum = acc_re_sum;
    if (cadence[0] && acc_re_sum[29:25] != {5{acc_re_sum[29]}}) begin
      compare_sum = acc_re_sum[29] ? COMPARE_FLOOR : COMPARE_LIMIT;
    end
  end

  // vector of the running angle
  always_comb begin
    if (phase == ACQ_ANGLE) begin
      cordic_x = take_second ? 30'($signed(acq_re_held)) : 30'($signed(ps_dout[63:40]));
      cordic_y = take_second ? 30'($signed(acq_im_held)) : 30'($signed(ps_dout[39:16]));
    end else begin
      cordic_x = acc_re;
      cordic_y = acc_im;
    end
  end

  // saturation of product results by their sign bits
  function automatic logic signed [11:0] narrow_pt(input logic signed [14:0] value);
    return (value[14:11] == {4{value[14]}}) ? value[11:0] : {value[14], {11{!value[14]}}};
  endfunction

  function automatic logic signed [11:0] narrow_square(input logic signed [13:0] value);
    return (value[13:11] == {3{value[13]}}) ? value[11:0] : {value[13], {11{!value[13]}}};
  endfunction

  function automatic logic signed [15:0] narrow_tp(input logic signed [17:0] value);
    return (value[17:15] == {3{value[17]}}) ? value[15:0] : {value[17], {15{!value[17]}}};
  endfunction

  assign square_next_re = narrow_square(cmult_re[24:11]);
  assign square_next_im = narrow_square(cmult_im[24:11]);

  // differential and square products start on read data, which is spaced so that the multiplier is
  // free. Cross products and soft values take the gaps.
  always_comb begin
    cmult_issue = 1'b0;
    cmult_tag = TAG_DIFF;
    cmult_exponent = exponent;
    cmult_a_re = $signed(trk_rd_data[31:16]);
    cmult_a_im = $signed(trk_rd_data[15:0]);
    cmult_b_re = $signed(ps_half[31:16]);
    cmult_b_im = $signed(ps_half[15:0]);
    if (trk_rd_valid && (phase == DIFF || phase == DIFF_DRAIN)) begin
      cmult_issue = 1'b1;
    end else if (trk_rd_valid && phase == PILOT) begin
      cmult_issue = 1'b1;
      cmult_tag = TAG_SQUARE;
      cmult_b_re = $signed(trk_rd_data[31:16]);
      cmult_b_im = $signed(trk_rd_data[15:0]);
    end else if (phase == PILOT && cadence == 3'd0 && cross_count + 6'd1 < square_count) begin
      cmult_issue = 1'b1;
      cmult_tag = TAG_CROSS;
      cmult_exponent = 4'd9;
      cmult_a_re = 16'(square_re[0]);
      cmult_a_im = 16'(square_im[0]);
      cmult_b_re = 16'(square_re[1]);
      cmult_b_im = 16'(square_im[1]);
    end else if (phase == TP && issue_item < 6'd4 && cmult_ready) begin
      cmult_issue = 1'b1;
      cmult_tag = TAG_TP;
      cmult_exponent = 4'd9;
      cmult_a_re = 16'(pt_re[issue_item[1:0]]);
      cmult_a_im = 16'(pt_im[issue_item[1:0]]);
      cmult_b_re = 16'(cordic_xn);
      cmult_b_im = 16'(cordic_yn);
    end
  end

  // every product starts on a free multiplier
  assert property (@(posedge clk) disable iff (!rst_n) cmult_issue |-> cmult_ready);

  // commit values of a tracked symbol
  logic signed [10:0] step;
  logic signed [10:0] mu_wide;
  logic [8:0]         mu_next;
  logic               slip_now;
  logic               slip_direction;
  logic               theta_good;
  logic [2:0]         good_next;
  logic [3:0]         bad_next;
  logic [4:0]         fail_next;
  logic [3:0]         state_next;
  logic [1:0]         good_keep;
  logic [2:0]         bad_keep;
  logic [3:0]         fail_keep;
  logic               fail_restart;
  logic [23:0]        nco_step;
  logic [23:0]        nco_next;

  always_comb begin
    if (cordic_angle[15:13] == {3{cordic_angle[15]}}) begin
      step = cordic_angle[15:5];
    end else begin
      step = {{3{cordic_angle[15]}}, {8{!cordic_angle[15]}}};
    end
    mu_wide = $signed({2'b00, mu[current]}) - step;
    slip_now = 1'b0;
    slip_direction = 1'b0;
    mu_next = mu_wide[8:0];
    if (mu_wide >= 11'sd512) begin
      slip_now = 1'b1;
      mu_next = 9'(mu_wide - 11'sd512);
    end else if (mu_wide < 11'sd0) begin
      slip_now = 1'b1;
      slip_direction = 1'b1;
      mu_next = 9'(mu_wide + 11'sd512);
    end

    case (phase)
      ACQ_END: begin
        nco_step = -24'(cordic_angle >>> 2);
      end
      SEARCH_END: begin
        nco_step = {{4{best_offset[5]}}, best_offset, 14'd0};
      end
      default: begin
        nco_step = valid[current] ? 24'(theta >>> 4) : 24'd0;
      end
    endcase
    nco_next = nco[current] + nco_step;

    theta_good = valid[current] && present && (theta < 16'sd4096) && (theta > -16'sd4096);
    good_next = {1'b0, good};
    bad_next = {1'b0, bad};
    fail_next = {1'b0, fail};
    state_next = state[current];
    fail_restart = 1'b0;
    if (state[current] == TRACK) begin
      if (valid[current]) begin
        good_next = theta_good ? {1'b0, good} + 3'd1 : 3'd0;
      end
      if (good_next == 3'd4) begin
        state_next = LOCK;
        good_next = 3'd0;
        bad_next = 4'd0;
        fail_next = 5'd0;
      end else begin
        fail_next = {1'b0, fail} + 5'd1;
        fail_restart = (fail_next == 5'd16);
      end
    end else begin
      bad_next = theta_good ? 4'd0 : {1'b0, bad} + 4'd1;
      if (bad_next == 4'd8) begin
        state_next = TRACK;
        good_next = 3'd0;
        bad_next = 4'd0;
        fail_next = 5'd0;
      end
    end
    good_keep = good_next[1:0];
    bad_keep = bad_next[2:0];
    fail_keep = fail_next[3:0];
  end

  // restarts and capture requests
  logic       commit;
  logic [2:0] request_channel;
  logic       request_found;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      restart[n] = chan_en[n] && (state[n] == OFF || sample_restart || wd_restart[n]
                                  || (phase == COMMIT && current == 3'(n) && !aborted[n] && fail_restart)
                                  || (phase == ACQ_END && current == 3'(n) && !aborted[n] && retry));
    end
    request_found = 1'b0;
    request_channel = 3'd0;
    for (int n = 7; n >= 0; n--) begin
      if ((state[n] == ACQ1 || state[n] == ACQ2) && !restart[n]) begin
        request_found = 1'b1;
        request_channel = 3'(n);
      end
    end
    request_take = '0;
    if (request_found) begin
      request_take[request_channel] = 1'b1;
    end
  end

  assign commit = !aborted[current];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_req_valid <= 1'b0;
      chan_restart <= 8'd0;
    end else begin
      acq_req_valid <= request_found;
      chan_restart <= restart;
    end
  end

  logic request_clk;

  vimba_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (request_found),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_req_channel <= 3'd0;
      acq_req_restart <= 1'b0;
      acq_req_phase <= 10'd0;
    end else begin
      acq_req_channel <= request_channel;
      acq_req_restart <= (state[request_channel] == ACQ1);
      acq_req_phase <= (state[request_channel] == ACQ1) ? 10'd0
                       : 10'd256 + (10'd8 << guard[request_channel*2 +: 2]);
    end
  end

  // channel registers
  logic state_enable;
  logic state_clk;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      clear[n] = !chan_en[n] || restart[n];
      nco_take[n] = (current == 3'(n)) && commit && (phase inside {ACQ_END, SEARCH_END, COMMIT});
      timing_take[n] = (current == 3'(n)) && commit && (phase == COMMIT);
    end
  end

  assign state_enable = (clear != 8'd0) || request_found
                        || (phase inside {ACQ_FIRST7, ACQ_END, SEARCH_END, SETTLE, COMMIT})
                        || (phase == IDLE && (acq_pending || fft_pending));

  vimba_clock_gate u_state_gate (
    .clk        (clk),
    .enable     (state_enable),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 8; n++) begin
        state[n] <= OFF;
      end
      aborted <= 8'd0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        if (clear[n]) begin
          state[n] <= chan_en[n] ? ACQ1 : OFF;
          aborted[n] <= 1'b1;
        end else if (current == 3'(n) && commit
                     && phase inside {ACQ_FIRST7, ACQ_END, SEARCH_END, SETTLE, COMMIT}) begin
          case (phase)
            ACQ_FIRST7: begin
              state[n] <= ACQ2;
            end
            ACQ_END: begin
              state[n] <= SRCH;
            end
            SEARCH_END: begin
              state[n] <= SETL;
            end
            SETTLE: begin
              state[n] <= TRACK;
            end
            default: begin
              state[n] <= state_next;
            end
          endcase
        end else if (request_take[n]) begin
          state[n] <= (state[n] == ACQ1) ? WAIT1 : WAIT2;
        end
        if (phase == IDLE && !restart[n] && chan_en[n]
            && ((acq_pending && acq_channel == 3'(n)) || (!acq_pending && fft_pending && fft_channel == 3'(n)))) begin
          aborted[n] <= 1'b0;
        end
      end
    end
  end

  // the loop values of a channel load on its clear and its own commits
  for (genvar k = 0; k < 8; k++) begin : g_channel
    logic        nco_clk;
    logic        timing_clk;
    logic [23:0] channel_nco;
    logic [8:0]  channel_mu;
    logic        channel_valid;

    vimba_clock_gate u_nco_gate (
      .clk        (clk),
      .enable     (clear[k] || nco_take[k]),
      .rst_n      (rst_n),
      .test_enable(test_mode),
      .clk_gated  (nco_clk)
    );

    vimba_clock_gate u_timing_gate (
      .clk        (clk),
      .enable     (clear[k] || timing_take[k]),
      .rst_n      (rst_n),
      .test_enable(test_mode),
      .clk_gated  (timing_clk)
    );

    always_ff @(posedge nco_clk or negedge rst_n) begin
      if (!rst_n) begin
        channel_nco <= 24'd0;
      end else begin
        channel_nco <= clear[k] ? 24'd0 : nco_next;
      end
    end

    always_ff @(posedge timing_clk or negedge rst_n) begin
      if (!rst_n) begin
        channel_mu <= 9'd256;
        channel_valid <= 1'b0;
      end else begin
        channel_mu <= clear[k] ? 9'd256 : mu_next;
        channel_valid <= !clear[k];
      end
    end

    assign nco[k] = channel_nco;
    assign mu[k] = channel_mu;
    assign valid[k] = channel_valid;
  end

  // events wait here until the sequencer is free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_pending <= 1'b0;
      fft_channel <= 3'd0;
      acq_pending <= 1'b0;
    end else begin
      if (fft_done) begin
        fft_pending <= 1'b1;
        fft_channel <= fft_done_channel;
      end else if (phase == IDLE && !acq_pending) begin
        fft_pending <= 1'b0;
      end
      if (acq_done) begin
        acq_pending <= !restart[acq_done_channel];
      end else if (phase == IDLE || restart[acq_channel]) begin
        acq_pending <= 1'b0;
      end
    end
  end

  logic acq_clk;

  vimba_clock_gate u_acq_gate (
    .clk        (clk),
    .enable     (acq_done),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (acq_clk)
  );

  always_ff @(posedge acq_clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_channel <= 3'd0;
      acq_pos_held <= 10'd0;
      acq_re_held <= 24'd0;
      acq_im_held <= 24'd0;
      acq_power_held <= 24'd0;
    end else begin
      acq_channel <= acq_done_channel;
      acq_pos_held <= acq_pos;
      acq_re_held <= acq_corr_re;
      acq_im_held <= acq_corr_im;
      acq_power_held <= acq_power;
    end
  end

  // bank loads of the sequencer
  assign search_next = trk_rd_valid && (phase == SEARCH_OFFSET || phase == SEARCH_SET);
  assign spread_next = cmult_valid && (cmult_result_tag == TAG_DIFF);
  assign group_end = (valid_item == ((phase == SEARCH_OFFSET) ? 6'd11 : 6'd35));
  assign scale_end = (phase == SCALE) && (valid_item == 6'd12);
  assign tp_end = (phase == TP) && (result_count == 6'd4);
  assign compare_step = (phase == ACQ_COMPARE) && (issue_item != 6'd24);
  assign power_load = (phase == ACQ_LOAD7) && ps_stage[2];
  assign product_sum = cmult_valid && (cmult_result_tag == TAG_DIFF || cmult_result_tag == TAG_CROSS);
  assign stage_start = (phase == ACQ_READ7) || power_load || (phase == SCALE && issue_item == 6'd0);

  always_comb begin
    case (phase)
      SEARCH_OFFSET: begin
        read_issue = (issue_group < 6'd33);
      end
      SEARCH_SET: begin
        read_issue = (issue_group < 6'd4);
      end
      SCALE, COPY: begin
        read_issue = (issue_item < 6'd12);
      end
      DIFF: begin
        read_issue = (issue_item < 6'd12) && (cadence == 3'd0);
      end
      PILOT: begin
        read_issue = (cadence == 3'd0) && (issue_item < 6'd36);
      end
      default: begin
        read_issue = 1'b0;
      end
    endcase
  end

  // pilot store words, whole in the write steps and by halves as the copies arrive
  always_comb begin
    store_full = 1'b1;
    case (phase)
      ACQ_FIRST6: begin
        store_word = {acq_re_held, acq_im_held, acq_pos_held, 6'd0};
      end
      ACQ_FIRST7: begin
        store_word = {acq_power_held, 40'd0};
      end
      SEARCH_END: begin
        store_word = {53'd0, best_set + 2'd2, 9'd0};
      end
      COMMIT: begin
        store_word = {53'd0, set_index + 2'd1, good_keep, bad_keep, fail_keep};
      end
      default: begin
        store_full = 1'b0;
        store_word = {trk_rd_data, trk_rd_data};
      end
    endcase
  end

  assign upper_load = store_full || (phase == COPY && trk_rd_valid && valid_item[0]);
  assign lower_load = store_full || (phase == COPY && trk_rd_valid && !valid_item[0]);

  // the sequencer's clock runs while it works and for one cycle after, which clears its counters
  assign control_enable = (phase != IDLE) || was_busy || acq_pending || fft_pending || cmult_valid;

  logic control_clk;

  vimba_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (control_enable),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (control_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ps_stage <= 3'd0;
    end else begin
      ps_stage <= {ps_stage[1:0], stage_start};
    end
  end

  // sequencer
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      was_busy <= 1'b0;
      current <= 3'd0;
      issue_item <= 6'd0;
      issue_group <= 6'd0;
      cadence <= 3'd0;
      valid_item <= 6'd0;
      valid_group <= 6'd0;
      result_count <= 6'd0;
      square_count <= 6'd0;
      cross_count <= 6'd0;
      or_mask <= 15'd0;
      exponent <= 4'd0;
      search_valid <= 1'b0;
      spread_valid <= 1'b0;
      trk_rd_req <= 1'b0;
      trk_release <= 1'b0;
      ps_men <= 1'b0;
      ps_wen <= 1'b0;
      ps_addr <= 6'd0;
      tp_valid <= 1'b0;
      tp_channel <= 3'd0;
      align_valid <= 1'b0;
      slip_valid <= 1'b0;
      slip_channel <= 3'd0;
      slip_late <= 1'b0;
      cordic_start <= 1'b0;
    end else begin
      was_busy <= (phase != IDLE);
      trk_rd_req <= read_issue;
      trk_release <= 1'b0;
      ps_men <= 1'b0;
      ps_wen <= 1'b0;
      tp_valid <= 1'b0;
      align_valid <= 1'b0;
      slip_valid <= 1'b0;
      cordic_start <= 1'b0;
      search_valid <= search_next;
      spread_valid <= spread_next;

      // read data, summed by the search one cycle later from a registered magnitude
      if (trk_rd_valid && phase != SEARCH_OFFSET && phase != SEARCH_SET) begin
        valid_item <= valid_item + 6'd1;
        case (phase)
          SCALE: begin
            or_mask <= or_mask | abs_i | abs_q;
          end
          COPY: begin
            if (valid_item[0]) begin
              ps_men <= 1'b1;
              ps_wen <= 1'b1;
              ps_addr <= {current, valid_item[3:1]};
            end
          end
          default: begin
          end
        endcase
      end

      if (search_valid) begin
        valid_item <= valid_item + 6'd1;
        if (group_end) begin
          valid_item <= 6'd0;
          valid_group <= valid_group + 6'd1;
        end
      end

      // product results
      if (cmult_valid) begin
        result_count <= result_count + 6'd1;
        if (cmult_result_tag == TAG_SQUARE) begin
          square_count <= square_count + 6'd1;
          result_count <= result_count;
        end
      end

      case (phase)
        IDLE: begin
          issue_item <= 6'd0;
          issue_group <= 6'd0;
          cadence <= 3'd0;
          valid_item <= 6'd0;
          valid_group <= 6'd0;
          result_count <= 6'd0;
          or_mask <= 15'd0;
          if (acq_pending) begin
            current <= acq_channel;
            if (restart[acq_channel]) begin
              phase <= IDLE;
            end else if (state[acq_channel] == WAIT1) begin
              phase <= ACQ_FIRST6;
            end else if (state[acq_channel] == WAIT2) begin
              phase <= ACQ_READ7;
            end
          end else if (fft_pending) begin
            current <= fft_channel;
            case (state[fft_channel])
              SRCH: phase <= SEARCH_OFFSET;
              SETL: phase <= SETTLE;
              TRACK, LOCK: phase <= SCALE;
              default: phase <= RELEASE;
            endcase
          end
        end

        // first capture result into the scratch words
        ACQ_FIRST6: begin
          ps_men <= 1'b1;
          ps_wen <= 1'b1;
          ps_addr <= {current, 3'd6};
          phase <= ACQ_FIRST7;
        end

        ACQ_FIRST7: begin
          ps_men <= 1'b1;
          ps_wen <= 1'b1;
          ps_addr <= {current, 3'd7};
          phase <= IDLE;
        end

        // second capture, power1 into acc_im and then the first result to the store output
        ACQ_READ7: begin
          ps_men <= 1'b1;
          ps_addr <= {current, 3'd7};
          phase <= ACQ_LOAD7;
        end

        ACQ_LOAD7: begin
          if (ps_stage[2]) begin
            ps_men <= 1'b1;
            ps_addr <= {current, 3'd6};
            phase <= ACQ_LOAD6;
          end
        end

        ACQ_LOAD6: begin
          issue_item <= 6'd0;
          cadence <= 3'd0;
          if (ps_stage[2]) begin
            phase <= ACQ_COMPARE;
          end
        end

        // the other capture refutes the result when it holds that guard in full but disagrees. A refuted
        // result is taken only when its correlation is strong.
        ACQ_COMPARE: begin
          if (issue_item == 6'd24) begin
            cordic_start <= 1'b1;
            phase <= ACQ_ANGLE;
          end else begin
            cadence[0] <= !cadence[0];
            if (cadence[0]) begin
              issue_item <= issue_item + 6'd1;
            end
          end
        end

        ACQ_ANGLE: begin
          if (cordic_done) begin
            phase <= ACQ_END;
          end
        end

        ACQ_END: begin
          align_valid <= commit && !retry;
          phase <= IDLE;
        end

        // integer offset over 33 candidates, then the pilot set
        SEARCH_OFFSET: begin
          if (issue_group < 6'd33) begin
            if (issue_item == 6'd11) begin
              issue_item <= 6'd0;
              issue_group <= issue_group + 6'd1;
            end else begin
              issue_item <= issue_item + 6'd1;
            end
          end
          if (valid_group == 6'd33) begin
            issue_item <= 6'd0;
            issue_group <= 6'd0;
            valid_item <= 6'd0;
            valid_group <= 6'd0;
            phase <= SEARCH_SET;
          end
        end

        SEARCH_SET: begin
          if (issue_group < 6'd4) begin
            if (issue_item == 6'd35) begin
              issue_item <= 6'd0;
              issue_group <= issue_group + 6'd1;
            end else begin
              issue_item <= issue_item + 6'd1;
            end
          end
          if (valid_group == 6'd4) begin
            phase <= SEARCH_END;
          end
        end

        // the settling symbol is skipped, so the set index moves by two
        SEARCH_END: begin
          ps_men <= 1'b1;
          ps_wen <= 1'b1;
          ps_addr <= {current, 3'd7};
          phase <= RELEASE;
        end

        SETTLE: begin
          phase <= RELEASE;
        end

        // working scale from the twelve differential carriers
        SCALE: begin
          if (issue_item < 6'd12) begin
            issue_item <= issue_item + 6'd1;
          end
          if (issue_item == 6'd0) begin
            ps_men <= 1'b1;
            ps_addr <= {current, 3'd7};
          end
          if (scale_end) begin
            exponent <= leading_one;
            issue_item <= 6'd0;
            valid_item <= 6'd0;
            result_count <= 6'd0;
            square_count <= 6'd0;
            cross_count <= 6'd0;
            cadence <= 3'd0;
            if (valid[current]) begin
              phase <= DIFF;
            end else begin
              phase <= PILOT;
            end
          end
        end

        // differential products, one bin every four cycles and each copy pair with its first bin
        DIFF: begin
          if (issue_item < 6'd12) begin
            cadence <= cadence + 3'd1;
            if (cadence == 3'd3) begin
              cadence <= 3'd0;
            end
            if (cadence == 3'd0) begin
              issue_item <= issue_item + 6'd1;
              if (!issue_item[0]) begin
                ps_men <= 1'b1;
                ps_addr <= {current, issue_item[3:1]};
              end
            end
          end else begin
            phase <= DIFF_DRAIN;
          end
        end

        DIFF_DRAIN: begin
          if (result_count == 6'd12) begin
            cordic_start <= 1'b1;
            phase <= ANGLE;
          end
        end

        ANGLE: begin
          if (cordic_done) begin
            issue_item <= 6'd0;
            result_count <= 6'd0;
            phase <= TP;
          end
        end

        // soft values before the copies are replaced
        TP: begin
          if (cmult_issue) begin
            issue_item <= issue_item + 6'd1;
          end
          if (tp_end) begin
            tp_valid <= commit;
            tp_channel <= current;
            issue_item <= 6'd0;
            valid_item <= 6'd0;
            result_count <= 6'd0;
            square_count <= 6'd0;
            cross_count <= 6'd0;
            cadence <= 3'd0;
            phase <= PILOT;
          end
        end

        // timing error from the squared pilots. A pilot is read every seven cycles, and the cross
        // product of the two newest complete squares starts in the same slot.
        PILOT: begin
          cadence <= (cadence == 3'd6) ? 3'd0 : cadence + 3'd1;
          if (cadence == 3'd0 && issue_item < 6'd36) begin
            issue_item <= issue_item + 6'd1;
          end
          if (cmult_issue && cmult_tag == TAG_CROSS) begin
            cross_count <= cross_count + 6'd1;
          end
          if (result_count == 6'd35) begin
            cordic_start <= 1'b1;
            phase <= PHI;
          end
        end

        PHI: begin
          if (cordic_done) begin
            issue_item <= 6'd0;
            valid_item <= 6'd0;
            phase <= COPY;
          end
        end

        // new copies into the pilot store, each pair written as its second bin arrives
        COPY: begin
          if (issue_item < 6'd12) begin
            issue_item <= issue_item + 6'd1;
          end
          if (valid_item == 6'd12) begin
            phase <= COMMIT;
          end
        end

        COMMIT: begin
          ps_men <= commit;
          ps_wen <= 1'b1;
          ps_addr <= {current, 3'd7};
          slip_valid <= commit && slip_now;
          slip_channel <= current;
          slip_late <= slip_direction;
          phase <= RELEASE;
        end

        RELEASE: begin
          trk_release <= 1'b1;
          phase <= IDLE;
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // read addresses
  logic read_clk;

  vimba_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_issue),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_rd_bin <= 9'd0;
    end else begin
      trk_rd_bin <= issue_bin;
    end
  end

  // pilot store write data
  logic [31:0] store_upper;
  logic [31:0] store_lower;
  logic        store_upper_clk;
  logic        store_lower_clk;

  vimba_clock_gate u_store_upper_gate (
    .clk        (clk),
    .enable     (upper_load),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (store_upper_clk)
  );

  vimba_clock_gate u_store_lower_gate (
    .clk        (clk),
    .enable     (lower_load),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (store_lower_clk)
  );

  always_ff @(posedge store_upper_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_upper <= 32'd0;
    end else begin
      store_upper <= store_word[63:32];
    end
  end

  always_ff @(posedge store_lower_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_lower <= 32'd0;
    end else begin
      store_lower <= store_word[31:0];
    end
  end

  assign ps_din = {store_upper, store_lower};

  // capture agreement and strength, clocked only in the comparison and the angle step. The pipeline is
  // three deep and is read at the end of the comparison, second_start also in ACQ_END.
  logic capture_clk;

  vimba_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (phase == ACQ_COMPARE || phase == ACQ_ANGLE),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      take_second <= 1'b0;
      retry <= 1'b0;
      first_across <= 10'd0;
      second_start <= 10'd0;
      starts_agree <= 1'b0;
      first_visible <= 1'b0;
      second_visible <= 1'b0;
      strength_of_first <= 1'b0;
      strength_magnitude <= 24'd0;
      strength_power <= 26'd0;
      first_strong <= 1'b0;
      second_strong <= 1'b0;
    end else begin
      first_across <= (first_sum >= 11'(symbol_length)) ? 10'(first_sum - 11'(symbol_length)) : first_sum[9:0];
      second_start <= (second_sum >= 11'(symbol_length)) ? 10'(second_sum - 11'(symbol_length)) : second_sum[9:0];
      starts_agree <= (start_gap <= $signed({1'b0, start_tolerance}))
                      && (start_gap >= -$signed({1'b0, start_tolerance}))
                      || (start_gap >= $signed({1'b0, symbol_length - start_tolerance}))
                      || (start_gap <= -$signed({1'b0, symbol_length - start_tolerance}));
      first_visible <= (first_across <= last_position);
      second_visible <= (second_start <= last_position);
      strength_of_first <= cadence[0];
      strength_magnitude <= (strength_re_abs > strength_im_abs) ? {1'b0, strength_re_abs} + 24'(strength_im_abs[22:1])
                                                                : {1'b0, strength_im_abs} + 24'(strength_re_abs[22:1]);
      strength_power <= {1'b0, strength_base, 1'b0} + 26'(strength_base);
      if (strength_of_first) begin
        first_strong <= {strength_magnitude, 2'b0} > strength_power;
      end else begin
        second_strong <= {strength_magnitude, 2'b0} > strength_power;
      end
      if (phase == ACQ_COMPARE && issue_item == 6'd24) begin
        take_second <= (acc_re > 30'sd0);
        retry <= !starts_agree && ((acc_re > 30'sd0) ? second_visible && !second_strong
                                                      : first_visible && !first_strong);
      end
    end
  end

  // alignment of an accepted capture
  logic align_clk;

  vimba_clock_gate u_align_gate (
    .clk        (clk),
    .enable     (phase == ACQ_END),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (align_clk)
  );

  always_ff @(posedge align_clk or negedge rst_n) begin
    if (!rst_n) begin
      align_channel <= 3'd0;
      align_pos <= 10'd0;
    end else begin
      align_channel <= current;
      if (take_second) begin
        align_pos <= second_start;
      end else begin
        align_pos <= (ps_dout[15:6] >= symbol_length) ? ps_dout[15:6] - symbol_length : ps_dout[15:6];
      end
    end
  end

  // search sums
  logic magnitude_clk;
  logic search_clk;

  vimba_clock_gate u_magnitude_gate (
    .clk        (clk),
    .enable     (search_next || spread_next),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (magnitude_clk)
  );

  vimba_clock_gate u_search_gate (
    .clk        (clk),
    .enable     (search_valid),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (search_clk)
  );

  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_magnitude <= '0;
    end else begin
      search_magnitude <= magnitude;
    end
  end

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_sum <= '0;
      best_sum <= '0;
      best_offset <= '0;
      best_set <= 2'd0;
    end else begin
      if (group_end) begin
        group_sum <= '0;
        if (group_sum + 22'(search_magnitude) > best_sum || valid_group == 6'd0) begin
          best_sum <= group_sum + 22'(search_magnitude);
          if (phase == SEARCH_OFFSET) begin
            best_offset <= 6'(valid_group) - 6'sd16;
          end else begin
            best_set <= valid_group[1:0];
          end
        end
      end else begin
        group_sum <= group_sum + 22'(search_magnitude);
      end
    end
  end

  // lock counters and pilot set from the store
  logic lock_clk;

  vimba_clock_gate u_lock_gate (
    .clk        (clk),
    .enable     (phase == SCALE && ps_stage[2]),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (lock_clk)
  );

  always_ff @(posedge lock_clk or negedge rst_n) begin
    if (!rst_n) begin
      set_index <= 2'd0;
      good <= 2'd0;
      bad <= 3'd0;
      fail <= 4'd0;
    end else begin
      {set_index, good, bad, fail} <= ps_dout[10:0];
    end
  end

  // sums of products
  logic accumulator_re_clk;
  logic accumulator_im_clk;

  vimba_clock_gate u_accumulator_re_gate (
    .clk        (clk),
    .enable     (product_sum || phase == ACQ_LOAD6 || compare_step || scale_end || tp_end),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (accumulator_re_clk)
  );

  vimba_clock_gate u_accumulator_im_gate (
    .clk        (clk),
    .enable     (product_sum || power_load || scale_end || tp_end),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (accumulator_im_clk)
  );

  always_ff @(posedge accumulator_re_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re <= '0;
    end else if (phase == ACQ_LOAD6 || scale_end || tp_end) begin
      acc_re <= '0;
    end else if (compare_step) begin
      acc_re <= compare_sum;
    end else begin
      acc_re <= acc_re_sum;
    end
  end

  always_ff @(posedge accumulator_im_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_im <= '0;
    end else if (scale_end || tp_end) begin
      acc_im <= '0;
    end else if (power_load) begin
      acc_im <= 30'(ps_dout[63:40]);
    end else begin
      acc_im <= acc_im_sum;
    end
  end

  // signal presence from the last sums and the spread of the differential products
  logic spread_clk;
  logic presence_clk;
  logic theta_clk;

  vimba_clock_gate u_spread_gate (
    .clk        (clk),
    .enable     (spread_valid || scale_end),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (spread_clk)
  );

  vimba_clock_gate u_presence_gate (
    .clk        (clk),
    .enable     (phase == ANGLE),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (presence_clk)
  );

  vimba_clock_gate u_theta_gate (
    .clk        (clk),
    .enable     (phase == ANGLE && cordic_done),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (theta_clk)
  );

  always_ff @(posedge spread_clk or negedge rst_n) begin
    if (!rst_n) begin
      spread <= 20'd0;
    end else begin
      spread <= scale_end ? 20'd0 : spread + 20'(search_magnitude);
    end
  end

  always_ff @(posedge presence_clk or negedge rst_n) begin
    if (!rst_n) begin
      q_large <= 20'd0;
      q_small <= 19'd0;
      q_magnitude <= 21'd0;
    end else begin
      q_large <= (q_re_abs > q_im_abs) ? q_re_abs : q_im_abs;
      q_small <= (q_re_abs > q_im_abs) ? q_im_abs[19:1] : q_re_abs[19:1];
      q_magnitude <= {1'b0, q_large} + 21'(q_small);
    end
  end

  always_ff @(posedge theta_clk or negedge rst_n) begin
    if (!rst_n) begin
      theta <= '0;
      present <= 1'b0;
    end else begin
      theta <= cordic_angle;
      present <= {q_magnitude, 2'b0} > ({2'b0, spread, 1'b0} + 23'(spread));
    end
  end

  // product results kept for the soft values and the timing error
  logic differential_clk;
  logic square_clk;

  vimba_clock_gate u_differential_gate (
    .clk        (clk),
    .enable     (cmult_valid && cmult_result_tag == TAG_DIFF && result_count < 6'd4),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (differential_clk)
  );

  vimba_clock_gate u_square_gate (
    .clk        (clk),
    .enable     (cmult_valid && cmult_result_tag == TAG_SQUARE),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (square_clk)
  );

  always_ff @(posedge differential_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        pt_re[i] <= '0;
        pt_im[i] <= '0;
      end
    end else begin
      pt_re[result_count[1:0]] <= narrow_pt(cmult_re[24:10]);
      pt_im[result_count[1:0]] <= narrow_pt(cmult_im[24:10]);
    end
  end

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        square_re[i] <= '0;
        square_im[i] <= '0;
      end
    end else begin
      square_re[0] <= square_re[1];
      square_im[0] <= square_im[1];
      square_re[1] <= square_next_re;
      square_im[1] <= square_next_im;
    end
  end

  // soft values, one gate for each
  for (genvar lane = 0; lane < 4; lane++) begin : g_soft
    logic        soft_clk;
    logic [15:0] soft_value;

    vimba_clock_gate u_soft_gate (
      .clk        (clk),
      .enable     (cmult_valid && cmult_result_tag == TAG_TP && result_count[1:0] == 2'(lane)),
      .rst_n      (rst_n),
      .test_enable(test_mode),
      .clk_gated  (soft_clk)
    );

    always_ff @(posedge soft_clk or negedge rst_n) begin
      if (!rst_n) begin
        soft_value <= '0;
      end else begin
        soft_value <= narrow_tp(cmult_re[24:7]);
      end
    end

    assign soft_values[lane] = soft_value;
  end

endmodule
