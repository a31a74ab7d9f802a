module tracking_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  always #5 clk = ~clk;

  logic [7:0]   chan_en = 8'h00;
  logic [15:0]  guard = 16'h0000;
  logic         sample_restart = 1'b0;
  logic [7:0]   wd_restart = 8'd0;
  logic         fft_done = 1'b0;
  logic [2:0]   fft_done_channel = 3'd0;
  logic         trk_rd_req;
  logic [8:0]   trk_rd_bin;
  logic         trk_rd_valid;
  logic [31:0]  trk_rd_data;
  logic         trk_release;
  logic         acq_done = 1'b0;
  logic [2:0]   acq_done_channel = 3'd0;
  logic [9:0]   acq_pos = 10'd0;
  logic [23:0]  acq_corr_re = 24'd0;
  logic [23:0]  acq_corr_im = 24'd0;
  logic [23:0]  acq_power = 24'd0;
  logic         acq_req_valid;
  logic [2:0]   acq_req_channel;
  logic         acq_req_restart;
  logic [9:0]   acq_req_phase;
  logic         align_valid;
  logic [2:0]   align_channel;
  logic [9:0]   align_pos;
  logic         slip_valid;
  logic [2:0]   slip_channel;
  logic         slip_late;
  logic [191:0] nco_freq;
  logic [71:0]  timing_mu;
  logic         ps_men;
  logic         ps_wen;
  logic [5:0]   ps_addr;
  logic [63:0]  ps_din;
  logic [63:0]  ps_bm;
  logic [63:0]  ps_dout;
  logic         tp_valid;
  logic [2:0]   tp_channel;
  logic [63:0]  tp_re;
  logic [7:0]   chan_lock;
  logic [7:0]   chan_restart;
  logic [31:0]  chan_state;

  tracking u_tracking (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .chan_en         (chan_en),
    .guard           (guard),
    .sample_restart  (sample_restart),
    .wd_restart      (wd_restart),
    .fft_done        (fft_done),
    .fft_done_channel(fft_done_channel),
    .trk_rd_req      (trk_rd_req),
    .trk_rd_bin      (trk_rd_bin),
    .trk_rd_valid    (trk_rd_valid),
    .trk_rd_data     (trk_rd_data),
    .trk_release     (trk_release),
    .acq_done        (acq_done),
    .acq_done_channel(acq_done_channel),
    .acq_pos         (acq_pos),
    .acq_corr_re     (acq_corr_re),
    .acq_corr_im     (acq_corr_im),
    .acq_power       (acq_power),
    .acq_req_valid   (acq_req_valid),
    .acq_req_channel (acq_req_channel),
    .acq_req_restart (acq_req_restart),
    .acq_req_phase   (acq_req_phase),
    .align_valid     (align_valid),
    .align_channel   (align_channel),
    .align_pos       (align_pos),
    .slip_valid      (slip_valid),
    .slip_channel    (slip_channel),
    .slip_late       (slip_late),
    .nco_freq        (nco_freq),
    .timing_mu       (timing_mu),
    .ps_men          (ps_men),
    .ps_wen          (ps_wen),
    .ps_addr         (ps_addr),
    .ps_din          (ps_din),
    .ps_bm           (ps_bm),
    .ps_dout         (ps_dout),
    .tp_valid        (tp_valid),
    .tp_channel      (tp_channel),
    .tp_re           (tp_re),
    .chan_lock       (chan_lock),
    .chan_restart    (chan_restart),
    .chan_state      (chan_state)
  );

  vimba_sram_1p64x64 u_pilot_store (
    .clk      (clk),
    .men      (ps_men),
    .wen      (ps_wen),
    .addr     (ps_addr),
    .din      (ps_din),
    .bm       (ps_bm),
    .dout     (ps_dout),
    .bist_en  (1'b0),
    .bist_men (1'b0),
    .bist_wen (1'b0),
    .bist_addr(6'd0),
    .bist_din (64'd0)
  );

  // FFT bank reads, three cycles
  logic [31:0] fft_bins [512];
  logic [2:0]  read_valid = 3'd0;
  logic [8:0]  read_bin [3];

  always @(posedge clk) begin
    read_valid <= {read_valid[1:0], trk_rd_req};
    read_bin[0] <= trk_rd_bin;
    read_bin[1] <= read_bin[0];
    read_bin[2] <= read_bin[1];
  end

  assign trk_rd_valid = read_valid[2];
  assign trk_rd_data = read_valid[2] ? fft_bins[read_bin[2]] : 32'hx;

  // outputs during a symbol
  int tp_seen = 0;
  int slip_seen = 0;
  int request_seen = 0;
  logic slip_direction;
  logic [63:0] tp_value;
  logic [13:0] request_value;
  int restart_count [8] = '{default: 0};

  always @(posedge clk) begin
    if (acq_req_valid) begin
      request_seen <= request_seen + 1;
      request_value <= {acq_req_restart, acq_req_channel, acq_req_phase};
    end
    for (int n = 0; n < 8; n++) begin
      if (chan_restart[n]) restart_count[n] <= restart_count[n] + 1;
    end
    if (tp_valid) begin
      tp_seen <= tp_seen + 1;
      tp_value <= tp_re;
    end
    if (slip_valid) begin
      slip_seen <= slip_seen + 1;
      slip_direction <= slip_late;
    end
  end

  // cordic wide registers between angles, sampled on falling edges one cycle apart
  logic        cordic_waited = 1'b0;
  logic [59:0] cordic_wide;
  int          cordic_new_inputs = 0;
  int          cordic_wide_moves = 0;

  always @(negedge clk) begin
    if (cordic_waited && rst_n && {u_tracking.u_cordic.x_wide, u_tracking.u_cordic.y_wide} !== cordic_wide) begin
      cordic_wide_moves++;
    end
    cordic_waited = rst_n && !test_mode && u_tracking.u_cordic.state == u_tracking.u_cordic.IDLE &&
                    !u_tracking.u_cordic.start;
    cordic_wide = {u_tracking.u_cordic.x_wide, u_tracking.u_cordic.y_wide};
    if (cordic_waited && {u_tracking.u_cordic.x_in, u_tracking.u_cordic.y_in} !== cordic_wide) begin
      cordic_new_inputs++;
    end
  end

  int passed = 0;
  int failed = 0;
  int service_max = 0;
  int tracked_max = 0;
  int align_max = 0;

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      failed++;
      $display("MISMATCH %s: got %h want %h at %0t", what, got, want, $time);
    end else begin
      passed++;
    end
  endtask

  task automatic check_cleared(input string what, input int channel, input logic [3:0] state_want);
    check({what, " state"}, chan_state[channel*4 +: 4], state_want);
    check({what, " nco"}, nco_freq[channel*24 +: 24], 24'd0);
    check({what, " mu"}, timing_mu[channel*9 +: 9], 9'd256);
    check({what, " lock"}, chan_lock[channel], 1'b0);
  endtask

  logic [31:0] vectors [0:200000];
  string vector_file;

  initial begin
    int index;
    int op;
    int channel;
    int timeout;
    int cycles;
    int symbols;
    int tp_before;
    int slip_before;
    int request_before;
    int restart_at;
    int restarts_before [8];
    logic [7:0] restarted;
    logic [31:0] flags;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $error("no +vectors file");
      $finish;
    end
    $readmemh(vector_file, vectors);

    // a falling edge, because flops behind closed clock gates see no clock during reset
    #1 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    index = 0;
    symbols = 0;
    forever begin
      op = vectors[index];
      if (op == 0) break;
      channel = vectors[index + 1];

      if (op == 1) begin
        guard[channel*2 +: 2] <= vectors[index + 2][1:0];
        chan_en[channel] <= 1'b1;
        timeout = 0;
        do begin
          @(posedge clk);
          timeout++;
        end while (!acq_req_valid && timeout < 50);
        check("first request", {acq_req_valid, acq_req_restart, 3'(acq_req_channel), acq_req_phase},
              {1'b1, 1'b1, 3'(channel), vectors[index + 3][9:0]});
        check("state after request", chan_state[channel*4 +: 4], 4'd2);
        index += 4;
      end

      if (op == 2) begin
        @(posedge clk);
        acq_done <= 1'b1;
        acq_done_channel <= 3'(channel);
        acq_pos <= vectors[index + 2][9:0];
        acq_corr_re <= vectors[index + 3][23:0];
        acq_corr_im <= vectors[index + 4][23:0];
        acq_power <= vectors[index + 5][23:0];
        @(posedge clk);
        acq_done <= 1'b0;
        timeout = 0;
        if (vectors[index + 6] == 0) begin
          do begin
            @(posedge clk);
            timeout++;
          end while (!acq_req_valid && timeout < 100);
          check("second request", {acq_req_valid, acq_req_restart, 3'(acq_req_channel), acq_req_phase},
                {1'b1, 1'b0, 3'(channel), vectors[index + 7][9:0]});
          index += 8;
        end else if (vectors[index + 6] == 2) begin
          // refuted pair: no alignment, a restart and a new first capture
          restarts_before = restart_count;
          do begin
            @(posedge clk);
            timeout++;
            check("no align after a refuted pair", align_valid, 1'b0);
          end while (!acq_req_valid && timeout < 400);
          check("request after a refuted pair", {acq_req_valid, acq_req_restart, 3'(acq_req_channel), acq_req_phase},
                {1'b1, 1'b1, 3'(channel), 10'd0});
          @(posedge clk);
          check("restart after a refuted pair", restart_count[channel] - restarts_before[channel], 64'd1);
          check_cleared("refuted", channel, 4'd2);
          index += 8;
        end else begin
          do begin
            @(posedge clk);
            timeout++;
          end while (!align_valid && timeout < 400);
          if (timeout + 1 > align_max) align_max = timeout + 1;
          check("align", {align_valid, 3'(align_channel), align_pos}, {1'b1, 3'(channel), vectors[index + 7][9:0]});
          @(posedge clk);
          check("nco after fraction", nco_freq[channel*24 +: 24], vectors[index + 8][23:0]);
          check("state after align", chan_state[channel*4 +: 4], 4'd5);
          index += 9;
        end
      end

      if (op == 3) begin
        restart_at = vectors[index + 2];
        for (int b = 0; b < 512; b++) begin
          fft_bins[b] = vectors[index + 3 + b];
        end
        tp_before = tp_seen;
        slip_before = slip_seen;
        request_before = request_seen;
        restarts_before = restart_count;
        @(posedge clk);
        fft_done <= 1'b1;
        fft_done_channel <= 3'(channel);
        @(posedge clk);
        fft_done <= 1'b0;
        cycles = 1;
        while (!trk_release && cycles < 5000) begin
          wd_restart[channel] <= (cycles == restart_at);
          @(posedge clk);
          cycles++;
        end
        wd_restart <= 8'd0;
        if (cycles > service_max) service_max = cycles;
        @(posedge clk);
        index += 3 + 512;
        if (restart_at != 0) begin
          check("restart inside a symbol", {restart_count[channel] != restarts_before[channel],
                                             32'(request_seen - request_before)}, {1'b1, 32'd1});
          check("request after restart", request_value, {1'b1, 3'(channel), 10'd0});
        end
        flags = vectors[index];
        if (flags[0] && cycles > tracked_max) tracked_max = cycles;
        check("tp sent", tp_seen - tp_before, {63'd0, flags[0]});
        if (flags[0]) begin
          check("tp values", tp_value, {vectors[index + 2], vectors[index + 1]});
        end
        check("slip sent", slip_seen - slip_before, {63'd0, flags[1]});
        if (flags[1]) begin
          check("slip direction", {63'd0, slip_direction}, {63'd0, flags[2]});
        end
        if (flags[3]) begin
          check("signal presence", u_tracking.present, flags[4]);
        end
        check("nco", nco_freq[channel*24 +: 24], vectors[index + 3][23:0]);
        check("mu", timing_mu[channel*9 +: 9], vectors[index + 4][8:0]);
        check("state", chan_state[channel*4 +: 4], vectors[index + 5][3:0]);
        check("lock", chan_lock[channel], vectors[index + 5][3:0] == 4'd8);
        index += 6;
        symbols++;
      end

      // chan_en low holds the channel at its reset values and stops its requests
      if (op == 4) begin
        request_before = request_seen;
        @(posedge clk);
        chan_en[channel] <= 1'b0;
        repeat (3) @(posedge clk);
        check_cleared("disabled", channel, 4'd0);
        repeat (60) @(posedge clk);
        check_cleared("held", channel, 4'd0);
        check("no request while disabled", 32'(request_seen - request_before), 32'd0);
        index += 2;
      end

      // sample_restart or wd_restart of an idle channel
      if (op == 5 || op == 6) begin
        request_before = request_seen;
        restarts_before = restart_count;
        @(posedge clk);
        if (op == 5) begin
          sample_restart <= 1'b1;
        end else begin
          wd_restart[channel] <= 1'b1;
        end
        @(posedge clk);
        sample_restart <= 1'b0;
        wd_restart <= 8'd0;
        repeat (4) @(posedge clk);
        for (int n = 0; n < 8; n++) begin
          restarted[n] = (restart_count[n] != restarts_before[n]);
        end
        check(op == 5 ? "sample restart" : "watchdog restart", {restarted, 32'(request_seen - request_before)},
              {8'(vectors[index + 2]), 32'd1});
        check("request after restart", request_value, {1'b1, 3'(channel), 10'd0});
        check_cleared("restarted", channel, 4'd2);
        index += 3;
      end
    end

    check("cordic inputs moved while idle", cordic_new_inputs != 0, 1'b1);
    check("cordic wide registers held while idle", cordic_wide_moves, 0);
    $display("tracking_tb: cordic idle with new inputs for %0d cycles, wide registers moved %0d times",
             cordic_new_inputs, cordic_wide_moves);
    $display("tracking_tb: symbols %0d, longest service %0d cycles, longest tracked symbol %0d cycles",
             symbols, service_max, tracked_max);
    $display("tracking_tb: longest second acquisition step %0d cycles", align_max);
    $display("tracking_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("tracking_tb failed");
    end
    $finish;
  end

endmodule
