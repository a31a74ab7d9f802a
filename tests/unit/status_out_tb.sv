`timescale 1ns / 1ps

module status_out_tb;

  localparam real CLK_HALF = 4.3475;
  localparam int GAP_CYCLES = 64;
  localparam int WATCH_MIN = 289_802;
  localparam int WATCH_MAX = 294_401;
  localparam logic [31:0] STICKY_BITS = 32'h00FF_FF03;

  logic clk = 1'b0;
  // reset asserts with an edge, so that registers behind a closed clock gate take it
  logic rst_n = 1'b1;

  initial #1 rst_n = 1'b0;

  // +test_mode opens every clock gate, which must not change the results
  logic test_mode = 1'b0;

  initial if ($test$plusargs("test_mode")) test_mode = 1'b1;

  always #(CLK_HALF) clk = ~clk;

  logic [7:0]  chan_en = '0;
  logic [7:0]  irq_en = '0;
  logic [7:0]  chan_lock = '0;
  logic        alert_set = 1'b0;
  logic [2:0]  alert_set_channel = '0;
  logic [7:0]  alert_clear = '0;
  logic        smp_valid = 1'b0;
  logic        slot_error = 1'b0;
  logic [7:0]  overrun = '0;
  logic        fft_start = 1'b0;
  logic [2:0]  fft_start_channel = '0;
  logic        fft_done = 1'b0;
  logic [2:0]  fft_done_channel = '0;
  logic        tmcc_done = 1'b0;
  logic [2:0]  tmcc_done_channel = '0;
  logic [31:0] sticky_clear = '0;
  logic [7:0]  wd_restart;
  logic [31:0] sticky_status;
  logic [15:0] service_max;
  logic [7:0]  alert_state;
  logic [7:0]  alert;
  logic        irq;
  logic [7:0]  lock;

  status_out dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .chan_en          (chan_en),
    .irq_en           (irq_en),
    .chan_lock        (chan_lock),
    .alert_set        (alert_set),
    .alert_set_channel(alert_set_channel),
    .alert_clear      (alert_clear),
    .smp_valid        (smp_valid),
    .slot_error       (slot_error),
    .overrun          (overrun),
    .fft_start        (fft_start),
    .fft_start_channel(fft_start_channel),
    .fft_done         (fft_done),
    .fft_done_channel (fft_done_channel),
    .tmcc_done        (tmcc_done),
    .tmcc_done_channel(tmcc_done_channel),
    .sticky_clear     (sticky_clear),
    .wd_restart       (wd_restart),
    .sticky_status    (sticky_status),
    .service_max      (service_max),
    .alert_state      (alert_state),
    .alert            (alert),
    .irq              (irq),
    .lock             (lock)
  );

  // inputs change 1 ns after an edge and are taken at the next one
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // checks
  int checks = 0;
  int failures = 0;
  int mismatches = 0;
  string step = "reset";

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      failures++;
      $error("%s: %s: got %h, want %h", step, what, got, want);
    end
  endtask

  task automatic mismatch(input string what, input logic [31:0] got, input logic [31:0] want);
    mismatches++;
    if (mismatches <= 20) $error("%s: cycle %0d: %s: got %h, model %h", step, cycle, what, got, want);
  endtask

  task automatic tick(input int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // reference model
  logic [7:0]  model_latch;
  logic [31:0] model_sticky;
  logic [15:0] model_service;
  logic [7:0]  model_alert;
  logic        model_irq;
  logic [7:0]  model_lock;
  logic        last_phase;
  logic        sample_armed;
  int          sample_idle;
  logic        slot_valid [2];
  logic [2:0]  slot_channel [2];
  int          slot_count [2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_latch   <= '0;
      model_sticky  <= '0;
      model_service <= '0;
      model_alert   <= '0;
      model_irq     <= 1'b0;
      model_lock    <= '0;
      last_phase    <= 1'bx;
      sample_armed  = 1'b0;
      sample_idle   = 0;
      slot_valid    = '{1'b0, 1'b0};
      slot_channel  = '{3'd0, 3'd0};
      slot_count    = '{0, 0};
    end else begin
      logic [7:0]  latch;
      logic [31:0] sticky;
      logic [31:0] sets;
      logic        gap;
      int          finished;

      // alerts: disable, then set, then clear
      for (int n = 0; n < 8; n++) begin
        if (!chan_en[n]) latch[n] = 1'b0;
        else if (alert_set && alert_set_channel == n) latch[n] = 1'b1;
        else if (alert_clear[n]) latch[n] = 1'b0;
        else latch[n] = model_latch[n];
      end
      model_latch <= latch;

      // sample watchdog, once per gap
      gap = 1'b0;
      if (smp_valid) begin
        sample_armed = 1'b1;
        sample_idle = 0;
      end else if (sample_armed && sample_idle <= GAP_CYCLES) begin
        sample_idle++;
        gap = sample_idle == GAP_CYCLES;
      end

      // sticky bits: a set wins over a clear
      sets = '0;
      sets[0] = gap;
      sets[1] = slot_error;
      sets[15:8] = overrun;
      sets[23:16] = wd_restart;
      sticky = (sets | (model_sticky & ~sticky_clear)) & STICKY_BITS;
      model_sticky <= sticky;

      // service time: ends first, then the start moves or abandons
      finished = -1;
      for (int s = 0; s < 2; s++) begin
        if (slot_valid[s] && slot_count[s] < 65535) slot_count[s]++;
      end
      for (int s = 1; s >= 0; s--) begin
        if (tmcc_done && slot_valid[s] && slot_channel[s] == tmcc_done_channel) begin
          if (finished < 0) finished = slot_count[s];
          slot_valid[s] = 1'b0;
        end
      end
      if (fft_start) begin
        if (!(slot_valid[0] && slot_channel[0] == fft_start_channel)) begin
          slot_valid[1] = slot_valid[0];
          slot_channel[1] = slot_channel[0];
          slot_count[1] = slot_count[0];
        end
        slot_valid[0] = 1'b1;
        slot_channel[0] = fft_start_channel;
        slot_count[0] = 0;
      end
      if (sticky_clear[31]) model_service <= '0;
      else if (finished > int'(model_service)) model_service <= 16'(finished);

      // pins load on the edges where the phase flop is 1
      if (dut.phase !== 1'b0 && dut.phase !== 1'b1 || dut.phase === last_phase)
        mismatch("phase toggles", dut.phase, ~last_phase);
      if (dut.phase) begin
        model_alert <= model_latch;
        model_irq   <= |(model_latch & irq_en) | model_sticky[0];
        model_lock  <= chan_lock;
      end
      last_phase <= dut.phase;
    end
  end

  // outputs against the model in the middle of every cycle
  always @(negedge clk) begin
    if (alert_state !== model_latch) mismatch("alert_state", alert_state, model_latch);
    if (sticky_status !== model_sticky) mismatch("sticky_status", sticky_status, model_sticky);
    if (service_max !== model_service) mismatch("service_max", service_max, model_service);
    if (alert !== model_alert) mismatch("alert", alert, model_alert);
    if (irq !== model_irq) mismatch("irq", irq, model_irq);
    if (lock !== model_lock) mismatch("lock", lock, model_lock);
  end

  // symbol watchdog window, counted from the last fft_done or the last cycle without lock
  int watch_from [8];
  int watch_pulses [8];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 8; n++) watch_from[n] = cycle;
    end else begin
      for (int n = 0; n < 8; n++) begin
        if (wd_restart[n] !== 1'b0) begin
          watch_pulses[n]++;
          if (cycle - watch_from[n] < WATCH_MIN || cycle - watch_from[n] > WATCH_MAX)
            mismatch($sformatf("wd_restart[%0d] %0d cycles after restart", n, cycle - watch_from[n]), 1, 0);
          watch_from[n] = cycle;
        end else if (cycle - watch_from[n] > WATCH_MAX) begin
          mismatch($sformatf("wd_restart[%0d] missing", n), 0, 1);
          watch_from[n] = cycle;
        end
        if (!(chan_en[n] && chan_lock[n]) || (fft_done && fft_done_channel == n)) watch_from[n] = cycle;
      end
    end
  end

  // datapath reset: asserted inside a cycle, released after an edge as by its synchronizer
  task automatic datapath_reset();
    @(posedge clk);
    #3;
    rst_n = 1'b0;
    #1;
    check("alert at once", alert, 8'd0);
    check("irq at once", irq, 1'b0);
    check("lock at once", lock, 8'd0);
    check("alert_state at once", alert_state, 8'd0);
    check("sticky_status at once", sticky_status, 32'd0);
    check("service_max at once", service_max, 16'd0);
    check("wd_restart at once", wd_restart, 8'd0);
    tick(2);
    rst_n = 1'b1;
  endtask

  task automatic set_alert(input int channel);
    alert_set = 1'b1;
    alert_set_channel = 3'(channel);
  endtask

  task automatic idle();
    alert_set = 1'b0;
    alert_clear = '0;
    slot_error = 1'b0;
    overrun = '0;
    sticky_clear = '0;
    fft_start = 1'b0;
    fft_done = 1'b0;
    tmcc_done = 1'b0;
    smp_valid = 1'b0;
  endtask

  task automatic start_fft(input int channel);
    fft_start = 1'b1;
    fft_start_channel = 3'(channel);
    tick();
    fft_start = 1'b0;
  endtask

  task automatic end_tmcc(input int channel);
    tmcc_done = 1'b1;
    tmcc_done_channel = 3'(channel);
    tick();
    tmcc_done = 1'b0;
  endtask

  task automatic clear_service();
    sticky_clear = 32'h8000_0000;
    tick();
    sticky_clear = '0;
  endtask

  // random traffic with its corner cases counted
  int seen_set_clear = 0;
  int seen_set_disabled = 0;
  int seen_clear_alone = 0;
  int seen_lock_loss = 0;
  int seen_sticky_race = 0;
  int seen_sample_loss = 0;
  int seen_service = 0;
  int seen_service_previous = 0;

  task automatic random_traffic(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      logic [7:0] lock_before = chan_lock;

      idle();
      if ($urandom_range(199) == 0) chan_en[$urandom_range(7)] ^= 1'b1;
      if ($urandom_range(99) == 0) irq_en[$urandom_range(7)] ^= 1'b1;
      if ($urandom_range(49) == 0) chan_lock[$urandom_range(7)] ^= 1'b1;
      if ($urandom_range(5) == 0) set_alert($urandom_range(7));
      if ($urandom_range(7) == 0) alert_clear = 8'($urandom);
      if (alert_set && $urandom_range(3) == 0) alert_clear[alert_set_channel] = 1'b1;
      smp_valid = (i % 1500) < 1200 ? $urandom_range(13) == 0 : (i % 1500) > 1300 && $urandom_range(70) == 0;
      slot_error = $urandom_range(49) == 0;
      if ($urandom_range(39) == 0) overrun = 8'($urandom);
      if ($urandom_range(19) == 0) sticky_clear = $urandom;
      if ($urandom_range(199) == 0) begin
        fft_start = 1'b1;
        fft_start_channel = 3'($urandom_range(7));
      end
      if ($urandom_range(149) == 0) begin
        tmcc_done = 1'b1;
        tmcc_done_channel = $urandom_range(1) ? slot_channel[$urandom_range(1)] : 3'($urandom_range(7));
      end
      // a measurement that ends in the cycle of a service_max clear has no defined
      // outcome, so that case is not driven
      if (tmcc_done) sticky_clear[31] = 1'b0;

      for (int n = 0; n < 8; n++) begin
        if (alert_set && alert_set_channel == n && alert_clear[n] && chan_en[n]) seen_set_clear++;
        if (alert_set && alert_set_channel == n && !chan_en[n]) seen_set_disabled++;
        if (model_latch[n] && alert_clear[n] && chan_en[n] && !(alert_set && alert_set_channel == n)) seen_clear_alone++;
        if (model_latch[n] && chan_en[n] && lock_before[n] && !chan_lock[n]) seen_lock_loss++;
      end
      if (slot_error && sticky_clear[1] || |(overrun & sticky_clear[15:8])) seen_sticky_race++;
      if (tmcc_done && slot_valid[0] && slot_channel[0] == tmcc_done_channel) seen_service++;
      if (tmcc_done && slot_valid[1] && slot_channel[1] == tmcc_done_channel) seen_service_previous++;
      tick();
      if (model_sticky[0] && !sticky_clear[0]) seen_sample_loss++;
    end
    idle();
  endtask

  logic [7:0] expired = '0;

  // a hung bench fails
  initial begin
    #(10ms);
    $fatal(1, "status_out_tb: timeout");
  end

  initial begin
    #(20);
    check("alert in reset", alert, 8'd0);
    check("irq in reset", irq, 1'b0);
    check("lock in reset", lock, 8'd0);
    check("sticky_status in reset", sticky_status, 32'd0);
    tick();
    rst_n = 1'b1;
    tick(3);

    // set, pin two cycles later at most, irq only with its enable
    step = "alert set";
    chan_en = 8'hFF;
    chan_lock = 8'h28;
    set_alert(3);
    tick();
    idle();
    check("alert_state after set", alert_state, 8'h08);
    tick(2);
    check("alert pin", alert, 8'h08);
    check("irq without enable", irq, 1'b0);
    check("lock pin", lock, 8'h28);
    irq_en = 8'h08;
    tick(2);
    check("irq with enable", irq, 1'b1);
    irq_en = 8'hF7;
    tick(2);
    check("irq with other enables", irq, 1'b0);
    irq_en = 8'h08;

    // set and clear of one channel in one cycle
    step = "set and clear";
    set_alert(3);
    alert_clear = 8'h08;
    tick();
    idle();
    check("latched alert kept", alert_state, 8'h08);
    set_alert(5);
    alert_clear = 8'hFF;
    tick();
    idle();
    check("set wins, other clears done", alert_state, 8'h20);
    tick(2);
    check("alert pin after race", alert, 8'h20);
    check("irq after race", irq, 1'b0);
    set_alert(3);
    tick();
    idle();

    // write 1 to clear
    step = "clear";
    alert_clear = 8'hD7;
    tick();
    idle();
    check("zero bits keep", alert_state, 8'h28);
    alert_clear = 8'h08;
    tick();
    idle();
    check("clear alone", alert_state, 8'h20);
    tick(2);
    check("alert pin after clear", alert, 8'h20);
    check("irq after clear", irq, 1'b0);

    // lock loss
    step = "lock loss";
    irq_en = 8'h20;
    tick(2);
    check("irq on channel 5", irq, 1'b1);
    chan_lock = 8'h08;
    tick(10);
    check("alert_state after lock loss", alert_state, 8'h20);
    check("alert pin after lock loss", alert, 8'h20);
    check("lock pin after lock loss", lock, 8'h08);
    check("irq after lock loss", irq, 1'b1);

    // channel disable clears and wins over a set
    step = "disable";
    overrun = 8'h20;
    set_alert(1);
    tick();
    idle();
    chan_en = 8'hDF;
    tick();
    check("disabled channel cleared", alert_state, 8'h02);
    set_alert(5);
    tick();
    idle();
    check("set of a disabled channel", alert_state, 8'h02);
    tick(2);
    check("alert pin after disable", alert, 8'h02);
    check("irq after disable", irq, 1'b0);
    check("sticky kept on disable", sticky_status, 32'h0000_2000);
    chan_en = 8'hFF;
    tick();
    check("no alert after enable", alert_state, 8'h02);
    set_alert(5);
    chan_en = 8'hDF;
    tick();
    idle();
    check("disable wins over set", alert_state, 8'h02);
    chan_en = 8'hFF;
    set_alert(7);
    tick();
    idle();

    // sticky bits
    step = "sticky";
    slot_error = 1'b1;
    overrun = 8'h81;
    tick();
    idle();
    check("slot and overrun set", sticky_status, 32'h0000_A102);
    sticky_clear = 32'h7F00_80FC;
    tick();
    check("other bits ignored", sticky_status, 32'h0000_2102);
    sticky_clear = 32'h0000_0102;
    tick();
    check("clears", sticky_status, 32'h0000_2000);
    slot_error = 1'b1;
    overrun = 8'h20;
    sticky_clear = 32'hFFFF_FFFF;
    tick();
    idle();
    check("set wins over clear", sticky_status, 32'h0000_2002);
    sticky_clear = 32'hFFFF_FFFF;
    tick();
    idle();
    check("all cleared", sticky_status, 32'd0);

    // sample watchdog
    step = "sample loss";
    datapath_reset();
    chan_en = 8'hFF;
    irq_en = 8'h00;
    tick(3 * GAP_CYCLES);
    check("not armed before the first sample", sticky_status, 32'd0);
    smp_valid = 1'b1;
    tick();
    smp_valid = 1'b0;
    tick(GAP_CYCLES - 1);
    smp_valid = 1'b1;
    tick();
    smp_valid = 1'b0;
    check("gap of 63", sticky_status, 32'd0);
    tick(GAP_CYCLES - 1);
    check("63 cycles idle", sticky_status, 32'd0);
    tick();
    check("64 cycles idle", sticky_status, 32'd1);
    tick(2);
    check("irq on sample loss", irq, 1'b1);
    sticky_clear = 32'd1;
    tick();
    sticky_clear = '0;
    tick(4 * GAP_CYCLES);
    check("once per gap", sticky_status, 32'd0);
    check("irq after clear", irq, 1'b0);
    smp_valid = 1'b1;
    tick();
    smp_valid = 1'b0;
    tick(GAP_CYCLES - 1);
    sticky_clear = 32'd1;
    tick();
    sticky_clear = '0;
    check("set wins over clear", sticky_status, 32'd1);
    sticky_clear = 32'd1;
    tick();
    sticky_clear = '0;

    // service time
    step = "service";
    start_fft(0);
    tick(36);
    end_tmcc(0);
    check("one measurement", service_max, 16'd37);
    start_fft(1);
    tick(19);
    start_fft(2);
    tick(29);
    end_tmcc(1);
    check("previous slot", service_max, 16'd50);
    tick(9);
    end_tmcc(2);
    check("smaller one not kept", service_max, 16'd50);
    end_tmcc(4);
    check("channel without measurement", service_max, 16'd50);
    clear_service();
    check("cleared", service_max, 16'd0);
    start_fft(3);
    tick(29);
    start_fft(3);
    tick(9);
    end_tmcc(3);
    check("start again abandons", service_max, 16'd10);
    clear_service();
    start_fft(4);
    tick(4);
    start_fft(5);
    tick(4);
    start_fft(6);
    tick(89);
    end_tmcc(5);
    check("moved twice", service_max, 16'd95);
    tick(49);
    end_tmcc(4);
    check("dropped measurement", service_max, 16'd95);
    tick(9);
    end_tmcc(6);
    check("current after drops", service_max, 16'd150);
    clear_service();
    start_fft(7);
    tick(9);
    end_tmcc(7);
    start_fft(0);
    tick(288);
    end_tmcc(7);
    check("ended measurement moved", service_max, 16'd10);
    end_tmcc(0);
    check("after it", service_max, 16'd290);
    clear_service();
    start_fft(1);
    tick(49);
    tmcc_done = 1'b1;
    tmcc_done_channel = 3'd1;
    fft_start = 1'b1;
    fft_start_channel = 3'd1;
    tick();
    idle();
    tick(19);
    end_tmcc(1);
    check("end and start in one cycle", service_max, 16'd50);

    // random traffic against the model
    step = "random";
    datapath_reset();
    chan_en = 8'hFF;
    random_traffic(40000);
    check("set and clear in one cycle seen", seen_set_clear > 100, 1'b1);
    check("set of a disabled channel seen", seen_set_disabled > 10, 1'b1);
    check("clear alone seen", seen_clear_alone > 100, 1'b1);
    check("lock loss under alert seen", seen_lock_loss > 10, 1'b1);
    check("sticky set and clear seen", seen_sticky_race > 10, 1'b1);
    check("sample loss seen", seen_sample_loss > 0, 1'b1);
    check("service measured", seen_service > 10, 1'b1);
    check("service measured in the previous slot", seen_service_previous > 5, 1'b1);
    $display("status_out_tb: random: %0d set and clear, %0d set while disabled, %0d clears, %0d lock losses, %0d and %0d service ends",
             seen_set_clear, seen_set_disabled, seen_clear_alone, seen_lock_loss, seen_service, seen_service_previous);

    // datapath reset with everything set
    step = "datapath reset";
    datapath_reset();
    chan_en = 8'hFF;
    irq_en = 8'hFF;
    chan_lock = 8'hFF;
    start_fft(2);
    tick(5);
    end_tmcc(2);
    for (int n = 0; n < 8; n++) begin
      set_alert(n);
      tick();
    end
    idle();
    slot_error = 1'b1;
    overrun = 8'hFF;
    tick(3);
    idle();
    check("all alerts", alert, 8'hFF);
    check("all locks", lock, 8'hFF);
    check("irq", irq, 1'b1);
    check("sticky", sticky_status, 32'h0000_FF02);
    datapath_reset();
    tick();
    check("alert_state after reset", alert_state, 8'd0);
    tick(2);
    check("lock after reset", lock, 8'hFF);

    // symbol watchdog, with service saturation alongside
    step = "watchdog";
    datapath_reset();
    chan_en = 8'hBF;
    chan_lock = 8'h00;
    tick(100);
    fork
      begin
        chan_lock = 8'hED;
        for (int i = 0; i < 450_000; i++) begin
          if (i == 1234) chan_lock[1] = 1'b1;
          if (i == 4599) chan_lock[4] = 1'b1;
          if (i == 50_000) chan_lock[3] = 1'b0;
          if (i == 50_001) chan_lock[3] = 1'b1;
          fft_done = i == 100_000 || i == 150_000;
          fft_done_channel = i == 100_000 ? 3'd2 : 3'd7;
          tick();
          expired |= wd_restart;
          chan_lock &= ~wd_restart;
          if (i == 200_000) check("no restart yet", sticky_status[23:16], 8'h00);
        end
        fft_done = 1'b0;
        check("channels restarted", expired, 8'hBF);
        check("symbol loss", sticky_status[23:16], 8'hBF);
        for (int n = 0; n < 8; n++) check($sformatf("pulses of channel %0d", n), watch_pulses[n], n == 6 ? 0 : 1);
      end
      begin
        start_fft(1);
        tick(66_000);
        start_fft(2);
        tick(99);
        end_tmcc(2);
        check("short one", service_max, 16'd100);
        tick(99);
        end_tmcc(1);
        check("previous saturates", service_max, 16'd65535);
        clear_service();
        start_fft(3);
        tick(70_000);
        end_tmcc(3);
        check("current saturates", service_max, 16'd65535);
      end
    join

    check("cycles in step with the model", mismatches, 0);
    $display("status_out_tb: %0d cycles", cycle);
    $display("status_out_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "status_out_tb failed");
    $finish;
  end

endmodule
