`timescale 1ns / 1ps

module vimba_tb;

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

  // results

  int failures = 0;
  string test_name = "workload";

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

  // clocks

  localparam real CLK_PERIOD_NS = 8.695;
  localparam real S_CLK_PERIOD_NS = 123.0;
  localparam real RING_PERIOD_NS = 100.0;

  real clk_period = CLK_PERIOD_NS;
  real s_clk_period = S_CLK_PERIOD_NS;
  real s_clk_base = S_CLK_PERIOD_NS;
  bit  s_clk_running = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = CLK_PERIOD_NS;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // cycle count from the time of the edges, since a counter on every edge
  // costs simulation time; the half period is rounded to the time precision
  realtime clk_origin = 0.0;
  realtime clk_step = CLK_PERIOD_NS;

  initial begin
    @(posedge clk);
    clk_origin = $realtime;
    @(posedge clk);
    clk_step = $realtime - clk_origin;
  end

  function automatic longint clk_cycles();
    return longint'($floor(($realtime - clk_origin) / clk_step + 0.001)) + 1;
  endfunction

  // s_clk starts late so that clk and s_clk edges never coincide
  initial begin
    #7.3;
    forever begin
      #(s_clk_period / 2.0);
      if (s_clk_running || s_clk) s_clk = ~s_clk;
    end
  end

  // ring_pause_ns lengthens the next low phase of ring_clk once, which moves
  // every later ring edge against clk
  real ring_pause_ns = 0.0;

  initial begin
    #31.0;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
      if (!ring_clk && ring_pause_ns > 0.0) begin
        #(ring_pause_ns);
        ring_pause_ns = 0.0;
      end
    end
  end

  function automatic real symbol_ns(input int guard);
    return real'(2 * (512 + guard)) * 8.0 * s_clk_period;
  endfunction

  task automatic wait_cycles(input longint cycles);
    #(real'(cycles) * clk_step);
  endtask

  task automatic wait_us(input real microseconds);
    #(microseconds * 1000.0);
  endtask

  `include "ring_host.svh"

  // sample streams

  localparam int STREAM_DEPTH = 16384;
  localparam int SOURCE_G16 = 0;
  localparam int SOURCE_G128 = 1;
  localparam int SOURCE_PERIODIC = 2;
  localparam int SOURCE_CONSTANT = 3;
  localparam int SOURCE_THRESHOLD = 4;
  localparam int PERIODIC_DEPTH = 2048;

  logic [19:0] stream_g16[STREAM_DEPTH];
  logic [19:0] stream_g128[STREAM_DEPTH];
  logic [19:0] stream_periodic[PERIODIC_DEPTH];
  logic [31:0] periodic_expect[3];
  logic [31:0] stream_info[8];
  int stream_length[5];
  int stream_symbol[5];
  int stream_symbols[5];
  logic [7:0] stream_tmcc[5];
  logic [19:0] constant_word[8];

  initial begin
    $readmemh("tests/cases/stream_g16.hex", stream_g16);
    $readmemh("tests/cases/stream_g128.hex", stream_g128);
    $readmemh("tests/cases/stream_info.hex", stream_info);
    $readmemh("tests/cases/stream_periodic.hex", stream_periodic);
    $readmemh("tests/cases/periodic_expect.hex", periodic_expect);
    for (int index = 0; index < 2; index++) begin
      stream_length[index] = stream_info[4 * index];
      stream_symbol[index] = stream_info[4 * index + 1];
      stream_symbols[index] = stream_info[4 * index + 2];
      stream_tmcc[index] = stream_info[4 * index + 3][7:0];
    end
    stream_length[SOURCE_PERIODIC] = periodic_expect[0];
    stream_symbol[SOURCE_PERIODIC] = periodic_expect[0];
    stream_symbols[SOURCE_PERIODIC] = 1;
    stream_tmcc[SOURCE_PERIODIC] = 8'd0;
    stream_length[SOURCE_CONSTANT] = 1;
    stream_symbol[SOURCE_CONSTANT] = 1;
    stream_symbols[SOURCE_CONSTANT] = 1;
    stream_tmcc[SOURCE_CONSTANT] = 8'd0;
    stream_length[SOURCE_THRESHOLD] = 1;
    stream_symbol[SOURCE_THRESHOLD] = 1;
    stream_symbols[SOURCE_THRESHOLD] = 1;
    stream_tmcc[SOURCE_THRESHOLD] = 8'd0;
  end

  // tuner settings of each channel: source, start in the stream, offset word,
  // and a carrier step that is added from sample chan_step_from on
  int chan_source[8];
  int chan_delay[8];
  int chan_offset[8];
  int chan_step[8];
  longint chan_step_from[8];
  // samples chan_zero_from to chan_zero_to - 1 of a channel are all zero
  longint chan_zero_from[8] = '{default: 0};
  longint chan_zero_to[8] = '{default: 0};

  function automatic int sample_10(input logic [9:0] value);
    return int'(signed'(value));
  endfunction

  function automatic logic [9:0] round_10(input real value);
    int rounded;
    rounded = int'($floor(value + 0.5));
    if (rounded > 511) rounded = 511;
    if (rounded < -512) rounded = -512;
    return rounded[9:0];
  endfunction

  // sample n of a channel: the stream read from chan_delay on, turned by
  // exp(+j 2 pi n offset / 2^24), as model/signal.py tuner() does it; the
  // step keeps the phase continuous
  function automatic logic [19:0] channel_sample(input int channel, input longint n);
    logic [19:0] word;
    longint position;
    longint phase_word;
    real phase;
    real i_in;
    real q_in;
    int source;
    if (n >= chan_zero_from[channel] && n < chan_zero_to[channel]) return 20'd0;
    source = chan_source[channel];
    position = (n + longint'(chan_delay[channel])) % longint'(stream_length[source]);
    case (source)
      SOURCE_G16: word = stream_g16[position];
      SOURCE_G128: word = stream_g128[position];
      SOURCE_CONSTANT: word = constant_word[channel];
      SOURCE_THRESHOLD: word = threshold_sample(channel, n);
      default: word = stream_periodic[position];
    endcase
    i_in = real'(sample_10(word[19:10]));
    q_in = real'(sample_10(word[9:0]));
    phase_word = n * longint'(chan_offset[channel]);
    if (chan_step[channel] != 0 && n >= chan_step_from[channel]) begin
      phase_word += (n - chan_step_from[channel]) * longint'(chan_step[channel]);
    end
    phase_word &= 64'hFF_FFFF;
    phase = 2.0 * 3.14159265358979323846 * real'(phase_word) / 16777216.0;
    return {round_10(i_in * $cos(phase) - q_in * $sin(phase)), round_10(i_in * $sin(phase) + q_in * $cos(phase))};
  endfunction

  // sample bus: I after the rising edge, Q after the falling edge
  localparam real BUS_DELAY_NS = 12.0;
  longint bus_sample = 0;
  int bus_slot = 0;
  int bus_extra_strobe = -1;
  bit bus_drop_strobe = 1'b0;
  // last slot of the current sample; a lower value cuts one sample short
  // and moves the strobe against the s_clk edges
  int bus_last_slot = 7;

  initial begin
    logic [19:0] word;
    forever begin
      @(posedge s_clk);
      #(BUS_DELAY_NS);
      word = channel_sample(bus_slot, bus_sample);
      s_data = word[19:10];
      s_strobe = (bus_slot == 0 && !bus_drop_strobe) || bus_slot == bus_extra_strobe;
      if (bus_slot == bus_extra_strobe) bus_extra_strobe = -1;
      @(negedge s_clk);
      #(BUS_DELAY_NS);
      s_data = word[9:0];
      if (bus_slot >= bus_last_slot) begin
        bus_slot = 0;
        bus_sample++;
        bus_last_slot = 7;
      end else begin
        bus_slot++;
      end
    end
  end

  // sample bus in test mode, where the s_clk flops run on clk: one word per
  // clk cycle, I and the strobe after the rising edge, Q after the falling
  // edge; the slot count runs on through resets, and test_strobe_slot picks
  // the slot that carries the strobe (-1 for none)
  bit test_bus = 1'b0;
  int test_slot = 0;
  int test_strobe_slot = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (test_bus) begin
        #2.0;
        s_strobe = test_slot == test_strobe_slot;
        s_data = 10'(37 * test_slot + 5);
        @(negedge clk);
        #2.0;
        s_data = 10'(300 - 11 * test_slot);
        test_slot = (test_slot + 1) % 8;
      end
    end
  end

  // status pins change only every other clk edge, except when a reset
  // clears them all at once; lock_fell collects lock pins that fell

  logic [16:0] status_last = 17'd0;
  longint status_changed = 0;
  bit status_phase_known = 1'b0;
  logic [7:0] lock_fell = 8'd0;
  realtime lock_rose[8];

  // lock pins seen high since a run last cleared it
  logic [7:0] lock_seen = 8'd0;

  // the datapath reset asserts just after a rising edge of clk, so with
  // rst_n high a status pin falls only in the time step of such an edge
  realtime clk_rise = 0.0;

  always @(posedge clk) clk_rise = $realtime;

  always @(lock) lock_seen = lock_seen | lock;

  // woken by the pins rather than by every clk edge; pins that settle in
  // several steps of one edge count as one change
  always @(alert or irq or lock or rst_n) begin
    logic [16:0] status_now;
    longint now;
    status_now = {alert, irq, lock};
    now = clk_cycles();
    if (!rst_n) begin
      status_phase_known = 1'b0;
      status_last = 17'd0;
    end else if (status_now !== status_last) begin
      check(!$isunknown(status_now), $sformatf("status pins unknown: %b", status_now));
      check((status_last & ~status_now) == 17'd0 || $realtime == clk_rise,
            $sformatf("status pins %b fell %0.3f ns after the last rising clk edge", status_last & ~status_now,
                      $realtime - clk_rise));
      lock_fell = lock_fell | (status_last[7:0] & ~lock);
      for (int channel = 0; channel < 8; channel++) begin
        if (lock[channel] && !status_last[channel]) lock_rose[channel] = $realtime;
      end
      if (status_now == 17'd0) begin
        status_phase_known = 1'b0;
      end else if (now != status_changed || !status_phase_known) begin
        if (status_phase_known) begin
          check(((now - status_changed) % 2) == 0 && now - status_changed >= 2,
                $sformatf("status pins changed %0d cycles after the last change", now - status_changed));
        end
        status_phase_known = 1'b1;
      end
      status_changed = now;
      status_last = status_now;
    end
  end

  // chip start

  localparam logic [31:0] ID_VALUE = 32'h5645_0108;

  task automatic power_on(input real reset_ns);
    rst_n = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
  endtask

  task automatic configure(input logic [7:0] enable, input logic [15:0] guard, input logic [23:0] gain,
                           input logic [7:0] irq_enable);
    logic [31:0] data;
    reg_read(REG_ID, data);
    check(data == ID_VALUE, $sformatf("ID reads %08h", data));
    reg_write(REG_GUARD, {16'd0, guard});
    reg_write(REG_GAIN, {8'd0, gain});
    reg_write(REG_IRQ_EN, {24'd0, irq_enable});
    reg_write(REG_CHAN_EN, {24'd0, enable});
  endtask

  function automatic logic [15:0] guard_code(input int source);
    return (source == SOURCE_G128) ? 16'h3 : 16'h0;
  endfunction

  function automatic logic [15:0] guard_word();
    logic [15:0] word;
    word = 16'd0;
    for (int channel = 0; channel < 8; channel++) word[2 * channel +: 2] = guard_code(chan_source[channel])[1:0];
    return word;
  endfunction

  // waits for the lock pins; returns 0 on time-out
  task automatic wait_lock(input logic [7:0] mask, input real timeout_us, input string what, output bit locked);
    realtime start;
    start = $realtime;
    while ((lock & mask) != mask && $realtime - start < timeout_us * 1000.0) #1000.0;
    locked = (lock & mask) == mask;
    check(locked, $sformatf("%s: lock %b, expected %b within %0.0f us", what, lock, mask, timeout_us));
    if (locked) begin
      string times;
      times = "";
      for (int channel = 0; channel < 8; channel++) begin
        if (mask[channel]) times = {times, $sformatf(" %0.0f", (lock_rose[channel] - start) / 1000.0)};
      end
      $display("%0t ns: %s: lock %b after %0.0f us (channels:%s)", $time, what, lock, ($realtime - start) / 1000.0,
               times);
    end
  endtask

  // tracking states
  localparam int STATE_OFF = 0;
  localparam int STATE_ACQ1 = 1;
  localparam int STATE_WAIT1 = 2;
  localparam int STATE_SRCH = 5;
  localparam int STATE_TRACK = 7;
  localparam int STATE_LOCK = 8;

  localparam int FREQUENCY_TOLERANCE = 512;

  function automatic int signed_24(input logic [31:0] value);
    return int'(signed'(value[23:0]));
  endfunction

  task automatic check_frequency(input int channel, input string what);
    logic [31:0] data;
    int error;
    reg_read(REG_CHAN_FREQ + channel, data);
    check(data[31:24] == {8{data[23]}}, $sformatf("%s: CHAN_FREQ %0d not sign extended: %08h", what, channel, data));
    error = signed_24(data) - chan_offset[channel];
    $display("%0t ns: %s: channel %0d frequency word %0d, tuner %0d, error %0d", $time, what, channel,
             signed_24(data), chan_offset[channel], error);
    check(error <= FREQUENCY_TOLERANCE && error >= -FREQUENCY_TOLERANCE,
          $sformatf("%s: channel %0d frequency word %0d, tuner offset %0d", what, channel, signed_24(data),
                    chan_offset[channel]));
  endtask

  // frame store and frame state

  function automatic logic [11:0] store_addr(input int row, input int half);
    return REG_FRAME_STORE + 12'(2 * row + half);
  endfunction

  function automatic logic [31:0] frame_state(input int position, input int sync, input int expect_word,
                                              input bit decode, input logic [15:0] window);
    return {window, 4'd0, decode, 1'(expect_word), 2'(sync), 8'(position)};
  endfunction

  // signs of rows 0 to POSITION - 1 against the repeated TMCC bits of the
  // stream at some phase; returns the phase of the next symbol
  task automatic check_tmcc_bits(input int channel, input int least, input string what, output int next_phase);
    logic [31:0] state;
    logic [11:0] addrs[$];
    logic [31:0] data[$];
    int position;
    int length;
    bit bits[$];
    string text;
    string sent;
    int found;
    logic [7:0] pattern;
    reg_read(REG_FRAME_STATE + channel, state);
    position = state[7:0];
    next_phase = -1;
    check(state[9:8] == 2'd0, $sformatf("%s: channel %0d frame state %08h, expected search", what, channel, state));
    check(position >= least && position < 20,
          $sformatf("%s: channel %0d wrote %0d soft bytes since its restart, expected %0d to 19", what, channel,
                    position, least));
    if (position < 3 || position >= 20) return;
    for (int row = 0; row < position; row++) addrs.push_back(store_addr(row, channel / 4));
    reg_read_burst(addrs, data);
    text = "";
    for (int row = 0; row < position; row++) begin
      bits.push_back(data[row][8 * (channel % 4) + 7]);
      text = {text, data[row][8 * (channel % 4) + 7] ? "1" : "0"};
    end
    pattern = stream_tmcc[chan_source[channel]];
    length = stream_symbols[chan_source[channel]];
    sent = "";
    for (int symbol = 0; symbol < length; symbol++) sent = {sent, pattern[symbol] ? "1" : "0"};
    found = 0;
    for (int phase = 0; phase < length; phase++) begin
      bit same;
      same = 1'b1;
      for (int row = 0; row < position; row++) same &= bits[row] == pattern[(phase + row) % length];
      if (same) begin
        found++;
        next_phase = (phase + position) % length;
      end
    end
    $display("%0t ns: %s: channel %0d TMCC bits %s", $time, what, channel, text);
    check(found == 1, $sformatf("%s: channel %0d TMCC bits %s are not a part of the repeated sequence %s", what,
                                channel, text, sent));
  endtask

  // runs

  initial begin
    real watchdog_us;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "workload": watchdog_us = 45000.0;
      "resets": watchdog_us = 70000.0;
      "mbist": watchdog_us = 70000.0;
      "ring": watchdog_us = 5000.0;
      "decoder": watchdog_us = 10000.0;
      "estimate": watchdog_us = 12000.0;
      "test_mode": watchdog_us = 5000.0;
      "frame_loss": watchdog_us = 40000.0;
      "constant_input": watchdog_us = 9000.0;
      "capture_threshold": watchdog_us = 6000.0;
      "zero_dropout": watchdog_us = 42000.0;
      "restart_capture": watchdog_us = 30000.0;
      default: watchdog_us = 1000.0;
    endcase
    #(watchdog_us * 1000.0);
    check(1'b0, $sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    finish_bench();
  end

  // one process per run, so that each becomes a coroutine of its own size
  initial begin
    for (int channel = 0; channel < 8; channel++) begin
      chan_source[channel] = SOURCE_G16;
      chan_delay[channel] = 0;
      chan_offset[channel] = 0;
      chan_step[channel] = 0;
      chan_step_from[channel] = 0;
    end
    #0.5;
    $display("test %s, clk %0.3f ns, s_clk %0.1f ns, ring_clk %0.1f ns", test_name, clk_period, s_clk_period,
             RING_PERIOD_NS);
    if (!(test_name inside {"workload", "resets", "ring", "mbist", "decoder", "estimate", "test_mode",
                            "frame_loss", "constant_input", "capture_threshold", "zero_dropout",
                            "restart_capture"})) begin
      check(1'b0, $sformatf("unknown test %s", test_name));
      finish_bench();
    end
  end

  initial begin
    #1.0;
    if (test_name == "workload") begin
      run_workload();
      finish_bench();
    end
  end

  initial begin
    #1.0;
    if (test_name == "resets") begin
      run_resets();
      finish_bench();
    end
  end

  initial begin
    #1.0;
    if (test_name == "ring") begin
      run_ring();
      finish_bench();
    end
  end

  initial begin
    #1.0;
    if (test_name == "mbist") begin
      run_mbist();
      finish_bench();
    end
  end

  initial begin
    #1.0;
    if (test_name == "decoder") begin
      run_decoder();
      finish_bench();
    end
  end

  initial begin
    #1.0;
    if (test_name == "estimate") begin
      run_estimate();
      finish_bench();
    end
  end

  initial begin
    #1.0;
    if (test_name == "test_mode") begin
      run_test_mode();
      run_test_mode_access();
      finish_bench();
    end
  end

  initial begin
    #1.0;
    if (test_name == "frame_loss") begin
      run_frame_loss();
      finish_bench();
    end
  end

  initial begin
    #1.0;
    if (test_name == "constant_input") begin
      run_constant_input();
      finish_bench();
    end
  end

  initial begin
    #1.0;
    if (test_name == "capture_threshold") begin
      run_capture_threshold();
      finish_bench();
    end
  end

  initial begin
    #1.0;
    if (test_name == "zero_dropout") begin
      run_zero_dropout();
      finish_bench();
    end
  end

  initial begin
    #1.0;
    if (test_name == "restart_capture") begin
      run_restart_capture();
      finish_bench();
    end
  end

  `include "runs.svh"

endmodule
