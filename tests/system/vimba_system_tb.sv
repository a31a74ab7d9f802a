`timescale 1ns / 1ps

// A second bench at the chip's pins, for cases that the system bench in tb/
// leaves out: frame-store and frame-state access over the ring in test mode,
// where every clock gate is open, the loss of a frame candidate on every
// TMCC lane, and the acquisition of a weak constant input. It shares the
// ring host of tb/ and the sample streams of tests/cases, and runs with
// +test=test_mode_access, +test=frame_loss or +test=constant_input.

module vimba_system_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [3:0] scan_in = 4'd0;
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
    .scan_en   (scan_en),
    .scan_in   (scan_in),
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
  string test_name = "";

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      failures++;
      $display("ERROR %0t ns: %s", $time, what);
    end
  endtask

  task automatic finish_bench();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", failures);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  // clocks at the plan's periods; +period_ns sets clk
  real clk_period = 8.695;
  localparam real S_CLK_PERIOD_NS = 123.0;
  localparam real RING_PERIOD_NS = 100.0;
  bit s_clk_running = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.695;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // s_clk starts late so that its edges never meet clk's
  initial begin
    #7.3;
    forever begin
      #(S_CLK_PERIOD_NS / 2.0);
      if (s_clk_running || s_clk) s_clk = ~s_clk;
    end
  end

  initial begin
    #31.0;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  task automatic wait_us(input real microseconds);
    #(microseconds * 1000.0);
  endtask

  `include "ring_host.svh"

  localparam logic [31:0] ID_VALUE = 32'h5645_0108;
  localparam logic [15:0] SYNC_W0 = 16'h35EE;
  localparam logic [15:0] SYNC_W1 = 16'hCA11;

  task automatic power_on(input real reset_ns);
    rst_n = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
  endtask

  // samples: the G = 16 stream of tests/cases, each channel from its own
  // start, with no frequency offset, or a constant word for each channel;
  // I after the rising s_clk edge, Q after the falling one, the strobe with
  // channel 0
  localparam int STREAM_DEPTH = 16384;
  localparam real BUS_DELAY_NS = 12.0;

  logic [19:0] stream[STREAM_DEPTH];
  logic [31:0] stream_info[8];
  int stream_length;
  int stream_symbol;
  int chan_start[8];
  longint bus_sample = 0;
  bit chan_constant = 1'b0;
  logic [19:0] constant_word[8];

  initial begin
    $readmemh("tests/cases/stream_g16.hex", stream);
    $readmemh("tests/cases/stream_info.hex", stream_info);
    stream_length = stream_info[0];
    stream_symbol = stream_info[1];
  end

  initial begin
    logic [19:0] word;
    forever begin
      for (int slot = 0; slot < 8; slot++) begin
        @(posedge s_clk);
        #(BUS_DELAY_NS);
        if (chan_constant) word = constant_word[slot];
        else word = stream[(bus_sample + longint'(chan_start[slot])) % longint'(stream_length)];
        s_data = word[19:10];
        s_strobe = slot == 0;
        @(negedge s_clk);
        #(BUS_DELAY_NS);
        s_data = word[9:0];
      end
      bus_sample++;
    end
  end

  function automatic logic [31:0] frame_state_word(input int position, input int sync, input bit expect_w1,
                                                   input logic [15:0] window);
    return {window, 5'd0, expect_w1, 2'(sync), 8'(position)};
  endfunction

  // Test mode with scan_en low, where the ring runs on clk and every clock
  // gate is open, so that a bank's hold path acts in every cycle between
  // its loads. Frame-store words go through write, read-back and a
  // frame-state read in between: the bridge holds the command's address
  // and data through the access's idle cycles, and a frame-state read must
  // not return the frame store's last word. The lanes are disabled, so every
  // frame state reads 0.
  task automatic run_test_mode_access();
    logic [55:0] response;
    logic [31:0] data;
    logic [31:0] values[8];
    logic [11:0] addrs[8];
    test_mode = 1'b1;
    power_on(500.0);
    ring_xfer(ring_word(OP_READ, REG_ID, 32'd0), response);
    check(response == 56'd0, $sformatf("test mode: first response after reset %014h", response));
    ring_xfer(ring_word(OP_NOP, 12'h000, 32'd0), response);
    ring_expect_response(response, STATUS_DONE, REG_ID, "test mode: ID");
    check(response[39:8] == ID_VALUE, $sformatf("test mode: ID reads %08h", response[39:8]));

    for (int index = 0; index < 8; index++) begin
      addrs[index] = REG_FRAME_STORE + 12'(67 * index + 5);
      values[index] = 32'h9E37_79B9 * 32'(index + 1);
      values[index][1] = index % 2 == 1;
      reg_write(addrs[index], values[index]);
    end
    for (int index = 0; index < 8; index++) begin
      reg_expect(addrs[index], 32'hFFFF_FFFF, values[index], $sformatf("test mode: frame store word %0d", index));
      reg_expect(REG_FRAME_STATE + 12'(index), 32'hFFFF_FFFF, 32'd0,
                 $sformatf("test mode: frame state %0d after a frame-store read", index));
    end

    // a frame-state write to a disabled lane is cleared at once, and its
    // response carries the data written
    reg_write(REG_FRAME_STATE + 12'd5, frame_state_word(16, 1, 1'b0, 16'h1234));
    reg_expect(REG_FRAME_STATE + 12'd5, 32'hFFFF_FFFF, 32'd0, "test mode: frame state of a disabled lane");
    for (int index = 0; index < 8; index++) begin
      reg_read(addrs[index], data);
      check(data == values[index], $sformatf("test mode: frame store word %0d reads %08h, written %08h", index,
                                             data, values[index]));
    end
  endtask

  // Every lane of a locked channel is set to a frame candidate (sync 1) or
  // a confirmed frame (sync 2) at row 16 with an empty window, so that the
  // next symbol cannot complete a sync word: the lane must fall back to the
  // search (sync 0) at row 17. A lane whose write met its own symbol is set
  // again in the next round.
  task automatic run_frame_loss();
    logic [31:0] data;
    logic [31:0] written[8];
    logic [11:0] addrs[$];
    logic [31:0] values[$];
    logic [31:0] states[$];
    logic [7:0] armed;
    logic [7:0] checked;
    realtime start;
    for (int channel = 0; channel < 8; channel++) chan_start[channel] = 311 + 1189 * channel;
    s_clk_running = 1'b1;
    power_on(1000.0);
    reg_read(REG_ID, data);
    check(data == ID_VALUE, $sformatf("ID reads %08h", data));
    reg_write(REG_GUARD, 32'd0);
    reg_write(REG_GAIN, 32'd0);
    reg_write(REG_CHAN_EN, 32'hFF);
    start = $realtime;
    while (lock != 8'hFF && $realtime - start < 20_000_000.0) #1000.0;
    check(lock == 8'hFF, $sformatf("frame loss: lock %b after %0.0f us", lock, ($realtime - start) / 1000.0));
    if (lock != 8'hFF) return;
    $display("%0t ns: frame loss: all channels locked after %0.0f us", $time, ($realtime - start) / 1000.0);

    checked = 8'd0;
    for (int round = 0; round < 4 && checked != 8'hFF; round++) begin
      addrs = {};
      values = {};
      for (int lane = 0; lane < 8; lane++) begin
        if (checked[lane]) continue;
        written[lane] = frame_state_word(16, 1 + lane % 2, lane[1], 16'h0000);
        addrs.push_back(REG_FRAME_STATE + 12'(lane));
        values.push_back(written[lane]);
      end
      reg_write_burst(addrs, values);
      reg_read_burst(addrs, states);
      armed = 8'd0;
      foreach (addrs[index]) begin
        int lane;
        lane = addrs[index] - REG_FRAME_STATE;
        armed[lane] = states[index] == written[lane];
      end
      // one symbol of every channel, and a little more
      wait_us(1.25 * real'(stream_symbol) * 8.0 * S_CLK_PERIOD_NS / 1000.0);
      reg_read_burst(addrs, states);
      foreach (addrs[index]) begin
        int lane;
        lane = addrs[index] - REG_FRAME_STATE;
        if (!armed[lane]) continue;
        checked[lane] = 1'b1;
        $display("%0t ns: frame loss: lane %0d frame state %08h after %08h", $time, lane, states[index],
                 written[lane]);
        check(states[index][9:8] == 2'd0 && states[index][7:0] >= 8'd17 && states[index][7:0] <= 8'd18,
              $sformatf("frame loss: lane %0d frame state %08h after a broken sync word, expected search at row 17",
                        lane, states[index]));
        check(states[index][31:18] == 14'd0,
              $sformatf("frame loss: lane %0d window %04h, expected at most two new bits", lane, states[index][31:16]));
      end
    end
    check(checked == 8'hFF, $sformatf("frame loss: lanes %b could not be set between two symbols", ~checked));
    check(lock == 8'hFF, $sformatf("frame loss: lock %b at the end", lock));
  endtask

  // A constant input repeats with any period, so the guard correlation C of
  // either capture equals the power of its window, and 4 mag(C) > 3 power
  // holds whatever the refutation of the plan's acquisition step 3: no
  // channel may restart acquisition, so its state never falls back before it
  // reaches the integer-offset search (SRCH), which the RTL does 4.7 ms after
  // the enable. The level, 4 + 2j turned by a multiple of 90 degrees, is
  // small, so that the power is small and a few of its low bits decide the
  // test. A constant carries no pilots, so no channel may lock.
  localparam int STATE_SRCH = 5;
  localparam real CONSTANT_SEARCH_US = 6000.0;
  localparam real CONSTANT_END_US = 7000.0;

  // lock pins seen high since the run cleared it after reset
  logic [7:0] lock_seen = 8'd0;

  always @(lock) lock_seen = lock_seen | lock;

  task automatic run_constant_input();
    logic [11:0] addrs[$];
    logic [31:0] states[$];
    int highest[8];
    logic [7:0] searched;
    realtime start;
    for (int channel = 0; channel < 8; channel++) begin
      case (channel % 4)
        0: constant_word[channel] = {10'sd4, 10'sd2};
        1: constant_word[channel] = {-10'sd2, 10'sd4};
        2: constant_word[channel] = {-10'sd4, -10'sd2};
        default: constant_word[channel] = {10'sd2, -10'sd4};
      endcase
      addrs.push_back(REG_CHAN_STATUS + 12'(channel));
      highest[channel] = 0;
    end
    chan_constant = 1'b1;
    s_clk_running = 1'b1;
    power_on(1000.0);
    lock_seen = 8'd0;
    reg_write(REG_CHAN_EN, 32'hFF);
    start = $realtime;
    searched = 8'd0;
    while ($realtime - start < CONSTANT_END_US * 1000.0) begin
      reg_read_burst(addrs, states);
      foreach (states[channel]) begin
        if (searched[channel]) continue;
        check(states[channel] >= highest[channel],
              $sformatf("constant input: channel %0d fell back from state %0d to %0d after %0.0f us", channel,
                        highest[channel], states[channel], ($realtime - start) / 1000.0));
        highest[channel] = states[channel];
        if (states[channel] >= STATE_SRCH) begin
          searched[channel] = 1'b1;
          $display("%0t ns: constant input: channel %0d in state %0d after %0.0f us", $time, channel,
                   states[channel], ($realtime - start) / 1000.0);
          check($realtime - start <= CONSTANT_SEARCH_US * 1000.0,
                $sformatf("constant input: channel %0d reached the search only after %0.0f us", channel,
                          ($realtime - start) / 1000.0));
        end
      end
    end
    check(searched == 8'hFF, $sformatf("constant input: channels %b never reached the search", ~searched));
    check(lock_seen == 8'd0, $sformatf("constant input: lock pins %b rose", lock_seen));
  endtask

  initial begin
    real watchdog_us;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    case (test_name)
      "test_mode_access": watchdog_us = 3000.0;
      "frame_loss": watchdog_us = 40000.0;
      "constant_input": watchdog_us = 9000.0;
      default: watchdog_us = 1.0;
    endcase
    #(watchdog_us * 1000.0);
    check(1'b0, $sformatf("watchdog: test '%s' still running after %0.0f us", test_name, watchdog_us));
    finish_bench();
  end

  initial begin
    #1.0;
    case (test_name)
      "test_mode_access": run_test_mode_access();
      "frame_loss": run_frame_loss();
      "constant_input": run_constant_input();
      default: check(1'b0, $sformatf("unknown test '%s'", test_name));
    endcase
    finish_bench();
  end

endmodule
