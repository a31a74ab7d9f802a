// runs of vimba_tb, one task each, selected by +test=NAME

localparam logic [15:0] SYNC_W0 = 16'h35EE;
localparam logic [15:0] SYNC_W1 = 16'hCA11;
localparam int SCRATCH_ROW = 230;
// fft_start to tmcc_done: the FFT (2,370), at most one acq_done served
// first (about 90) and a whole tracked symbol (about 440), with 100 cycles
// for the soft-byte write and the rounded figures
localparam int SERVICE_LIMIT = 3000;
localparam logic [31:0] TIMING_RESET = 32'h100;

// s_clk of the runs other than the workload: 13.3 clk cycles per sample,
// above the 13 that the front end needs
localparam real FAST_S_CLK_NS = 116.0;
// a quarter of the rate: samples still come within 64 clk cycles, but a
// symbol takes longer than the symbol watchdog allows
localparam real SLOW_S_CLK_NS = 480.0;

task automatic tune(input int channel, input int source, input int offset, input int delay);
  chan_source[channel] = source;
  chan_offset[channel] = offset;
  chan_delay[channel] = delay % stream_length[source];
endtask

function automatic int guard_samples(input int channel);
  return (chan_source[channel] == SOURCE_G128) ? 128 : 16;
endfunction

