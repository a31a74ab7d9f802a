module status_watchdog (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic [7:0] chan_en,
  input  logic [7:0] chan_lock,
  input  logic       fft_done,
  input  logic [2:0] fft_done_channel,
  output logic [7:0] wd_restart
);

  // 64 ticks of 4,600 cycles: at least 289,800 cycles, two symbols at G = 128
  localparam int unsigned PRESCALE = 4600;

  logic [12:0] prescale;
  logic        tick;

  assign tick = prescale == 13'(PRESCALE - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= 13'd0;
    end else if (tick) begin
      prescale <= 13'd0;
    end else begin
      prescale <= prescale + 13'd1;
    end
  end

  // per channel, counted only while locked; one gate for all channels, which
  // opens on a tick or on a restart that finds a count to clear
  logic [7:0] expire;
  logic [7:0] clearing;
  logic       ticks_clk;

  vimba_clock_gate u_ticks_gate (
    .clk        (clk),
    .enable     (tick | (|clearing)),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (ticks_clk)
  );

  for (genvar channel = 0; channel < 8; channel++) begin : g_channel
    logic [5:0] ticks;
    logic       restart;

    assign restart = ~(chan_en[channel] & chan_lock[channel]) | (fft_done & (fft_done_channel == 3'(channel)));
    assign expire[channel] = ~restart & tick & (ticks == 6'd63);
    assign clearing[channel] = restart & (ticks != 6'd0);

    always_ff @(posedge ticks_clk or negedge rst_n) begin
      if (!rst_n) begin
        ticks <= 6'd0;
      end else if (restart) begin
        ticks <= 6'd0;
      end else if (tick) begin
        ticks <= ticks + 6'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wd_restart <= 8'd0;
    end else begin
      wd_restart <= expire;
    end
  end

endmodule
