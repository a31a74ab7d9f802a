module status_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [7:0]  chan_en,
  input  logic [7:0]  irq_en,
  input  logic [7:0]  chan_lock,

  input  logic        alert_set,
  input  logic [2:0]  alert_set_channel,
  input  logic [7:0]  alert_clear,

  input  logic        smp_valid,
  input  logic        slot_error,
  input  logic [7:0]  overrun,
  input  logic        fft_start,
  input  logic [2:0]  fft_start_channel,
  input  logic        fft_done,
  input  logic [2:0]  fft_done_channel,
  input  logic        tmcc_done,
  input  logic [2:0]  tmcc_done_channel,
  input  logic [31:0] sticky_clear,

  output logic [7:0]  wd_restart,
  output logic [31:0] sticky_status,
  output logic [15:0] service_max,
  output logic [7:0]  alert_state,

  output logic [7:0]  alert,
  output logic        irq,
  output logic [7:0]  lock
);

  // alert latches and sticky bits, clocked only when an event sets or clears one
  logic [7:0] alert_latch;
  logic [7:0] alert_hit;
  logic       sample_loss;
  logic       slot_lost;
  logic [7:0] overrun_seen;
  logic [7:0] symbol_loss;
  logic       sample_gap;
  logic       sticky_event;
  logic       sticky_clk;

  assign alert_hit = alert_set ? (8'd1 << alert_set_channel) : 8'd0;

  assign sticky_event = alert_set || (|(alert_latch & (alert_clear | ~chan_en)))
                      || sample_gap || slot_error || (|overrun) || (|wd_restart)
                      || (|sticky_clear[1:0]) || (|sticky_clear[15:8]) || (|sticky_clear[23:16]);

  vimba_clock_gate u_sticky_gate (
    .clk        (clk),
    .enable     (sticky_event),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (sticky_clk)
  );

  always_ff @(posedge sticky_clk or negedge rst_n) begin
    if (!rst_n) begin
      alert_latch <= 8'd0;
    end else begin
      alert_latch <= chan_en & (alert_hit | (alert_latch & ~alert_clear));
    end
  end

  assign alert_state = alert_latch;

  always_ff @(posedge sticky_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_loss  <= 1'b0;
      slot_lost    <= 1'b0;
      overrun_seen <= 8'd0;
      symbol_loss  <= 8'd0;
    end else begin
      sample_loss  <= sample_gap | (sample_loss & ~sticky_clear[0]);
      slot_lost    <= slot_error | (slot_lost & ~sticky_clear[1]);
      overrun_seen <= overrun | (overrun_seen & ~sticky_clear[15:8]);
      symbol_loss  <= wd_restart | (symbol_loss & ~sticky_clear[23:16]);
    end
  end

  always_comb begin
    sticky_status = 32'd0;
    sticky_status[0] = sample_loss;
    sticky_status[1] = slot_lost;
    sticky_status[15:8] = overrun_seen;
    sticky_status[23:16] = symbol_loss;
  end

  // pins on every other edge
  logic phase;
  logic pins_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // the phase check stays inside, because the pins must keep their two-cycle
  // steps in test mode too, where the gate is open
  vimba_clock_gate u_pins_gate (
    .clk        (clk),
    .enable     (phase),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (pins_clk)
  );

  always_ff @(posedge pins_clk or negedge rst_n) begin
    if (!rst_n) begin
      alert <= 8'd0;
      irq   <= 1'b0;
      lock  <= 8'd0;
    end else begin
      if (phase) begin
        alert <= alert_latch;
        irq   <= (|(alert_latch & irq_en)) | sample_loss;
        lock  <= chan_lock;
      end
    end
  end

  // the two-cycle output paths rely on this
  pins_on_phase: assert property (
    @(posedge clk) disable iff (!rst_n)
    !phase |=> $stable(alert) && $stable(irq) && $stable(lock)
  );

  // sample watchdog, armed by the first sample
  logic       sample_armed;
  logic [6:0] sample_idle;

  assign sample_gap = sample_armed & ~smp_valid & (sample_idle == 7'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_armed <= 1'b0;
      sample_idle  <= 7'd0;
    end else begin
      sample_armed <= sample_armed | smp_valid;
      if (smp_valid) begin
        sample_idle <= 7'd0;
      end else if (sample_armed && sample_idle != 7'd64) begin
        sample_idle <= sample_idle + 7'd1;
      end
    end
  end

  status_watchdog u_watchdog (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .chan_en         (chan_en),
    .chan_lock       (chan_lock),
    .fft_done        (fft_done),
    .fft_done_channel(fft_done_channel),
    .wd_restart      (wd_restart)
  );

  status_service u_service (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .fft_start        (fft_start),
    .fft_start_channel(fft_start_channel),
    .tmcc_done        (tmcc_done),
    .tmcc_done_channel(tmcc_done_channel),
    .clear            (sticky_clear[31]),
    .service_max      (service_max)
  );

endmodule