task automatic start_all(input logic [7:0] enable, input logic [7:0] irq_enable);
  logic [31:0] data;
  power_on(1000.0);
  configure(enable, guard_word(), 24'd0, irq_enable);
  reg_read(REG_STICKY, data);
  check(data == 32'd0, $sformatf("STICKY reads %08h after start", data));
endtask

task automatic check_locked_channels(input logic [7:0] mask, input int least_bits, input string what);
  logic [31:0] data;
  int phase;
  reg_expect(REG_LOCK, 32'hFF, {24'd0, mask}, what);
  for (int channel = 0; channel < 8; channel++) begin
    if (!mask[channel]) continue;
    reg_expect(REG_CHAN_STATUS + channel, 32'hFFFF_FFFF, STATE_LOCK, $sformatf("%s: channel %0d state", what, channel));
    check_frequency(channel, what);
    reg_read(REG_CHAN_TIMING + channel, data);
    check(data[31:9] == 23'd0, $sformatf("%s: CHAN_TIMING %0d reads %08h", what, channel, data));
    $display("%0t ns: %s: channel %0d timing %0d", $time, what, channel, data[8:0]);
    if (least_bits > 0) check_tmcc_bits(channel, least_bits, what, phase);
  end
endtask

task automatic wait_symbol_end(input int channel);
  int source;
  source = chan_source[channel];
  do @(posedge s_clk);
  while (bus_slot != 0 || ((bus_sample + longint'(chan_delay[channel])) % longint'(stream_symbol[source])) != 0);
endtask

task automatic wait_symbol_middle(input int channel);
  int source;
  source = chan_source[channel];
  do @(posedge s_clk);
  while (bus_slot != 0 || ((bus_sample + longint'(chan_delay[channel])) % longint'(stream_symbol[source])) !=
         stream_symbol[source] / 2);
endtask

// waits for the next soft byte of a channel, for at most two symbols
task automatic wait_soft_byte(input int channel, input string what);
  logic [31:0] state;
  logic [31:0] first;
  realtime start;
  reg_read(REG_FRAME_STATE + channel, first);
  start = $realtime;
  do reg_read(REG_FRAME_STATE + channel, state);
  while (state[7:0] == first[7:0] && $realtime - start < 2.0 * symbol_ns(guard_samples(channel)));
  check(state[7:0] != first[7:0], $sformatf("%s: channel %0d wrote no soft byte", what, channel));
endtask

// reads the state of one channel in mask per frame until one is past the
// search, at most four frames after it; the response to the last read is
// left in the chip
task automatic wait_search_done(input logic [7:0] mask, input real timeout_us, input string what);
  logic [55:0] response;
  logic [11:0] addr;
  realtime start;
  bit done;
  int channel;
  start = $realtime;
  done = 1'b0;
  channel = 0;
  addr = 12'h000;
  while (!done && $realtime - start < timeout_us * 1000.0) begin
    do channel = (channel + 1) % 8;
    while (!mask[channel]);
    ring_xfer(ring_word(OP_READ, REG_CHAN_STATUS + channel, 32'd0), response);
    if (addr != 12'h000) begin
      ring_expect_response(response, STATUS_DONE, addr, what);
      done = response[39:8] > STATE_SRCH;
    end
    addr = REG_CHAN_STATUS + 12'(channel);
  end
  check(done, $sformatf("%s: no channel of %b past the search within %0.0f us", what, mask, timeout_us));
endtask

task automatic wait_state_left(input int channel, input int state, input real timeout_us, input string what);
  logic [31:0] data;
  realtime start;
  start = $realtime;
  do reg_read(REG_CHAN_STATUS + channel, data);
  while (data == state && $realtime - start < timeout_us * 1000.0);
  check(data != state, $sformatf("%s: channel %0d still in state %0d after %0.0f us", what, channel, state, timeout_us));
endtask

// decoder rows and their expected results

logic [63:0] decoder_rows[184];
logic [7:0] decoder_expect[8];

initial begin
  $readmemh("tests/cases/decoder_rows.hex", decoder_rows);
  $readmemh("tests/cases/decoder_expect.hex", decoder_expect);
end

function automatic logic [7:0] decoder_alerts();
  logic [7:0] mask;
  for (int lane = 0; lane < 8; lane++) mask[lane] = decoder_expect[lane][2] & decoder_expect[lane][1];
  return mask;
endfunction

task automatic write_code_rows(input logic [1:0] halves);
  logic [11:0] addrs[$];
  logic [31:0] values[$];
  for (int row = 0; row < 184; row++) begin
    for (int half = 0; half < 2; half++) begin
      if (!halves[half]) continue;
      addrs.push_back(store_addr(20 + row, half));
      values.push_back(decoder_rows[row][32 * half +: 32]);
    end
  end
  reg_write_burst(addrs, values);
endtask

task automatic wait_alert(input logic [7:0] expected, input string what);
  realtime start;
  start = $realtime;
  while (alert != expected && $realtime - start < 100000.0) #1000.0;
  check(alert == expected, $sformatf("%s: alert %b, expected %b", what, alert, expected));
endtask

// frame sync on live symbols

task automatic wait_symbol_written(input int channel, input int position, output bit written);
  logic [31:0] state;
  realtime start;
  start = $realtime;
  do begin
    reg_read(REG_FRAME_STATE + channel, state);
  end while (state[7:0] == position && $realtime - start < 3.0 * symbol_ns(guard_samples(channel)));
  written = state[7:0] != position;
  check(written, $sformatf("channel %0d wrote no symbol", channel));
endtask

// sets the frame state so that the next live symbol decides, with its bit
// predicted from the bits already in the frame store
task automatic arm_frame_state(input int channel, input int sync, input int position, input bit complete,
                               output bit armed, output bit next_bit, output logic [15:0] word);
  logic [31:0] state;
  logic [31:0] written;
  int phase;
  armed = 1'b0;
  for (int attempt = 0; attempt < 3 && !armed; attempt++) begin
    // start right after a symbol of the channel, so that no soft byte comes
    // between the rows read and the write
    bit seen;
    reg_read(REG_FRAME_STATE + channel, state);
    wait_symbol_written(channel, state[7:0], seen);
    check_tmcc_bits(channel, 3, "sync", phase);
    if (phase < 0) return;
    reg_read(REG_FRAME_STATE + channel, state);
    next_bit = stream_tmcc[chan_source[channel]][phase];
    if (complete) word = next_bit ? SYNC_W1 : SYNC_W0;
    else word = next_bit ? SYNC_W0 : SYNC_W1;
    written = frame_state(position, sync, word == SYNC_W1, 1'b0, {1'b0, word[15:1]});
    if (sync == 0) written = frame_state(position, 0, 0, 1'b0, {1'b0, word[15:1]});
    reg_write(REG_FRAME_STATE + channel, written);
    reg_read(REG_FRAME_STATE + channel, state);
    armed = state == written;
  end
  check(armed, $sformatf("channel %0d frame state could not be set between two symbols", channel));
endtask



// channel 0: a candidate confirmed by its sync word; channel 1: a candidate
// broken by the next symbol; channel 2: a sync word found in search. Rows 20
// to 203 of lanes 0 to 3 must hold the decoder rows and IRQ_EN bit 0 be set.
task automatic check_frame_sync();
  logic [31:0] data;
  logic [15:0] word;
  bit armed;
  bit written;
  bit next_bit;

  arm_frame_state(0, 1, 16, 1'b1, armed, next_bit, word);
  if (armed) begin
    wait_symbol_written(0, 16, written);
    reg_read(REG_FRAME_STORE + 2 * 16, data);
    check(data[7] == next_bit, "sync: channel 0 live bit was not the predicted one");
    reg_expect(REG_FRAME_STATE + 0, 32'hFFFF_FFFF, frame_state(17, 2, word != SYNC_W1, 1'b0, word),
               "confirmed frame state");
    wait_alert(8'h01, "confirmed frame");
    reg_expect(REG_CHAN_DECODE + 0, 32'hFFFF_FFFF, decoder_expect[0], "decode of the confirmed frame");
    check(irq == 1'b1, "irq low with the alert of an enabled channel");
  end

  arm_frame_state(1, 1, 16, 1'b0, armed, next_bit, word);
  if (armed) begin
    wait_symbol_written(1, 16, written);
    reg_read(REG_FRAME_STORE + 2 * 16, data);
    check(data[15] == next_bit, "sync: channel 1 live bit was not the predicted one");
    reg_read(REG_FRAME_STATE + 1, data);
    check(data[9:0] == 10'd17, $sformatf("unconfirmed candidate: FRAME_STATE 1 reads %08h", data));
    wait_us(100.0);
    check(alert[1] == 1'b0, "alert from an unconfirmed candidate");
    reg_expect(REG_CHAN_DECODE + 1, 32'hFFFF_FFFF, 32'd0, "decode of an unconfirmed candidate");
  end

  arm_frame_state(2, 0, 100, 1'b1, armed, next_bit, word);
  if (armed) begin
    wait_symbol_written(2, 100, written);
    reg_read(REG_FRAME_STORE + 2 * 100, data);
    check(data[23] == next_bit, "sync: channel 2 live bit was not the predicted one");
    reg_expect(REG_FRAME_STATE + 2, 32'hFFFF_FFFF, frame_state(17, 1, word != SYNC_W1, 1'b0, word),
               "candidate found in search");
    reg_expect(REG_CHAN_DECODE + 2, 32'hFFFF_FFFF, 32'd0, "decode of a candidate");
  end
  check(alert == 8'h01, $sformatf("sync: alert %b at the end", alert));
endtask

// soft values across a carrier step on a locked channel. A soft value is the
// real part of its product after removal of the common phase, so it keeps
// its size however far the phase turns between two symbols; the real part
// of the product alone falls with the cosine of that turn.

// about 0.2 carrier spacings: one symbol after the step the phase turns by
// about 65 degrees between symbols, within the loop's pull-in
localparam int CARRIER_STEP = 3310;

function automatic int soft_size(input logic [7:0] value);
  logic [7:0] size;
  size = value[7] ? ~value : value;
  return int'({24'd0, size});
endfunction

task automatic start_carrier_step(input int channel, output int position);
  logic [31:0] state;
  reg_read(REG_FRAME_STATE + channel, state);
  position = state[7:0];
  chan_step_from[channel] = bus_sample + 1;
  chan_step[channel] = CARRIER_STEP;
endtask

// rows up to position - 1 were written before the step, and the turn is
// largest in one of the next four
task automatic check_carrier_step(input int channel, input int position);
  logic [11:0] addrs[$];
  logic [31:0] data[$];
  logic [31:0] state;
  int size[7];
  int reference;
  string text;
  reg_read(REG_FRAME_STATE + channel, state);
  check(position >= 3 && position <= 196 && state[7:0] >= position + 4,
        $sformatf("carrier step: channel %0d position %0d before the step, %0d after", channel, position,
                  state[7:0]));
  if (position < 3 || position > 196 || state[7:0] < position + 4) return;
  for (int row = position - 3; row < position + 4; row++) addrs.push_back(store_addr(row, channel / 4));
  reg_read_burst(addrs, data);
  text = "";
  reference = 255;
  foreach (data[index]) begin
    size[index] = soft_size(data[index][8 * (channel % 4) +: 8]);
    text = {text, $sformatf(" %0d", size[index])};
    if (index < 3 && size[index] < reference) reference = size[index];
  end
  $display("%0t ns: carrier step: channel %0d soft value sizes%s", $time, channel, text);
  check(reference >= 8, $sformatf("carrier step: channel %0d soft values of size %0d before the step", channel,
                                  reference));
  for (int index = 3; index < 7; index++) begin
    check(2 * size[index] >= reference,
          $sformatf("carrier step: channel %0d soft value of row %0d has size %0d, against %0d before the step",
                    channel, position - 3 + index, size[index], reference));
  end
endtask

// channel 7 is disabled in the clk cycle of the last bank write of its FFT,
// which abandons the job, and the banks must stay free for the other
// channels. The FFT schedule follows the sample stream, so that write comes
// a fixed time after the end of a channel 7 symbol, and the ring edges are
// moved once so that the frame's end reaches the clk domain in that cycle.
// Both times hold only for this run's enables, delays and offsets. With
// another schedule the disable lands in some other cycle and the run still
// passes, so they must be found again from a simulation that shows the
// scheduler.
localparam real DISABLE_RING_SHIFT_NS = 55.5;
localparam real DISABLE_AFTER_NS = 18011.4;

task automatic disable_at_last_write();
  ring_pause_ns = DISABLE_RING_SHIFT_NS;
  wait_symbol_end(7);
  #(DISABLE_AFTER_NS);
  reg_write(REG_CHAN_EN, 32'h7F);
  reg_expect(REG_CHAN_STATUS + 7, 32'hFFFF_FFFF, STATE_OFF, "channel 7 disabled at its last FFT write");
endtask

// workload: eight channels at G = 16 from reset to several locked symbols, at
// the ends of the pull-in range (+-16 and +-16.4 carriers), at +-397 Hz and
// two other offsets, one channel in each eighth of the symbol; then frame
// sync on live symbols

int workload_offsets[8] = '{262144, -262144, 6556, 268698, -6556, -268698, 37683, -148275};

// power window of the workload, taken at the pins. The enable reaches the
// clk domain a few cycles after its write frame, and the write's response
// comes one frame later, so every channel has been acquiring for at most a
// frame when start_all returns; the states read back confirm it.
realtime all_acquiring_at;

task automatic report_acquiring(input logic [7:0] mask, input string what);
  logic [11:0] addrs[$];
  logic [31:0] data[$];
  all_acquiring_at = $realtime;
  for (int channel = 0; channel < 8; channel++) begin
    if (mask[channel]) addrs.push_back(REG_CHAN_STATUS + 12'(channel));
  end
  reg_read_burst(addrs, data);
  foreach (data[index]) begin
    check(data[index] >= STATE_ACQ1 && data[index] < STATE_SRCH,
          $sformatf("%s: channel %0d in state %0d after the enable", what, addrs[index] - REG_CHAN_STATUS,
                    data[index]));
  end
  $display("FIGURE all_acquiring_ns %0d", longint'(all_acquiring_at));
endtask

task automatic report_first_lock(input logic [7:0] mask, input string what);
  realtime first;
  bit found;
  found = 1'b0;
  for (int channel = 0; channel < 8; channel++) begin
    if (mask[channel] && lock_rose[channel] > all_acquiring_at && (!found || lock_rose[channel] < first)) begin
      first = lock_rose[channel];
      found = 1'b1;
    end
  end
  check(found, $sformatf("%s: no lock edge after the enable", what));
  if (found) $display("FIGURE first_lock_ns %0d", longint'(first));
endtask

task automatic run_workload();
  logic [31:0] data;
  bit locked;
  int step_position;
  for (int channel = 0; channel < 8; channel++) begin
    tune(channel, SOURCE_G16, workload_offsets[channel], 311 + 1189 * channel);
  end
  start_all(8'hFF, 8'h01);
  report_acquiring(8'hFF, "workload");
  write_code_rows(2'b01);
  wait_lock(8'hFF, 30000.0, "workload", locked);
  if (!locked) return;
  report_first_lock(8'hFF, "workload");
  lock_fell = 8'd0;

  wait_us(4.0 * symbol_ns(16) / 1000.0);
  check(lock == 8'hFF && lock_fell == 8'd0, $sformatf("workload: lock %b, fell %b after locking", lock, lock_fell));
  check_locked_channels(8'hFF, 7, "workload");

  reg_read(REG_STICKY, data);
  check(data == 32'd0, $sformatf("workload: STICKY reads %08h (OVERRUN %02h)", data, data[15:8]));
  check(irq == 1'b0 && alert == 8'd0, $sformatf("workload: irq %b, alert %b", irq, alert));

  reg_read(REG_SERVICE_MAX, data);
  check(data[31:16] == 16'd0, $sformatf("SERVICE_MAX reads %08h", data));
  check(data[15:0] > 2370 && data[15:0] <= SERVICE_LIMIT,
        $sformatf("SERVICE_MAX %0d cycles, expected above one FFT and at most %0d", data[15:0], SERVICE_LIMIT));
  $display("FIGURE symbol_cycles %0d", data[15:0]);
  check(lock == 8'hFF && lock_fell == 8'd0, $sformatf("workload: lock %b, fell %b", lock, lock_fell));

  // channel 4 takes a carrier step and channel 7 is disabled while channels
  // 0 to 2 find their frames
  start_carrier_step(4, step_position);
  disable_at_last_write();
  check_frame_sync();
  check_carrier_step(4, step_position);
  check(lock == 8'h7F && (lock_fell & 8'h7F) == 8'd0,
        $sformatf("workload: lock %b, fell %b at the end", lock, lock_fell));
endtask

// s_clk stops half way through a symbol of channel 0 and starts again; the
// real time that passed is skipped in the streams
task automatic stop_samples();
  logic [31:0] data;
  longint stopped;
  longint skipped;
  reg_read(REG_SERVICE_MAX, data);
  check(data[15:0] != 16'd0, "SERVICE_MAX is 0 before the stop");
  wait_symbol_middle(0);
  check(irq == 1'b0, "irq high before the stop");
  @(negedge s_clk);
  s_clk_running = 1'b0;
  stopped = clk_cycles();
  wait_cycles(150);
  check(irq == 1'b1, "irq not high 150 cycles after the last sample");
  wait_cycles(2000);
  check(lock == 8'd0, $sformatf("lock %b 2,000 cycles after the samples stopped", lock));
  reg_expect(REG_STICKY, 32'hFFFF_FFFF, 32'h1, "STICKY with s_clk stopped");
  reg_write(REG_SERVICE_MAX, 32'd0);
  reg_expect(REG_SERVICE_MAX, 32'hFFFF_FFFF, 32'd0, "SERVICE_MAX cleared with s_clk stopped");
  reg_read(REG_CHAN_STATUS + 2, data);
  check(data == STATE_WAIT1, $sformatf("channel 2 state %0d with s_clk stopped", data));
  wait_us(100.0);

  skipped = longint'(real'(clk_cycles() - stopped) * clk_step / (8.0 * s_clk_period));
  bus_sample = bus_sample + skipped;
  s_clk_running = 1'b1;
  wait_us(10.0);
  check(irq == 1'b1, "irq fell before SAMPLE_LOSS was cleared");
  reg_write(REG_STICKY, 32'h1);
  wait_us(2.0);
  check(irq == 1'b0, "irq high after SAMPLE_LOSS was cleared");
endtask

// symbol watchdog of the locked channels in mask, at G = 16. The watchdog
// counts 64 ticks of 4,600 cycles, so symbols of 288,400 cycles, just under
// its 289,800, must keep every lock whatever the tick phase. Each channel
// gets two whole ones, whose starts lie 3,200 cycles apart in the tick
// phase. A symbol is 1,056 samples of eight words.
localparam int CLOSE_SYMBOL_CYCLES = 288400;

task automatic slow_samples(input logic [7:0] mask);
  logic [31:0] data;
  longint slowed;
  longint last_end;
  lock_fell = 8'd0;
  s_clk_period = real'(CLOSE_SYMBOL_CYCLES) * clk_step / (8.0 * 1056.0);
  last_end = 0;
  for (int channel = 0; channel < 8; channel++) begin
    longint length;
    longint next_end;
    if (!mask[channel]) continue;
    length = longint'(stream_symbol[chan_source[channel]]);
    next_end = bus_sample + length - (bus_sample + longint'(chan_delay[channel])) % length;
    if (next_end + 2 * length > last_end) last_end = next_end + 2 * length;
  end
  // 64 samples more for the FFT and tracking of the last one
  while (bus_sample < last_end + 64) @(posedge s_clk);
  check(lock_fell == 8'd0, $sformatf("lock fell on %b with symbols of %0d cycles", lock_fell, CLOSE_SYMBOL_CYCLES));
  s_clk_period = SLOW_S_CLK_NS;
  slowed = clk_cycles();
  while (lock != 8'd0 && clk_cycles() - slowed < 800000) wait_cycles(1000);
  check(lock == 8'd0, $sformatf("lock %b 800,000 cycles after the slow-down", lock));
  reg_expect(REG_STICKY, 32'hFFFF_FFFF, {8'd0, mask, 16'd0}, "STICKY after the symbol watchdog");
  check(irq == 1'b0, "irq high after a symbol loss");
  reg_read(REG_CHAN_STATUS + 6, data);
  check(data >= STATE_ACQ1 && data < STATE_TRACK,
        $sformatf("channel 6 state %0d after the symbol watchdog, expected acquisition", data));
  s_clk_period = s_clk_base;
endtask

// each reset in mid-traffic: a channel disable and a datapath reset of
// locked channels, the relock after it, the symbol watchdog, a sample reset
// and rst_n while a frame is shifted

int reset_offsets[8] = '{37683, -93389, 181862, -3277, 122061, -222822, 9830, -148275};

task automatic tune_all(input int source, input int delay_step, input int delay_base);
  for (int channel = 0; channel < 8; channel++) tune(channel, source, reset_offsets[channel], delay_base + channel * delay_step);
endtask

task automatic run_resets();
  logic [31:0] data;
  logic [55:0] response;
  bit locked;
  s_clk_base = FAST_S_CLK_NS;
  s_clk_period = s_clk_base;
  tune_all(SOURCE_G16, 1733, 57);
  start_all(8'hFF, 8'h00);
  wait_lock(8'hFF, 30000.0, "resets: start", locked);
  if (!locked) return;

  // channel disable
  lock_fell = 8'd0;
  reg_write(REG_CHAN_EN, 32'hF7);
  reg_expect(REG_CHAN_STATUS + 3, 32'hFFFF_FFFF, STATE_OFF, "disabled channel state");
  reg_expect(REG_CHAN_FREQ + 3, 32'hFFFF_FFFF, 32'd0, "disabled channel frequency");
  reg_expect(REG_CHAN_TIMING + 3, 32'hFFFF_FFFF, TIMING_RESET, "disabled channel timing");
  reg_expect(REG_FRAME_STATE + 3, 32'hFFFF_FFFF, 32'd0, "disabled channel frame state");
  check(lock[3] == 1'b0, "lock[3] still high with the channel disabled");
  reg_expect(REG_LOCK, 32'hFF, 32'hF7, "LOCK with channel 3 disabled");
  ring_xfer(ring_word(OP_WRITE, REG_CHAN_EN, 32'hFF), response);
  ring_xfer(ring_word(OP_READ, REG_CHAN_STATUS + 3, 32'd0), response);
  ring_expect_response(response, STATUS_DONE, REG_CHAN_EN, "enable channel 3");
  ring_xfer(ring_word(OP_NOP, 12'h000, 32'd0), response);
  ring_expect_response(response, STATUS_DONE, REG_CHAN_STATUS + 3, "state read after enable");
  check(response[39:8] == STATE_ACQ1 || response[39:8] == STATE_WAIT1,
        $sformatf("channel 3 state %0d right after enable, expected acquisition", response[39:8]));
  reg_expect(REG_STICKY, 32'hFFFF_FFFF, 32'd0, "STICKY after channel disable");
  check((lock_fell & 8'hF7) == 8'd0, $sformatf("channel disable dropped other locks: %b", lock_fell));

  // datapath reset with seven channels locked
  reg_write(REG_FRAME_STORE + 2 * SCRATCH_ROW, 32'h1234_5678);
  reg_write(REG_FRAME_STORE + 2 * SCRATCH_ROW + 1, 32'h9ABC_DEF0);
  reg_read(REG_SERVICE_MAX, data);
  check(data[15:0] != 16'd0, "SERVICE_MAX is 0 with locked channels");
  check((lock & 8'hF7) == 8'hF7, $sformatf("lock %b before DP_RESET", lock));
  reg_write(REG_CONTROL, 32'h1);
  check(lock == 8'd0, $sformatf("lock %b right after DP_RESET", lock));
  reg_refused(OP_READ, REG_CHAN_STATUS + 0, 32'd0, "CHAN_STATUS read in datapath reset");
  reg_refused(OP_WRITE, REG_FRAME_STATE + 1, 32'h0000_0005, "FRAME_STATE write in datapath reset");
  reg_refused(OP_READ, REG_FRAME_STORE + 2 * SCRATCH_ROW, 32'd0, "frame store read in datapath reset");
  reg_refused(OP_WRITE, REG_FRAME_STORE + 2 * SCRATCH_ROW, 32'hDEAD_BEEF, "frame store write in datapath reset");
  reg_expect(REG_CHAN_EN, 32'hFFFF_FFFF, 32'hFF, "CHAN_EN in datapath reset");
  reg_expect(REG_LOCK, 32'hFFFF_FFFF, 32'd0, "LOCK in datapath reset");
  reg_expect(REG_STICKY, 32'hFFFF_FFFF, 32'd0, "STICKY in datapath reset");
  reg_expect(REG_ALERT, 32'hFFFF_FFFF, 32'd0, "ALERT in datapath reset");
  reg_expect(REG_SERVICE_MAX, 32'hFFFF_FFFF, 32'd0, "SERVICE_MAX in datapath reset");
  reg_expect(REG_MBIST, 32'hFFFF_FFFF, 32'd0, "MBIST in datapath reset");
  reg_write(REG_CHAN_EN, 32'h7F);
  check(lock == 8'd0 && irq == 1'b0 && alert == 8'd0, "pins not cleared in datapath reset");
  ring_xfer(ring_word(OP_WRITE, REG_CONTROL, 32'h0), response);
  ring_xfer(ring_word(OP_READ, REG_CHAN_STATUS + 0, 32'd0), response);
  ring_expect_response(response, STATUS_DONE, REG_CONTROL, "DP_RESET release");
  ring_xfer(ring_word(OP_READ, REG_FRAME_STORE + 2 * SCRATCH_ROW, 32'd0), response);
  ring_expect_response(response, STATUS_DONE, REG_CHAN_STATUS + 0, "first access after DP_RESET");
  check(response[39:8] == STATE_ACQ1 || response[39:8] == STATE_WAIT1,
        $sformatf("channel 0 state %0d right after DP_RESET, expected acquisition", response[39:8]));
  ring_xfer(ring_word(OP_READ, REG_CHAN_STATUS + 7, 32'd0), response);
  ring_expect_response(response, STATUS_DONE, REG_FRAME_STORE + 2 * SCRATCH_ROW, "frame store after DP_RESET");
  check(response[39:8] == 32'h1234_5678, $sformatf("frame store row lost in DP_RESET: %08h", response[39:8]));
  ring_xfer(ring_word(OP_READ, REG_FRAME_STATE + 0, 32'd0), response);
  ring_expect_response(response, STATUS_DONE, REG_CHAN_STATUS + 7, "state of channel 7");
  check(response[39:8] == STATE_OFF, "CHAN_EN written in DP_RESET did not take effect");
  ring_xfer(ring_word(OP_NOP, 12'h000, 32'd0), response);
  ring_expect_response(response, STATUS_DONE, REG_FRAME_STATE + 0, "frame state after DP_RESET");
  check(response[39:8] == 32'd0, $sformatf("FRAME_STATE 0 reads %08h after DP_RESET", response[39:8]));

  // the one relock of this run, with channel 7 enabled again so that the
  // symbol watchdog of every channel is tried
  reg_write(REG_CHAN_EN, 32'hFF);
  wait_lock(8'hFF, 30000.0, "resets: after DP_RESET", locked);
  for (int channel = 0; channel < 8; channel++) check_frequency(channel, "after DP_RESET");
  reg_expect(REG_STICKY, 32'hFFFF_FFFF, 32'd0, "STICKY after the relock");
  if (!locked) return;

  // symbol watchdog
  slow_samples(8'hFF);
  reg_write(REG_STICKY, 32'hFFFF_FFFF);
  reg_expect(REG_STICKY, 32'hFFFF_FFFF, 32'd0, "STICKY cleared after the symbol watchdog");

  // sample reset while the channels acquire
  reg_read(REG_SERVICE_MAX, data);
  check(data[15:0] != 16'd0, "SERVICE_MAX is 0 after tracked symbols");
  reg_write(REG_CONTROL, 32'h2);
  bus_drop_strobe = 1'b1;
  bus_last_slot = 4;
  reg_expect(REG_CHAN_STATUS + 0, 32'hFFFF_FFF0, 32'd0, "clk register during sample reset");
  wait_us(20.0);
  check(lock == 8'd0, $sformatf("lock %b during sample reset", lock));
  check(irq == 1'b1, "irq low during sample reset");
  reg_expect(REG_STICKY, 32'hFFFF_FFFF, 32'h1, "STICKY during sample reset");
  reg_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h2, "CONTROL during sample reset");
  reg_expect(REG_CHAN_EN, 32'hFFFF_FFFF, 32'hFF, "CHAN_EN during sample reset");
  reg_expect(REG_CHAN_STATUS + 0, 32'hFFFF_FFFF, STATE_WAIT1, "channel 0 state during sample reset");
  reg_read(REG_SERVICE_MAX, data);
  check(data[15:0] != 16'd0, "SERVICE_MAX cleared by the sample reset");
  reg_write(REG_CONTROL, 32'h0);
  // the strobe comes back three words off its old phase, which a slot count
  // cleared by the reset takes as slot 0
  bus_drop_strobe = 1'b0;
  wait_us(10.0);
  reg_expect(REG_STICKY, 32'h2, 32'd0, "SLOT_ERROR after a sample reset that moved the strobe");
  reg_write(REG_STICKY, 32'hFFFF_FFFF);

  // samples resume: capture 1 of every channel completes
  for (int channel = 0; channel < 8; channel++) wait_state_left(channel, STATE_WAIT1, 4000.0, "after sample reset");
  reg_expect(REG_STICKY, 32'hFFFF_FFFF, 32'd0, "STICKY after sample reset");
  reg_expect(REG_FRAME_STORE + 2 * SCRATCH_ROW, 32'hFFFF_FFFF, 32'h1234_5678, "frame store after sample reset");

  // rst_n while a frame is being shifted, with SAMPLE_LOSS raising irq
  reg_write(REG_CONTROL, 32'h2);
  wait_us(2.0);
  check(irq == 1'b1, "irq low before rst_n");
  fork
    ring_xfer(ring_word(OP_WRITE, REG_IRQ_EN, 32'hAA), response);
    begin
      #(30.0 * RING_PERIOD_NS);
      rst_n = 1'b0;
      #(8000.0);
      rst_n = 1'b1;
    end
  join
  check(lock == 8'd0 && irq == 1'b0 && alert == 8'd0, "pins not cleared by rst_n");
  ring_xfer(ring_word(OP_READ, REG_ID, 32'd0), response);
  check(response == 56'd0, $sformatf("first frame after rst_n returned %014h", response));
  ring_xfer(ring_word(OP_NOP, 12'h000, 32'd0), response);
  ring_expect_response(response, STATUS_DONE, REG_ID, "ID after rst_n");
  check(response[39:8] == ID_VALUE, "ID after rst_n");
  for (int addr = 1; addr <= 15; addr++) begin
    reg_expect(12'(addr), 32'hFFFF_FFFF, 32'd0, $sformatf("register %03h after rst_n", addr));
  end
  for (int channel = 0; channel < 8; channel++) begin
    reg_expect(REG_CHAN_STATUS + channel, 32'hFFFF_FFFF, 32'd0, "CHAN_STATUS after rst_n");
    reg_expect(REG_CHAN_FREQ + channel, 32'hFFFF_FFFF, 32'd0, "CHAN_FREQ after rst_n");
    reg_expect(REG_CHAN_TIMING + channel, 32'hFFFF_FFFF, TIMING_RESET, "CHAN_TIMING after rst_n");
    reg_expect(REG_CHAN_DECODE + channel, 32'hFFFF_FFFF, 32'd0, "CHAN_DECODE after rst_n");
    reg_expect(REG_FRAME_STATE + channel, 32'hFFFF_FFFF, 32'd0, "FRAME_STATE after rst_n");
  end
  reg_expect(REG_FRAME_STORE + 2 * SCRATCH_ROW + 1, 32'hFFFF_FFFF, 32'h9ABC_DEF0, "frame store after rst_n");
  configure(8'hFF, guard_word(), 24'd0, 8'h00);
  reg_read(REG_CHAN_STATUS + 4, data);
  check(data == STATE_ACQ1 || data == STATE_WAIT1, $sformatf("channel 4 state %0d after rst_n, expected acquisition", data));
  reg_expect(REG_STICKY, 32'hFFFF_FFFF, 32'd0, "STICKY after rst_n");
endtask

// register ring protocol

task automatic ring_bad_frame(input logic [167:0] bits, input int count, input string what);
  logic [167:0] seen;
  logic [55:0] response;
  ring_shift(bits, count, seen);
  ring_xfer(ring_word(OP_NOP, 12'h000, 32'd0), response);
  check(response == 56'hE0_0000_0000_00A1, $sformatf("%s: response %014h, expected DISCARDED", what, response));
endtask

task automatic run_ring();
  logic [31:0] data;
  logic [55:0] response;
  logic [55:0] word;
  logic [55:0] behind;
  logic [167:0] seen;
  logic [11:0] addrs[$];
  logic [31:0] values[$];
  logic [31:0] read_back[$];
  bit locked;

  tune_all(SOURCE_G16, 1000, 0);
  power_on(800.0);

  // first frame three cycles after reset, with an all-zero response
  ring_xfer(ring_word(OP_READ, REG_ID, 32'd0), response);
  check(response == 56'd0, $sformatf("first response after reset %014h", response));
  ring_xfer(ring_word(OP_NOP, 12'h000, 32'd0), response);
  ring_expect_response(response, STATUS_DONE, REG_ID, "ID");
  check(response[39:8] == ID_VALUE, $sformatf("ID reads %08h", response[39:8]));
  ring_xfer(ring_word(OP_NOP, 12'h000, 32'd0), response);
  check(response == ring_word(STATUS_DONE, 12'h000, 32'd0), $sformatf("no-operation response %014h", response));

  // read and write, unused bits
  reg_write(REG_CHAN_EN, 32'hFFFF_FF5A);
  reg_expect(REG_CHAN_EN, 32'hFFFF_FFFF, 32'h5A, "CHAN_EN");
  reg_write(REG_GUARD, 32'hFFFF_1B4E);
  reg_expect(REG_GUARD, 32'hFFFF_FFFF, 32'h1B4E, "GUARD");
  reg_write(REG_GAIN, 32'hFF12_3456);
  reg_expect(REG_GAIN, 32'hFFFF_FFFF, 32'h12_3456, "GAIN");
  reg_write(REG_IRQ_EN, 32'h1234_56C3);
  reg_expect(REG_IRQ_EN, 32'hFFFF_FFFF, 32'hC3, "IRQ_EN");
  reg_write(REG_CONTROL, 32'hFFFF_FFFC);
  reg_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL unused bits");
  reg_write(REG_ID, 32'h0);
  reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
  reg_write(REG_LOCK, 32'hFF);
  reg_expect(REG_LOCK, 32'hFFFF_FFFF, 32'h0, "LOCK after a write");
  for (int addr = 12'h00B; addr <= 12'h00F; addr++) begin
    reg_write(12'(addr), 32'hFFFF_FFFF);
    reg_expect(12'(addr), 32'hFFFF_FFFF, 32'h0, $sformatf("unused register %03h", addr));
  end

  // other op codes act as no operation
  for (int op = 3; op < 16; op += 4) begin
    reg_access(4'(op), REG_CHAN_EN, 32'h0000_0003, STATUS_DONE, "other op code", data);
    check(data == 32'd0, $sformatf("op %0d response data %08h", op, data));
  end
  reg_expect(REG_CHAN_EN, 32'hFFFF_FFFF, 32'h5A, "CHAN_EN after other op codes");

  // aborted, short, long and corrupted frames are discarded with no effect
  word = ring_word(OP_WRITE, REG_CHAN_EN, 32'h0000_000F);
  ring_bad_frame({112'd0, word} >> 36, 20, "aborted frame");
  ring_bad_frame({112'd0, word} >> 1, 55, "55-bit frame");
  ring_bad_frame({111'd0, word, 1'b1}, 57, "57-bit frame");
  ring_bad_frame({112'd0, word ^ 56'h1}, 56, "bad check field");
  ring_bad_frame({112'd0, word ^ 56'h10_0000_0000_0000}, 56, "corrupted op");
  ring_bad_frame({56'd0, word, word ^ 56'h80}, 112, "chain with a bad last word");
  reg_expect(REG_CHAN_EN, 32'hFFFF_FFFF, 32'h5A, "CHAN_EN after discarded frames");

  // daisy chain: the first word passes through to the chip behind
  behind = ring_word(OP_WRITE, REG_CHAN_EN, 32'h0000_0081);
  word = ring_word(OP_WRITE, REG_IRQ_EN, 32'h0000_003C);
  ring_shift({56'd0, behind, word}, 112, seen);
  check(seen[55:0] == behind, $sformatf("chain: passed %014h, sent %014h", seen[55:0], behind));
  ring_xfer(ring_word(OP_NOP, 12'h000, 32'd0), response);
  ring_expect_response(response, STATUS_DONE, REG_IRQ_EN, "chain write");
  reg_expect(REG_IRQ_EN, 32'hFFFF_FFFF, 32'h3C, "IRQ_EN written through a chain");
  reg_expect(REG_CHAN_EN, 32'hFFFF_FFFF, 32'h5A, "CHAN_EN not written by the word for the chip behind");
  ring_shift({behind, behind, ring_word(OP_READ, REG_IRQ_EN, 32'd0)}, 168, seen);
  check(seen[111:56] == behind && seen[55:0] == behind, "three-word chain did not pass the first two words");
  ring_xfer(ring_word(OP_NOP, 12'h000, 32'd0), response);
  ring_expect_response(response, STATUS_DONE, REG_IRQ_EN, "read through a chain");
  check(response[39:8] == 32'h3C, "read through a chain");

  // clk-domain registers at the shortest gap
  reg_write(REG_CHAN_EN, 32'h00);
  reg_write(REG_GUARD, 32'h0);
  for (int channel = 0; channel < 8; channel++) addrs.push_back(REG_CHAN_STATUS + channel);
  for (int channel = 0; channel < 8; channel++) addrs.push_back(REG_CHAN_FREQ + channel);
  for (int channel = 0; channel < 8; channel++) addrs.push_back(REG_CHAN_DECODE + channel);
  reg_read_burst(addrs, read_back);
  foreach (read_back[index]) check(read_back[index] == 32'd0, $sformatf("register %03h reads %08h", addrs[index], read_back[index]));
  reg_expect(12'h040, 32'hFFFF_FFFF, 32'd0, "unused address 040");

  // frame store rows
  addrs = {};
  values = {};
  for (int row = 204; row < 212; row++) begin
    for (int half = 0; half < 2; half++) begin
      addrs.push_back(store_addr(row, half));
      values.push_back(32'h0101_0101 * (row - 200) ^ (half ? 32'hA5A5_0000 : 32'h0000_5A5A));
    end
  end
  reg_write_burst(addrs, values);
  reg_read_burst(addrs, read_back);
  foreach (read_back[index]) begin
    check(read_back[index] == values[index],
          $sformatf("frame store %03h reads %08h, wrote %08h", addrs[index], read_back[index], values[index]));
  end

  // frame state of an enabled channel
  reg_write(REG_CHAN_EN, 32'h01);
  wait_us(20.0);
  reg_write(REG_FRAME_STATE + 0, frame_state(123, 1, 1, 1'b0, 16'hA5C3));
  reg_expect(REG_FRAME_STATE + 0, 32'hFFFF_FFFF, frame_state(123, 1, 1, 1'b0, 16'hA5C3), "FRAME_STATE");
  reg_write(REG_FRAME_STATE + 0, 32'hFFFF_F7FF);
  reg_expect(REG_FRAME_STATE + 0, 32'hFFFF_FFFF, 32'hFFFF_07FF, "FRAME_STATE unused bits");
  reg_write(REG_FRAME_STATE + 1, frame_state(5, 1, 0, 1'b0, 16'h1234));
  reg_expect(REG_FRAME_STATE + 1, 32'hFFFF_FFFF, 32'd0, "FRAME_STATE of a disabled channel");

  // SERVICE_MAX clears on any write
  reg_write(REG_SERVICE_MAX, 32'h1234);
  reg_expect(REG_SERVICE_MAX, 32'hFFFF_FFFF, 32'd0, "SERVICE_MAX after a write");

  // a strobe at slot 5 is flagged, and the next regular strobe realigns
  reg_expect(REG_STICKY, 32'hFFFF_FFFF, 32'd0, "STICKY before the slot error");
  bus_drop_strobe = 1'b1;
  wait_us(2.0);
  bus_drop_strobe = 1'b0;
  wait_us(2.0);
  reg_expect(REG_STICKY, 32'hFFFF_FFFF, 32'd0, "STICKY after a missing strobe");
  bus_extra_strobe = 5;
  wait_us(4.0);
  reg_expect(REG_STICKY, 32'hFFFF_FFFF, 32'h2, "STICKY after a strobe at slot 5");
  reg_write(REG_STICKY, 32'h2);
  wait_us(4.0);
  reg_expect(REG_STICKY, 32'hFFFF_FFFF, 32'd0, "STICKY after clearing SLOT_ERROR");
endtask

// memory test

task automatic wait_mbist_done(input string what, output logic [31:0] data);
  realtime start;
  start = $realtime;
  do begin
    reg_read(REG_MBIST, data);
  end while (!data[12] && $realtime - start < 200000.0);
  check(data[12] == 1'b1, $sformatf("%s: MBIST not done after 200 us: %08h", what, data));
  check(data[11:0] == 12'd0 && data[31:14] == 18'd0, $sformatf("%s: MBIST reads %08h", what, data));
endtask

// memory test in the first FFTs; the relock after it is the acquisition at
// G = 128: +-397 Hz and +-16 carriers on channels 0 to 3, and channels 4 to 7
// at one timing so that their FFTs run back to back, eight samples after
// channel 1. Then the FFT order and the service time of a lone channel, and
// s_clk stops in the middle of a symbol. The delays start each channel on a
// symbol of the stream from which it locks within about 15 ms of the release.

int mbist_offsets[8] = '{6556, -6556, 262144, -262144, 122061, -93389, 181862, -222822};
int mbist_delays[8] = '{200, 1988, 2114, 4991, 5820, 1980, 3260, 4540};

// channels 4 to 7 become ready while the FFT of channel 1 runs, so round
// robin after channel 1 must serve channel 4 before channel 7
task automatic check_fft_order();
  logic [11:0] addrs[$];
  logic [31:0] earlier[$];
  logic [31:0] now[$];
  realtime start;
  bit seen;
  addrs = '{REG_FRAME_STATE + 4, REG_FRAME_STATE + 7};
  wait_symbol_end(0);
  reg_read_burst(addrs, earlier);
  wait_symbol_end(1);
  start = $realtime;
  do reg_read_burst(addrs, now);
  while (now[1][7:0] == earlier[1][7:0] && $realtime - start < 500000.0);
  seen = now[1][7:0] != earlier[1][7:0];
  check(seen, "FFT order: channel 7 wrote no soft byte after its symbol end");
  if (seen) check(now[0][7:0] != earlier[0][7:0], "FFT order: channel 7 was served before channel 4");
endtask

// with every other channel off, channel 0 takes FFTs one after the other, and
// each service time stays below the limit
task automatic check_lone_service();
  logic [31:0] data;
  reg_write(REG_CHAN_EN, 32'h01);
  reg_write(REG_SERVICE_MAX, 32'd0);
  wait_soft_byte(0, "lone channel");
  wait_soft_byte(0, "lone channel");
  reg_read(REG_SERVICE_MAX, data);
  check(data[15:0] > 2370 && data[15:0] <= SERVICE_LIMIT,
        $sformatf("lone channel: SERVICE_MAX %0d cycles, expected above one FFT and at most %0d", data[15:0],
                  SERVICE_LIMIT));
  reg_write(REG_CHAN_EN, 32'hFF);
endtask

task automatic run_mbist();
  logic [31:0] data;
  logic [55:0] response;
  bit locked;
  s_clk_base = FAST_S_CLK_NS;
  s_clk_period = s_clk_base;
  for (int channel = 0; channel < 8; channel++) begin
    tune(channel, SOURCE_G128, mbist_offsets[channel], mbist_delays[channel]);
  end
  start_all(8'hFF, 8'h00);

  // channels 4 to 7 search the FFTs that follow one symbol end; the start
  // comes once the first of them is done, while the others run
  wait_search_done(8'hF0, 8000.0, "mbist: search");
  ring_xfer(ring_word(OP_WRITE, REG_MBIST, 32'h1), response);
  ring_xfer(ring_word(OP_READ, REG_MBIST, 32'd0), response);
  ring_expect_response(response, STATUS_DONE, REG_MBIST, "MBIST start");
  check(lock == 8'd0, $sformatf("lock %b after MBIST start", lock));
  ring_xfer(ring_word(OP_NOP, 12'h000, 32'd0), response);
  ring_expect_response(response, STATUS_DONE, REG_MBIST, "MBIST during the test");
  check(response[8 + 13] == 1'b1, $sformatf("HOLD not set during the test: %08h", response[39:8]));
  reg_refused(OP_READ, REG_CHAN_STATUS + 0, 32'd0, "CHAN_STATUS during MBIST");
  wait_mbist_done("first test", data);
  check(data[13] == 1'b1, "HOLD fell at DONE");

  // the hold stays until RELEASE
  wait_us(100.0);
  reg_expect(REG_MBIST, 32'hFFFF_FFFF, 32'h3000, "MBIST held");
  reg_refused(OP_READ, REG_FRAME_STORE + 2 * SCRATCH_ROW, 32'd0, "frame store during MBIST hold");
  reg_refused(OP_WRITE, REG_FRAME_STATE + 2, 32'h5, "FRAME_STATE during MBIST hold");
  check(lock == 8'd0, "lock during MBIST hold");

  // a second START restarts the test; RELEASE while it runs is ignored
  ring_xfer(ring_word(OP_WRITE, REG_MBIST, 32'h1), response);
  ring_xfer(ring_word(OP_WRITE, REG_MBIST, 32'h2), response);
  ring_expect_response(response, STATUS_DONE, REG_MBIST, "second START");
  ring_xfer(ring_word(OP_READ, REG_MBIST, 32'd0), response);
  ring_expect_response(response, STATUS_DONE, REG_MBIST, "RELEASE during the test");
  ring_xfer(ring_word(OP_NOP, 12'h000, 32'd0), response);
  ring_expect_response(response, STATUS_DONE, REG_MBIST, "MBIST during the second test");
  check(response[21:8] == 14'h2000, $sformatf("second test: MBIST reads %08h, expected HOLD without DONE", response[39:8]));
  wait_mbist_done("second test", data);
  wait_us(20.0);
  reg_expect(REG_MBIST, 32'hFFFF_FFFF, 32'h3000, "MBIST after RELEASE during the test");

  // release, the memories read 0, and the channels acquire again
  reg_write(REG_MBIST, 32'h2);
  reg_expect(REG_MBIST, 32'hFFFF_FFFF, 32'h1000, "MBIST after RELEASE");
  reg_expect(REG_FRAME_STORE + 2 * SCRATCH_ROW, 32'hFFFF_FFFF, 32'd0, "frame store after MBIST");
  reg_expect(REG_FRAME_STORE + 2 * 3 + 1, 32'hFFFF_FFFF, 32'd0, "frame store after MBIST");
  reg_expect(REG_FRAME_STATE + 0, 32'hFFFF_FFFF, 32'd0, "FRAME_STATE after MBIST");
  reg_read(REG_CHAN_STATUS + 5, data);
  check(data == STATE_ACQ1 || data == STATE_WAIT1, $sformatf("channel 5 state %0d after MBIST", data));
  wait_lock(8'hFF, 40000.0, "mbist: acquisition after release", locked);
  if (!locked) return;
  lock_fell = 8'd0;
  wait_us(2.0 * symbol_ns(128) / 1000.0);
  check_locked_channels(8'hFF, 3, "acquisition");
  check(lock_fell == 8'd0, $sformatf("acquisition: lock fell on %b", lock_fell));
  reg_expect(REG_STICKY, 32'hFFFF_FFFF, 32'd0, "STICKY after the acquisition");

  check_fft_order();
  check_lone_service();
  stop_samples();

  // the result survives a datapath reset and clears with rst_n
  reg_write(REG_CONTROL, 32'h1);
  reg_expect(REG_MBIST, 32'hFFFF_FFFF, 32'h1000, "MBIST in datapath reset");
  reg_write(REG_CONTROL, 32'h0);
  reg_expect(REG_MBIST, 32'hFFFF_FFFF, 32'h1000, "MBIST after datapath reset");
  power_on(500.0);
  ring_xfer(ring_word(OP_READ, REG_MBIST, 32'd0), response);
  ring_xfer(ring_word(OP_NOP, 12'h000, 32'd0), response);
  ring_expect_response(response, STATUS_DONE, REG_MBIST, "MBIST after rst_n");
  check(response[39:8] == 32'd0, $sformatf("MBIST reads %08h after rst_n", response[39:8]));
endtask

// decoder and alert through the frame store

task automatic run_decoder();
  logic [31:0] data;
  logic [11:0] addrs[$];
  logic [31:0] values[$];
  logic [31:0] read_back[$];
  logic [7:0] expected_alert;
  tune_all(SOURCE_G16, 1000, 0);
  start_all(8'd0, 8'hDF);
  // every guard code in use while the channels acquire
  reg_write(REG_GUARD, 32'h1B1B);
  reg_write(REG_CHAN_EN, 32'hFF);
  expected_alert = decoder_alerts();

  write_code_rows(2'b11);
  for (int row = 0; row < 184; row += 61) begin
    addrs.push_back(store_addr(20 + row, 0));
    addrs.push_back(store_addr(20 + row, 1));
  end
  reg_read_burst(addrs, read_back);
  for (int index = 0; index < read_back.size(); index++) begin
    check(read_back[index] == decoder_rows[61 * (index / 2)][32 * (index % 2) +: 32],
          $sformatf("frame store %03h reads %08h", addrs[index], read_back[index]));
  end
  check(alert == 8'd0 && irq == 1'b0, "alert or irq before any decode");

  // one decode request per lane, queued while the decoder is busy
  addrs = {};
  values = {};
  for (int lane = 0; lane < 8; lane++) begin
    addrs.push_back(REG_FRAME_STATE + lane);
    values.push_back(frame_state(0, 0, 0, 1'b1, 16'd0));
  end
  reg_write_burst(addrs, values);
  wait_alert(expected_alert, "decode of eight lanes");
  wait_us(150.0);
  for (int lane = 0; lane < 8; lane++) begin
    reg_expect(REG_CHAN_DECODE + lane, 32'hFFFF_FFFF, decoder_expect[lane], $sformatf("CHAN_DECODE %0d", lane));
  end
  reg_expect(REG_ALERT, 32'hFFFF_FFFF, expected_alert, "ALERT after decode");
  check(irq == |(expected_alert & 8'hDF), $sformatf("irq %b with alert %b", irq, alert));

  // clearing: W1C per channel, irq follows IRQ_EN
  reg_write(REG_ALERT, {24'd0, expected_alert & 8'hDF});
  wait_us(2.0);
  check(alert == (expected_alert & 8'h20), $sformatf("alert %b after W1C", alert));
  check(irq == 1'b0, "irq high with only a masked alert");
  reg_write(REG_IRQ_EN, 32'hFF);
  wait_us(2.0);
  check(irq == expected_alert[5], "irq does not follow IRQ_EN");
  reg_write(REG_ALERT, 32'hFF);
  wait_us(2.0);
  check(alert == 8'd0 && irq == 1'b0, "alert or irq after clearing every alert");
  reg_expect(REG_ALERT, 32'hFFFF_FFFF, 32'd0, "ALERT after clearing");

  // a disabled channel drops its alert; a datapath reset drops all
  reg_write(REG_FRAME_STATE + 0, frame_state(0, 0, 0, 1'b1, 16'd0));
  reg_write(REG_FRAME_STATE + 4, frame_state(0, 0, 0, 1'b1, 16'd0));
  wait_alert(expected_alert & 8'h11, "second decode of lanes 0 and 4");
  reg_write(REG_CHAN_EN, 32'hFE);
  wait_us(2.0);
  check(alert == (expected_alert & 8'h10), $sformatf("alert %b after disabling channel 0", alert));
  reg_write(REG_CHAN_EN, 32'hFF);
  reg_write(REG_CONTROL, 32'h1);
  check(alert == 8'd0 && irq == 1'b0, "alert or irq in datapath reset");
  reg_write(REG_CONTROL, 32'h0);
  reg_expect(REG_CHAN_DECODE + 1, 32'hFFFF_FFFF, 32'd0, "CHAN_DECODE after datapath reset");
  reg_expect(REG_ALERT, 32'hFFFF_FFFF, 32'd0, "ALERT after datapath reset");

  // the rows survive the reset and decode again
  reg_write(REG_FRAME_STATE + 1, frame_state(0, 0, 0, 1'b1, 16'd0));
  wait_alert(expected_alert & 8'h02, "decode of lane 1 after datapath reset");
  reg_expect(REG_CHAN_DECODE + 1, 32'hFFFF_FFFF, decoder_expect[1], "CHAN_DECODE 1 after datapath reset");
  check(irq == expected_alert[1], "irq after the last decode");
endtask

// acquisition of one channel on a repeated symbol whose guard is turned
// against the end of its useful part: every capture that holds a whole guard
// gives the same correlation, so the fractional estimate of step 3 is exact.
// The model gives one value for each phase of the half-band decimation.

localparam int ESTIMATE_CHANNEL = 5;
// channel input sample at which the enable is written: the guard then lies
// about 120 output samples into capture 1 and 400 into capture 2
localparam int ESTIMATE_ENABLE_PHASE = 810;
// samples from the test-mode pulse to the sample reset: the held phase
// step is then 250, at which a sine table one unit off changes the word
localparam int PHASE_SAMPLES = 224;

// words at a held NCO phase, two for each phase step
logic [31:0] periodic_phase[512];

initial $readmemh("tests/cases/periodic_phase.hex", periodic_phase);

task automatic run_estimate();
  logic [11:0] addrs[$];
  logic [31:0] data[$];
  logic [31:0] state;
  int period;
  realtime start;
  int estimate;
  longint pulse_sample;
  string text;
  bit found;
  int last_step;
  s_clk_base = FAST_S_CLK_NS;
  s_clk_period = s_clk_base;
  tune(ESTIMATE_CHANNEL, SOURCE_PERIODIC, 0, 0);
  period = stream_length[SOURCE_PERIODIC];
  start_all(8'h00, 8'h00);

  do @(posedge s_clk);
  while (bus_slot != 0 || ((bus_sample + longint'(chan_delay[ESTIMATE_CHANNEL])) % longint'(period)) !=
         ESTIMATE_ENABLE_PHASE);
  reg_write(REG_CHAN_EN, 32'h1 << ESTIMATE_CHANNEL);

  // single channel, so that each job follows a job of the same channel
  start = $realtime;
  do reg_read(REG_CHAN_STATUS + ESTIMATE_CHANNEL, state);
  while (state != STATE_SRCH && state <= STATE_SRCH && $realtime - start < 8000.0 * 1000.0);
  check(state == STATE_SRCH, $sformatf("estimate: channel state %0d, expected the search within 8 ms", state));
  if (state != STATE_SRCH) return;

  addrs = '{REG_CHAN_FREQ + ESTIMATE_CHANNEL, REG_CHAN_STATUS + ESTIMATE_CHANNEL};
  reg_read_burst(addrs, data);
  $display("%0t ns: estimate: frequency word %0d in state %0d, expected %0d or %0d", $time, signed_24(data[0]),
           data[1], signed_24(periodic_expect[1]), signed_24(periodic_expect[2]));
  check(data[1] == STATE_SRCH, $sformatf("estimate: state %0d when the frequency word was read", data[1]));
  check(data[0] == periodic_expect[1] || data[0] == periodic_expect[2],
        $sformatf("estimate: frequency word %08h after acquisition, expected %08h or %08h", data[0],
                  periodic_expect[1], periodic_expect[2]));
  reg_expect(REG_CHAN_TIMING + ESTIMATE_CHANNEL, 32'hFFFF_FFFF, TIMING_RESET, "estimate: timing before tracking");
  reg_expect(REG_STICKY, 32'hFFFF_FFFF, 32'd0, "estimate: STICKY");

  // one clk edge in test mode opens every clock gate of the front end,
  // which clears the state of every channel outside a sample's write steps,
  // the NCO phase included. The NCO then runs at the estimate for about 230
  // samples, and a sample reset restarts the channel with nco_freq 0 and
  // the phase where it stopped. The second acquisition sees the stream
  // turned by that phase step, for which the model gives the word. Any
  // capture start gives it, so the release needs no alignment.
  estimate = signed_24(data[0]);

  // the sample flops also take that edge and pass one extra word, so the
  // bus slows down around it to keep 13 cycles between samples; the word
  // takes slot 6, and the next strobe realigns the count
  s_clk_period = SLOW_S_CLK_NS;
  do @(posedge s_clk);
  while (bus_slot != 6);
  pulse_sample = bus_sample;
  wait_cycles(30);
  @(negedge clk);
  test_mode = 1'b1;
  @(posedge clk);
  #1.0;
  test_mode = 1'b0;
  s_clk_period = s_clk_base;
  while (bus_sample < pulse_sample + PHASE_SAMPLES) @(posedge s_clk);
  reg_write(REG_CONTROL, 32'h2);
  reg_expect(REG_CHAN_STATUS + ESTIMATE_CHANNEL, 32'hFFFF_FFFF, STATE_WAIT1, "estimate: state in sample reset");
  reg_write(REG_CONTROL, 32'h0);
  reg_write(REG_STICKY, 32'h3);

  start = $realtime;
  do reg_read(REG_CHAN_STATUS + ESTIMATE_CHANNEL, state);
  while (state != STATE_SRCH && state <= STATE_SRCH && $realtime - start < 6000.0 * 1000.0);
  check(state == STATE_SRCH, $sformatf("estimate: channel state %0d, expected the search again within 6 ms", state));
  if (state != STATE_SRCH) return;
  reg_read_burst(addrs, data);
  check(data[1] == STATE_SRCH, $sformatf("estimate: state %0d when the second word was read", data[1]));

  // the sample reset reaches the channel a few samples after its frame starts
  text = "";
  found = 1'b0;
  last_step = -1;
  for (int samples = PHASE_SAMPLES + 1; samples <= PHASE_SAMPLES + 11; samples++) begin
    int step;
    step = int'(((longint'(estimate) * samples) & 64'hFF_FFFF) >> 16);
    if (step == last_step) continue;
    last_step = step;
    for (int parity = 0; parity < 2; parity++) begin
      found |= data[0] == periodic_phase[2 * step + parity];
      text = {text, $sformatf(" %0d", signed_24(periodic_phase[2 * step + parity]))};
    end
    text = {text, $sformatf(" (step %0d)", step)};
  end
  $display("%0t ns: estimate: frequency word %0d at a held NCO phase, expected one of%s", $time,
           signed_24(data[0]), text);
  check(found, $sformatf("estimate: frequency word %0d at a held NCO phase", signed_24(data[0])));
  reg_expect(REG_STICKY, 32'hFFFF_FFFF, 32'd0, "estimate: STICKY after the second acquisition");
endtask

// test mode with scan_en low: the s_clk and ring_clk flops run on clk, and
// every reset comes straight from rst_n. The ring is served on clk, and a
// reset clears the sample interface, so the first strobe after it starts a
// new slot count whatever the count before it.

task automatic run_test_mode();
  logic [31:0] data;
  logic [55:0] response;
  s_clk_running = 1'b0;
  test_mode = 1'b1;
  test_strobe_slot = 0;
  test_bus = 1'b1;
  power_on(500.0);

  ring_xfer(ring_word(OP_READ, REG_ID, 32'd0), response);
  check(response == 56'd0, $sformatf("test mode: first response after reset %014h", response));
  ring_xfer(ring_word(OP_NOP, 12'h000, 32'd0), response);
  ring_expect_response(response, STATUS_DONE, REG_ID, "test mode: ID");
  check(response[39:8] == ID_VALUE, $sformatf("test mode: ID reads %08h", response[39:8]));
  reg_write(REG_IRQ_EN, 32'h5A);
  reg_expect(REG_IRQ_EN, 32'hFFFF_FFFF, 32'h5A, "test mode: IRQ_EN");
  reg_expect(REG_CHAN_TIMING + 3, 32'hFFFF_FFFF, TIMING_RESET, "test mode: CHAN_TIMING through the bridge");
  reg_expect(REG_STICKY, 32'hFFFF_FFFF, 32'd0, "test mode: STICKY with a strobe every eight words");

  // reset at slot 2, strobes again from slot 4 on
  while (test_slot != 2) @(posedge clk);
  test_strobe_slot = -1;
  rst_n = 1'b0;
  wait_cycles(40);
  rst_n = 1'b1;
  wait_cycles(24);
  while (test_slot != 3) @(posedge clk);
  test_strobe_slot = 4;
  wait_cycles(200);
  check(irq == 1'b0 && lock == 8'd0 && alert == 8'd0, "test mode: pins after the reset");
  ring_xfer(ring_word(OP_READ, REG_IRQ_EN, 32'd0), response);
  check(response == 56'd0, $sformatf("test mode: first response after the second reset %014h", response));
  ring_xfer(ring_word(OP_READ, REG_STICKY, 32'd0), response);
  ring_expect_response(response, STATUS_DONE, REG_IRQ_EN, "test mode: IRQ_EN after reset");
  check(response[39:8] == 32'd0, $sformatf("test mode: IRQ_EN reads %08h after reset", response[39:8]));
  ring_xfer(ring_word(OP_NOP, 12'h000, 32'd0), response);
  ring_expect_response(response, STATUS_DONE, REG_STICKY, "test mode: STICKY after reset");
  check(response[39:8] == 32'd0,
        $sformatf("test mode: STICKY reads %08h after a reset and a new strobe phase", response[39:8]));

  // a strobe out of phase is still flagged
  test_strobe_slot = 6;
  wait_cycles(200);
  reg_expect(REG_STICKY, 32'hFFFF_FFFF, 32'h2, "test mode: STICKY after a strobe at slot 2");
  test_bus = 1'b0;

  check_mbist_timing();
endtask

// The memory test with the ring on clk. DONE rises 5,126 edges after the
// edge that takes the start pulse, which comes three edges after the START
// frame ends, and the status word is taken every six clk cycles. The read
// below is the last whose snapshot cannot be younger than that edge, so it
// must find DONE low; one cycle later it finds DONE in one of the six phases
// that the starts, one cycle apart against the snapshots, go through.
localparam int MBIST_EARLY_CYCLES = 5078;

task automatic check_mbist_timing();
  logic [55:0] response;
  for (int shift = 0; shift < 6; shift++) begin
    wait_cycles(RING_GAP_TEST);
    do @(posedge clk);
    while (clk_cycles() % 6 != shift);
    ring_xfer(ring_word(OP_WRITE, REG_MBIST, 32'h1), response);
    repeat (MBIST_EARLY_CYCLES) @(posedge clk);
    ring_xfer(ring_word(OP_READ, REG_MBIST, 32'd0), response);
    ring_xfer(ring_word(OP_NOP, 12'h000, 32'd0), response);
    ring_expect_response(response, STATUS_DONE, REG_MBIST, "test mode: MBIST before DONE");
    check(response[39:8] == 32'h2000,
          $sformatf("test mode: MBIST reads %08h, expected HOLD without DONE (start phase %0d)", response[39:8],
                    shift));
    reg_expect(REG_MBIST, 32'hFFFF_FFFF, 32'h3000, "test mode: MBIST after the test");
  end
  reg_write(REG_MBIST, 32'h2);
  reg_expect(REG_MBIST, 32'hFFFF_FFFF, 32'h1000, "test mode: MBIST after RELEASE");
endtask

// Test mode with scan_en low, where the ring runs on clk and every clock
// gate is open, so that a bank's hold path acts in every cycle between its
// loads. The bridge must hold a command's address and data through the
// idle cycles of its access, and a frame-state read must not return the
// frame store's last word. The lanes are disabled, so every frame state
// reads 0.

task automatic run_test_mode_access();
  logic [55:0] response;
  logic [31:0] data;
  logic [31:0] values[8];
  logic [11:0] addrs[8];
  s_clk_running = 1'b0;
  test_mode = 1'b1;
  power_on(500.0);
  ring_xfer(ring_word(OP_READ, REG_ID, 32'd0), response);
  check(response == 56'd0, $sformatf("test mode access: first response after reset %014h", response));
  ring_xfer(ring_word(OP_NOP, 12'h000, 32'd0), response);
  ring_expect_response(response, STATUS_DONE, REG_ID, "test mode access: ID");
  check(response[39:8] == ID_VALUE, $sformatf("test mode access: ID reads %08h", response[39:8]));

  // half of the words with bit 1 low
  for (int index = 0; index < 8; index++) begin
    addrs[index] = REG_FRAME_STORE + 12'(67 * index + 5);
    values[index] = 32'h9E37_79B9 * 32'(index + 1);
    values[index][1] = index % 2 == 1;
    reg_write(addrs[index], values[index]);
  end
  for (int index = 0; index < 8; index++) begin
    reg_expect(addrs[index], 32'hFFFF_FFFF, values[index], $sformatf("test mode access: frame store word %0d", index));
    reg_expect(REG_FRAME_STATE + 12'(index), 32'hFFFF_FFFF, 32'd0,
               $sformatf("test mode access: frame state %0d after a frame-store read", index));
  end

  // a frame-state write to a disabled lane is cleared at once
  reg_write(REG_FRAME_STATE + 12'd5, frame_state(16, 1, 0, 1'b0, 16'h1234));
  reg_expect(REG_FRAME_STATE + 12'd5, 32'hFFFF_FFFF, 32'd0, "test mode access: frame state of a disabled lane");
  for (int index = 0; index < 8; index++) begin
    reg_read(addrs[index], data);
    check(data == values[index], $sformatf("test mode access: frame store word %0d reads %08h, written %08h",
                                           index, data, values[index]));
  end
endtask

// Every lane of a locked channel is set to a frame candidate (sync 1) or a
// confirmed frame (sync 2) at row 16 with an empty window, so that the next
// symbol cannot complete a sync word: the lane must fall back to the search
// at row 17. A lane whose write met its own symbol is set again in the next
// round.

task automatic run_frame_loss();
  logic [31:0] data;
  logic [31:0] written[8];
  logic [11:0] addrs[$];
  logic [31:0] values[$];
  logic [31:0] states[$];
  logic [7:0] armed;
  logic [7:0] checked;
  realtime start;
  for (int channel = 0; channel < 8; channel++) tune(channel, SOURCE_G16, 0, 311 + 1189 * channel);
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
      written[lane] = frame_state(16, 1 + lane % 2, int'(lane[1]), 1'b0, 16'h0000);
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
    wait_us(1.25 * real'(stream_symbol[SOURCE_G16]) * 8.0 * s_clk_period / 1000.0);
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
// holds: no channel may restart acquisition, so its state never falls back
// before it reaches the integer-offset search, which the RTL does 4.7 ms
// after the enable. The level, 4 + 2j turned by a multiple of 90 degrees,
// keeps the power small, so that a few of its low bits decide the test. A
// constant carries no pilots, so no channel may lock.
localparam real CONSTANT_SEARCH_US = 6000.0;
localparam real CONSTANT_END_US = 7000.0;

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
    tune(channel, SOURCE_CONSTANT, 0, 0);
    addrs.push_back(REG_CHAN_STATUS + 12'(channel));
    highest[channel] = 0;
  end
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

// A capture whose strength lies five below the threshold of 4 mag(C)
// against 3 power. Channel 0 gets a constant of 16 plus a tone of 63/2048
// cycles per sample, which turns by an odd number of half turns over the
// 512 samples of the guard distance, so C falls below the power. The tone
// drops from 11 to 6 between the captures, so that capture 2 has the
// stronger normalized peak. Its guard start disagrees with capture 1's,
// which would hold that guard in full, so the result rests on capture 2's
// strength alone: C = 337 - 20j and power 463 give 1,384 against 1,389,
// and the channel must restart acquisition without reaching the search.
// With bit 1 of C's real part set, 1,392 would pass.
localparam int THRESHOLD_CONSTANT = 16;
localparam int THRESHOLD_TONE_FIRST = 11;
localparam int THRESHOLD_TONE_SECOND = 6;
localparam int THRESHOLD_TONE_STEP = 63;
localparam real THRESHOLD_END_US = 5000.0;
localparam int STATE_WAIT2 = 4;

// the enable reaches the channel at sample 7, capture 1 takes samples 7 to
// 2,054 and capture 2 starts at 2,647; the front-end model gives the same
// C and power for an enable anywhere in samples 0 to 199
localparam longint THRESHOLD_SWITCH = 2350;

function automatic logic [19:0] threshold_sample(input int channel, input longint n);
  real angle;
  int amplitude;
  int i;
  int q;
  if (channel != 0) return 20'd0;
  amplitude = n < THRESHOLD_SWITCH ? THRESHOLD_TONE_FIRST : THRESHOLD_TONE_SECOND;
  angle = 2.0 * 3.141592653589793 * real'((longint'(THRESHOLD_TONE_STEP) * n) % 2048) / 2048.0;
  i = THRESHOLD_CONSTANT + $rtoi($floor(real'(amplitude) * $cos(angle) + 0.5));
  q = $rtoi($floor(real'(amplitude) * $sin(angle) + 0.5));
  return {10'(i), 10'(q)};
endfunction

task automatic run_capture_threshold();
  logic [31:0] state;
  int highest;
  bit restarted;
  realtime start;
  for (int channel = 0; channel < 8; channel++) tune(channel, SOURCE_THRESHOLD, 0, 0);
  power_on(1000.0);
  reg_write(REG_CHAN_EN, 32'h1);
  start = $realtime;
  highest = 0;
  restarted = 1'b0;

  // channel state until the restart
  while (!restarted && $realtime - start < THRESHOLD_END_US * 1000.0) begin
    reg_read(REG_CHAN_STATUS, state);
    if (state >= STATE_SRCH) begin
      check(1'b0, $sformatf("capture threshold: channel 0 took a weak capture 2, state %0d after %0.0f us", state,
                            ($realtime - start) / 1000.0));
      return;
    end
    restarted = highest == STATE_WAIT2 && state < STATE_WAIT2;
    if (state > highest) highest = state;
    wait_us(20.0);
  end
  check(restarted, $sformatf("capture threshold: channel 0 in state %0d after %0.0f us, expected a restart",
                             state, ($realtime - start) / 1000.0));
  if (restarted) begin
    $display("%0t ns: capture threshold: channel 0 restarted acquisition after %0.0f us", $time,
             ($realtime - start) / 1000.0);
  end
endtask

// Every locked channel gets six whole symbols of all-zero samples at its own
// symbol timing, and then the segment again. The six updates and the first
// one after them, whose previous copy is zero, have all-zero products, so
// seven symbols are not good and lock holds. A zero vector has no angle, and
// neither loop may move on it. Each channel is read half a symbol after its
// first symbol back, before an eighth update can drop its lock, and a channel
// in LOCK must then lie within a quarter carrier spacing of its offset. Near
// half a spacing the phase turns by half a turn per symbol, which the sign
// removal cannot tell from none, and every differential bit is inverted.
//
// The filters carry a few samples of the first symbol back into the last
// zero window, so the first update after the window sees a small previous
// copy and can move the word by a few hundredths of a spacing on a correct
// design.

localparam int DROPOUT_SYMBOLS = 6;
// 2^24 / 1,024, since a useful part spans 1,024 input samples
localparam int CARRIER_SPACING = 16384;

task automatic check_after_dropout(input int channel);
  logic [11:0] addrs[$];
  logic [31:0] data[$];
  int error;
  addrs = '{REG_CHAN_STATUS + 12'(channel), REG_CHAN_FREQ + 12'(channel)};
  reg_read_burst(addrs, data);
  error = signed_24(data[1]) - chan_offset[channel];
  $display("%0t ns: zero dropout: channel %0d state %0d, frequency word %0d, tuner %0d, error %0d (%0.3f spacings)",
           $time, channel, data[0], signed_24(data[1]), chan_offset[channel], error,
           real'(error) / real'(CARRIER_SPACING));
  check(data[0] != STATE_LOCK || (4 * error <= CARRIER_SPACING && 4 * error >= -CARRIER_SPACING),
        $sformatf("zero dropout: channel %0d in LOCK with frequency word %0d, tuner offset %0d", channel,
                  signed_24(data[1]), chan_offset[channel]));
endtask

task automatic run_zero_dropout();
  logic [7:0] checked;
  longint length;
  bit locked;
  s_clk_base = FAST_S_CLK_NS;
  s_clk_period = s_clk_base;
  tune_all(SOURCE_G16, 1733, 57);
  start_all(8'hFF, 8'h00);
  wait_lock(8'hFF, 30000.0, "zero dropout", locked);
  if (!locked) return;
  check_locked_channels(8'hFF, 0, "zero dropout: before");

  // windows from the next symbol start of each channel
  length = longint'(stream_symbol[SOURCE_G16]);
  for (int channel = 0; channel < 8; channel++) begin
    longint first;
    first = bus_sample + 1;
    first += (length - (first + longint'(chan_delay[channel])) % length) % length;
    chan_zero_from[channel] = first;
    chan_zero_to[channel] = first + DROPOUT_SYMBOLS * length;
  end

  // channels in the order of their windows
  checked = 8'd0;
  while (checked != 8'hFF) begin
    int next;
    next = -1;
    for (int channel = 0; channel < 8; channel++) begin
      if (!checked[channel] && (next < 0 || chan_zero_to[channel] < chan_zero_to[next])) next = channel;
    end
    while (bus_sample < chan_zero_to[next] + length + length / 2) @(posedge s_clk);
    check_after_dropout(next);
    checked[next] = 1'b1;
  end
endtask

// A restart while the correlation of a capture runs must drop that capture,
// so that capture 1 of the new acquisition holds only samples taken after
// the restart. Channel 0 is enabled alone at G = 16 on the clean stream, and
// each case restarts it from the pins: SAMPLE_RESET in the correlation of
// capture 1, SAMPLE_RESET in the correlation of capture 2, and a stop of
// s_clk, whose gap the sample interface takes as a restart, in the
// correlation of capture 1. The channel must stay in ACQ1 or WAIT1 until a
// whole capture of new samples has come in, and then go on to capture 2.

// Bus samples from the end of the enable frame (sample E) to the start of
// the restart frame, or to the s_clk stop. The enable reaches the channel
// in sample E, capture 1 takes E + 1 to E + 2,048 and capture 2 E + 2,641
// to E + 4,688, and each correlation ends about nine samples after the last
// sample of its capture. The restart frame then ends about 4.5 us before
// that end, and the gap of the stop is taken 3.9 us into the correlation.
// These hold only for this run's stream, delay and s_clk, and must be found
// again from a simulation that shows acq_done if any of them changes.
localparam longint RESTART_FIRST_SAMPLE = 2047;
localparam longint RESTART_SECOND_SAMPLE = 4687;
localparam longint RESTART_STOP_SAMPLE = 2052;
localparam real RESTART_STOP_US = 2.0;

// a capture of 1,024 samples after the decimation by two, and a limit
// that leaves room for its correlation and the state reads
localparam longint RESTART_CAPTURE_SAMPLES = 2048;
localparam longint RESTART_LATE_SAMPLES = 2300;

// power-on and enable of channel 0 at one phase of the sample bus, so
// that every case sees the same capture timing
task automatic enable_alone(output longint enabled);
  logic [55:0] response;
  do @(posedge s_clk);
  while (bus_slot != 4);
  power_on(1000.0);
  ring_xfer(ring_word(OP_WRITE, REG_CHAN_EN, 32'h1), response);
  enabled = bus_sample;
  ring_xfer(ring_word(OP_NOP, 12'h000, 32'd0), response);
  ring_expect_response(response, STATUS_DONE, REG_CHAN_EN, "restart capture: enable");
endtask

task automatic wait_bus_sample(input longint sample);
  do @(posedge s_clk);
  while (bus_sample < sample || bus_slot != 0);
endtask

// The channel may leave capture 1 only once a whole capture of samples has
// come in since resumed, and it must then be in capture 2. A state read
// counts the samples up to the end of its response frame, which lies after
// the read was taken.
task automatic check_new_capture(input longint resumed, input string what);
  logic [31:0] state;
  longint samples;
  do begin
    reg_read(REG_CHAN_STATUS, state);
    samples = bus_sample - resumed;
  end while ((state == STATE_ACQ1 || state == STATE_WAIT1) && samples < RESTART_LATE_SAMPLES);
  $display("%0t ns: %s: channel 0 in state %0d after %0d new samples", $time, what, state, samples);
  check(samples >= RESTART_CAPTURE_SAMPLES,
        $sformatf("%s: channel 0 left capture 1 for state %0d after only %0d new samples", what, state, samples));
  check(state > STATE_WAIT1 && state <= STATE_WAIT2,
        $sformatf("%s: channel 0 in state %0d after %0d new samples, expected capture 2", what, state, samples));
endtask

task automatic restart_by_sample_reset(input longint offset, input int waiting, input string what);
  logic [55:0] response;
  longint enabled;
  longint resumed;
  enable_alone(enabled);
  wait_bus_sample(enabled + offset - 20);
  reg_expect(REG_CHAN_STATUS, 32'hFFFF_FFFF, waiting, $sformatf("%s: state before the restart", what));

  // SAMPLE_RESET for about 20 us, with the state and STICKY read in it
  wait_bus_sample(enabled + offset);
  ring_xfer(ring_word(OP_WRITE, REG_CONTROL, 32'h2), response);
  ring_xfer(ring_word(OP_READ, REG_CHAN_STATUS, 32'd0), response);
  ring_expect_response(response, STATUS_DONE, REG_CONTROL, what);
  ring_xfer(ring_word(OP_READ, REG_STICKY, 32'd0), response);
  ring_expect_response(response, STATUS_DONE, REG_CHAN_STATUS, what);
  check(response[39:8] == STATE_ACQ1 || response[39:8] == STATE_WAIT1,
        $sformatf("%s: channel 0 in state %0d in the sample reset", what, response[39:8]));
  ring_xfer(ring_word(OP_WRITE, REG_CONTROL, 32'h0), response);
  resumed = bus_sample;
  ring_expect_response(response, STATUS_DONE, REG_STICKY, what);
  check(response[39:8] == 32'h1, $sformatf("%s: STICKY reads %08h in the sample reset", what, response[39:8]));
  ring_xfer(ring_word(OP_NOP, 12'h000, 32'd0), response);
  ring_expect_response(response, STATUS_DONE, REG_CONTROL, what);

  // SAMPLE_LOSS from the gap
  check(irq == 1'b1, $sformatf("%s: irq low after the sample reset", what));
  reg_write(REG_STICKY, 32'h1);
  wait_us(2.0);
  check(irq == 1'b0, $sformatf("%s: irq high after SAMPLE_LOSS was cleared", what));

  check_new_capture(resumed, what);
  reg_expect(REG_STICKY, 32'hFFFF_FFFF, 32'd0, $sformatf("%s: STICKY at the end", what));
endtask

task automatic restart_by_stop(input longint offset, input string what);
  logic [31:0] data;
  longint enabled;
  longint resumed;
  longint stopped;
  enable_alone(enabled);
  wait_bus_sample(enabled + offset - 20);
  reg_expect(REG_CHAN_STATUS, 32'hFFFF_FFFF, STATE_WAIT1, $sformatf("%s: state before the stop", what));

  // the real time of the stop is skipped in the stream
  wait_bus_sample(enabled + offset);
  @(negedge s_clk);
  s_clk_running = 1'b0;
  stopped = clk_cycles();
  wait_us(RESTART_STOP_US);
  bus_sample += longint'(real'(clk_cycles() - stopped) * clk_step / (8.0 * s_clk_period));
  resumed = bus_sample;
  s_clk_running = 1'b1;
  reg_read(REG_CHAN_STATUS, data);
  check(data == STATE_ACQ1 || data == STATE_WAIT1,
        $sformatf("%s: channel 0 in state %0d after the stop", what, data));

  reg_expect(REG_STICKY, 32'hFFFF_FFFF, 32'h1, $sformatf("%s: STICKY after the stop", what));
  reg_write(REG_STICKY, 32'h1);
  wait_us(2.0);
  check(irq == 1'b0, $sformatf("%s: irq high after SAMPLE_LOSS was cleared", what));

  check_new_capture(resumed, what);
  reg_expect(REG_STICKY, 32'hFFFF_FFFF, 32'd0, $sformatf("%s: STICKY at the end", what));
endtask

task automatic run_restart_capture();
  tune(0, SOURCE_G16, 0, 0);
  restart_by_sample_reset(RESTART_FIRST_SAMPLE, STATE_WAIT1, "restart capture: sample reset in capture 1");
  restart_by_sample_reset(RESTART_SECOND_SAMPLE, STATE_WAIT2, "restart capture: sample reset in capture 2");
  restart_by_stop(RESTART_STOP_SAMPLE, "restart capture: s_clk stop");
endtask
