`timescale 1ns / 1ps

module full_frame_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       s_clk = 1'b0;
  logic       s_strobe = 1'b0;
  logic [9:0] s_data = 10'd0;
  logic       ring_clk = 1'b0;
  logic       ring_frame = 1'b0;
  logic       ring_in = 1'b0;
  wire  [3:0] scan_out;
  wire        ring_out;
  wire  [7:0] alert;
  wire        irq;
  wire  [7:0] lock;

  vimba_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .s_clk     (s_clk),
    .s_strobe  (s_strobe),
    .s_data    (s_data),
    .ring_clk  (ring_clk),
    .ring_frame(ring_frame),
    .ring_in   (ring_in),
    .scan_out  (scan_out),
    .ring_out  (ring_out),
    .alert     (alert),
    .irq       (irq),
    .lock      (lock)
  );

  int failures = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      failures++;
      $display("ERROR %0t ns: %s", $time, what);
    end
  endtask

  // clocks

  localparam real CLK_PERIOD_NS = 8.695;
  localparam real S_CLK_PERIOD_NS = 123.0;
  localparam real RING_PERIOD_NS = 100.0;

  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #7.3;
    forever #(S_CLK_PERIOD_NS / 2.0) s_clk = ~s_clk;
  end

  initial begin
    #31.0;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  `include "ring_host.svh"

  // channel inputs from model/full_frame.py

  localparam int DEPTH = 300000;
  localparam logic [31:0] ID_VALUE = 32'h5645_0108;
  localparam int STATE_OFF = 0;
  localparam int STATE_LOCK = 8;

  logic [19:0] frames[DEPTH];
  logic [19:0] noise[DEPTH];
  logic [31:0] info[5];
  int samples;
  int symbol_length;
  int offset_word;
  int confirm_symbol;
  logic [7:0] expected_decode;

  initial begin
    string folder;
    if (!$value$plusargs("stimulus=%s", folder)) folder = "build/full_frame";
    $readmemh({folder, "/channel0.hex"}, frames);
    $readmemh({folder, "/channel1.hex"}, noise);
    $readmemh({folder, "/info.hex"}, info);
    samples = info[0];
    symbol_length = info[1];
    offset_word = info[2];
    confirm_symbol = info[3];
    expected_decode = info[4][7:0];
  end

  // sample bus: frames in slot 0, noise in slot 1, the other slots at 0
  localparam real BUS_DELAY_NS = 12.0;
  int bus_sample = 0;

  initial begin
    logic [19:0] word;
    forever begin
      for (int slot = 0; slot < 8; slot++) begin
        @(posedge s_clk);
        #(BUS_DELAY_NS);
        if (bus_sample >= samples) word = 20'd0;
        else if (slot == 0) word = frames[bus_sample];
        else if (slot == 1) word = noise[bus_sample];
        else word = 20'd0;
        s_data = word[19:10];
        s_strobe = slot == 0;
        @(negedge s_clk);
        #(BUS_DELAY_NS);
        s_data = word[9:0];
      end
      bus_sample++;
    end
  end

  // bus time of the first sample of a stream symbol
  function automatic realtime symbol_time(input int symbol);
    return 7.3 + real'(symbol) * real'(symbol_length) * 8.0 * S_CLK_PERIOD_NS;
  endfunction

  realtime alert_rose = 0.0;
  bit noise_locked = 1'b0;

  always @(posedge alert[0]) if (alert_rose == 0.0) alert_rose = $realtime;
  always @(posedge lock[1]) noise_locked = 1'b1;

  initial begin
    logic [31:0] data;
    realtime limit;
    realtime locked;
    #1.0;
    #1000.0;
    rst_n = 1'b1;

    reg_read(REG_ID, data);
    check(data == ID_VALUE, $sformatf("ID reads %08h", data));
    reg_write(REG_GUARD, 32'd0);
    reg_write(REG_GAIN, 32'd0);
    reg_write(REG_IRQ_EN, 32'h03);
    reg_write(REG_CHAN_EN, 32'h03);

    limit = 40.0e6;
    while (!lock[0] && $realtime < limit) #10000.0;
    locked = $realtime;
    check(lock[0], "channel 0 did not lock within 40 ms");
    reg_read(REG_CHAN_FREQ + 0, data);
    $display("%0t ns: channel 0 locked, frequency word %0d, tuner %0d", $time, int'(signed'(data[23:0])), offset_word);
    check(int'(signed'(data[23:0])) - offset_word <= 512 && int'(signed'(data[23:0])) - offset_word >= -512,
          "channel 0 frequency word");

    // no alert before the symbol that confirms the frame, and one within
    // a symbol after it
    limit = symbol_time(confirm_symbol + 2);
    while (alert_rose == 0.0 && $realtime < limit) #10000.0;
    check(alert_rose != 0.0, "no alert within a symbol after the confirming sync word");
    check(alert_rose == 0.0 || alert_rose > symbol_time(confirm_symbol),
          $sformatf("alert at %0.0f ns, before the confirming symbol at %0.0f ns", alert_rose, symbol_time(confirm_symbol)));
    $display("%0t ns: alert %b, irq %b; confirming symbol %0d from %0.0f ns", $time, alert, irq, confirm_symbol,
             symbol_time(confirm_symbol));

    check(alert == 8'h01, $sformatf("alert %b, expected 00000001", alert));
    check(irq == 1'b1, "irq low with the alert");
    reg_read(REG_CHAN_DECODE + 0, data);
    check(data == {24'd0, expected_decode}, $sformatf("CHAN_DECODE 0 reads %08h, expected %02h", data, expected_decode));
    reg_read(REG_FRAME_STATE + 0, data);
    check(data[9:8] == 2'd2, $sformatf("FRAME_STATE 0 reads %08h, expected SYNC locked", data));
    reg_read(REG_STICKY, data);
    check(data == 32'd0, $sformatf("STICKY reads %08h", data));

    // the noise channel
    check(!noise_locked, "noise channel 1 locked");
    reg_read(REG_CHAN_STATUS + 1, data);
    check(data != STATE_LOCK && data != STATE_OFF, $sformatf("noise channel 1 state %0d", data));
    reg_read(REG_CHAN_DECODE + 1, data);
    check(data == 32'd0, $sformatf("noise channel 1 decoded: CHAN_DECODE 1 reads %08h", data));
    for (int channel = 2; channel < 8; channel++) begin
      reg_read(REG_CHAN_STATUS + channel, data);
      check(data == STATE_OFF, $sformatf("disabled channel %0d state %0d", channel, data));
    end

    $display("channel 0 locked at %0.1f ms, alert at %0.1f ms of simulated time", locked / 1.0e6, alert_rose / 1.0e6);
    if (failures == 0) $display("FULL FRAME PASS");
    else $display("FULL FRAME FAIL: %0d checks failed", failures);
    $finish;
  end

  initial begin
    #300.0e6;
    check(1'b0, "watchdog: still running after 300 ms");
    $display("FULL FRAME FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
