module sample_if_tb;

  localparam int MAX_SEQ = 20000;

  logic       clk = 1'b0;
  logic       s_clk = 1'b0;
  logic       s_strobe = 1'b0;
  logic [9:0] s_data = '0;
  logic       rst_n = 1'b0;
  logic       dp_rst_n = 1'b0;
  logic       sample_soft_reset = 1'b0;
  logic       smp_valid;
  logic [2:0] smp_channel;
  logic [9:0] smp_i;
  logic [9:0] smp_q;
  logic       slot_error;
  logic       sample_restart;

  sample_if dut (
    .s_clk            (s_clk),
    .s_strobe         (s_strobe),
    .s_data           (s_data),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .clk              (clk),
    .dp_rst_n         (dp_rst_n),
    .sample_soft_reset(sample_soft_reset),
    .smp_valid        (smp_valid),
    .smp_channel      (smp_channel),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .slot_error       (slot_error),
    .sample_restart   (sample_restart)
  );

  always #4.3475 clk = ~clk;

  // sample clock, stoppable
  logic s_run = 1'b1;

  initial begin
    #37.1;
    forever begin
      if (s_run) begin
        s_clk = 1'b1;
        #61.5;
        s_clk = 1'b0;
        #61.5;
      end else begin
        #10;
      end
    end
  end

  // tuner: pair seq has I after rising edge seq, Q after the following falling edge
  int       seq = 0;
  int       frame_base = 0;
  int       tuner_slot = 7;
  logic     tuner_started = 1'b0;
  logic     strobe_of  [MAX_SEQ];
  int       slot_of    [MAX_SEQ];
  logic     error_of   [MAX_SEQ];
  realtime  loaded_at  [MAX_SEQ];

  function automatic logic [9:0] q_of(int value);
    return 10'((value * 37 + 5) % 1024);
  endfunction

  always @(posedge s_clk) begin
    if (seq > 0) begin
      loaded_at[seq-1] = $realtime;
    end
    strobe_of[seq] = ((seq - frame_base) % 8) == 0;
    error_of[seq] = strobe_of[seq] && tuner_started && tuner_slot != 7;
    tuner_slot = strobe_of[seq] ? 0 : (tuner_slot + 1) % 8;
    tuner_started = tuner_started | strobe_of[seq];
    slot_of[seq] = tuner_slot;
    #($urandom_range(2, 28));
    s_data = 10'(seq);
    s_strobe = strobe_of[seq];
  end

  always @(negedge s_clk) begin
    #($urandom_range(2, 28));
    s_data = q_of(seq);
    s_strobe = 1'b0;
    seq++;
  end

  // scoreboard
  int      delivered = 0;
  int      last_seq = -1;
  logic    need_strobe = 1'b1;
  logic    resync = 1'b1;
  realtime window_start = 0;
  int      errors = 0;
  int      slot_errors = 0;
  int      restarts = 0;
  int      spacing = 100;

  always @(posedge clk) begin
    spacing++;
    if (sample_restart) begin
      restarts++;
    end
    if (smp_valid) begin
      automatic int found = -1;
      if (spacing < 13) begin
        $error("samples %0d cycles apart", spacing);
        errors++;
      end
      spacing = 0;
      for (int k = last_seq + 1; k < seq; k++) begin
        if (10'(k) == smp_i) begin
          found = k;
          break;
        end
      end
      if (found < 0) begin
        $error("word %0h not sent", smp_i);
        errors++;
      end else begin
        if (smp_q != q_of(found)) begin
          $error("seq %0d torn: q %0h", found, smp_q);
          errors++;
        end
        if (smp_channel != 3'(slot_of[found])) begin
          $error("seq %0d slot %0d, expected %0d", found, smp_channel, slot_of[found]);
          errors++;
        end
        if (slot_error != error_of[found]) begin
          $error("seq %0d slot_error %0b", found, slot_error);
          errors++;
        end
        if (need_strobe && !strobe_of[found]) begin
          $error("seq %0d is the first word after a reset but not a strobe word", found);
          errors++;
        end
        if (!resync && found != last_seq + 1) begin
          $error("seq %0d follows %0d", found, last_seq);
          errors++;
        end
        if (loaded_at[found] < window_start) begin
          $error("seq %0d loaded before the reset ended", found);
          errors++;
        end
        slot_errors += slot_error;
        need_strobe = 1'b0;
        resync = 1'b0;
        last_seq = found;
        delivered++;
      end
    end
  end

  // checks of one phase
  task automatic expect_count(string name, int words_before, int minimum, int restarts_before, int restart_pulses);
    if (delivered - words_before < minimum) begin
      $error("%s: %0d words", name, delivered - words_before);
      errors++;
    end
    if (restart_pulses >= 0 && restarts - restarts_before != restart_pulses) begin
      $error("%s: %0d sample_restart pulses, expected %0d", name, restarts - restarts_before, restart_pulses);
      errors++;
    end
    $display("%s: %0d words, %0d sample_restart", name, delivered - words_before, restarts - restarts_before);
  endtask

  int words_before;
  int restarts_before;

  initial begin
    // pin reset
    #300;
    rst_n = 1'b1;
    @(negedge clk);
    dp_rst_n = 1'b1;
    words_before = delivered;
    restarts_before = restarts;
    #20000;
    expect_count("start", words_before, 150, restarts_before, 1);

    // strobe at slot 3
    frame_base = seq + 3 + (((seq + 3 - frame_base) % 8) == 0);
    words_before = delivered;
    restarts_before = restarts;
    #10000;
    if (slot_errors != 1) begin
      $error("slot error: %0d pulses", slot_errors);
      errors++;
    end
    expect_count("slot error", words_before, 70, restarts_before, 0);

    // sample resets at varied points of the s_clk period
    for (int k = 0; k < 24; k++) begin
      #($urandom_range(1000, 3000) + k * 5.3);
      words_before = delivered;
      restarts_before = restarts;
      sample_soft_reset = 1'b1;
      #($urandom_range(300, 2000));
      wait (((seq - frame_base) % 8) == 1);
      #($urandom_range(0, 120));
      tuner_started = 1'b0;
      sample_soft_reset = 1'b0;
      window_start = $realtime;
      need_strobe = 1'b1;
      resync = 1'b1;
      #5000;
      expect_count("sample reset", words_before, 20, restarts_before, 1);
    end

    // datapath resets
    for (int k = 0; k < 12; k++) begin
      #($urandom_range(1000, 3000) + k * 7.1);
      words_before = delivered;
      restarts_before = restarts;
      dp_rst_n = 1'b0;
      #($urandom_range(20, 400));
      @(negedge clk);
      dp_rst_n = 1'b1;
      window_start = $realtime;
      resync = 1'b1;
      #5000;
      if (delivered - words_before < 20) begin
        $error("datapath reset: %0d words", delivered - words_before);
        errors++;
      end
    end

    // stopped sample clock
    words_before = delivered;
    restarts_before = restarts;
    #2000;
    s_run = 1'b0;
    #3000;
    s_run = 1'b1;
    #3000;
    expect_count("s_clk stop", words_before, 30, restarts_before, 1);

    // pin reset in mid-traffic
    rst_n = 1'b0;
    dp_rst_n = 1'b0;
    #500;
    tuner_started = 1'b0;
    rst_n = 1'b1;
    @(negedge clk);
    dp_rst_n = 1'b1;
    window_start = $realtime;
    need_strobe = 1'b1;
    resync = 1'b1;
    words_before = delivered;
    restarts_before = restarts;
    #5000;
    expect_count("pin reset", words_before, 20, restarts_before, -1);

    if (errors == 0) begin
      $display("PASS sample_if: %0d words", delivered);
    end else begin
      $error("FAIL sample_if: %0d errors", errors);
    end
    $finish;
  end

endmodule
