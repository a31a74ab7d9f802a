`timescale 1ns / 1ps

module ring_tb;

  localparam int CHANNELS = 8;
  localparam real CLK_HALF = 4.3475;
  localparam real RING_HALF = 50.0;

  // words printed by the ring model
  localparam logic [55:0] READ_ID_WORD = 56'h2000000000003b;
  localparam logic [55:0] ID_RESPONSE_WORD = 56'ha0005645010834;
  localparam logic [55:0] DISCARDED_WORD = 56'he00000000000a1;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;

  // +test_mode opens every clock gate, which must not change the results
  logic test_mode = 1'b0;

  initial if ($test$plusargs("test_mode")) test_mode = 1'b1;

  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // reset synchronizers as in the core
  logic [1:0] ring_reset_sync;
  logic [1:0] clk_reset_sync;
  logic [1:0] dp_reset_sync;
  logic       rst_ring_n;
  logic       rst_clk_n;
  logic       dp_rst_n;
  logic       dp_soft_reset;
  logic       sample_soft_reset;
  logic       mbist_hold = 1'b0;
  logic       dp_rst_req_n;

  assign dp_rst_req_n = rst_n & ~dp_soft_reset & ~mbist_hold;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) ring_reset_sync <= 2'b00;
    else ring_reset_sync <= {ring_reset_sync[0], 1'b1};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) clk_reset_sync <= 2'b00;
    else clk_reset_sync <= {clk_reset_sync[0], 1'b1};
  end

  always_ff @(posedge clk or negedge dp_rst_req_n) begin
    if (!dp_rst_req_n) dp_reset_sync <= 2'b00;
    else dp_reset_sync <= {dp_reset_sync[0], 1'b1};
  end

  assign rst_ring_n = ring_reset_sync[1];
  assign rst_clk_n = clk_reset_sync[1];
  assign dp_rst_n = dp_reset_sync[1];

  // device
  logic        ring_frame = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_out;
  logic [7:0]  cfg_chan_en;
  logic [15:0] cfg_guard;
  logic [23:0] cfg_gain;
  logic [7:0]  cfg_irq_en;
  logic [7:0]  alert_clear;
  logic [31:0] sticky_clear;
  logic        mbist_start;
  logic        mbist_release;
  logic [12:0] mbist_result = 13'd0;
  logic [31:0] sticky_status = 32'd0;
  logic [15:0] service_max = 16'd0;
  logic [7:0]  alert_state = 8'd0;
  logic [7:0]  chan_lock = 8'd0;
  logic [8*4-1:0]  chan_state;
  logic [8*24-1:0] nco_freq;
  logic [8*9-1:0]  timing_mu;
  logic [8*8-1:0]  dec_status;
  logic        rb_fs_req;
  logic        rb_fs_we;
  logic [8:0]  rb_fs_addr;
  logic [31:0] rb_fs_wdata;
  logic        rb_fs_ack = 1'b0;
  logic [31:0] rb_fs_rdata = 32'd0;
  logic        rb_st_req;
  logic        rb_st_we;
  logic [2:0]  rb_st_channel;
  logic [31:0] rb_st_wdata;
  logic        rb_st_ack = 1'b0;
  logic [31:0] rb_st_rdata = 32'd0;

  ring_if #(
    .CHANNELS(CHANNELS)
  ) dut (
    .ring_clk         (ring_clk),
    .rst_ring_n       (rst_ring_n),
    .ring_frame       (ring_frame),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .clk              (clk),
    .test_mode        (test_mode),
    .rst_clk_n        (rst_clk_n),
    .dp_rst_n         (dp_rst_n),
    .dp_soft_reset    (dp_soft_reset),
    .sample_soft_reset(sample_soft_reset),
    .cfg_chan_en      (cfg_chan_en),
    .cfg_guard        (cfg_guard),
    .cfg_gain         (cfg_gain),
    .cfg_irq_en       (cfg_irq_en),
    .alert_clear      (alert_clear),
    .sticky_clear     (sticky_clear),
    .mbist_start      (mbist_start),
    .mbist_release    (mbist_release),
    .mbist_result     (mbist_result),
    .mbist_hold       (mbist_hold),
    .sticky_status    (sticky_status),
    .service_max      (service_max),
    .alert_state      (alert_state),
    .chan_lock        (chan_lock),
    .chan_state       (chan_state),
    .nco_freq         (nco_freq),
    .timing_mu        (timing_mu),
    .dec_status       (dec_status),
    .rb_fs_req        (rb_fs_req),
    .rb_fs_we         (rb_fs_we),
    .rb_fs_addr       (rb_fs_addr),
    .rb_fs_wdata      (rb_fs_wdata),
    .rb_fs_ack        (rb_fs_ack),
    .rb_fs_rdata      (rb_fs_rdata),
    .rb_st_req        (rb_st_req),
    .rb_st_we         (rb_st_we),
    .rb_st_channel    (rb_st_channel),
    .rb_st_wdata      (rb_st_wdata),
    .rb_st_ack        (rb_st_ack),
    .rb_st_rdata      (rb_st_rdata)
  );

  // clk-domain state read through the bridge
  for (genvar n = 0; n < 8; n++) begin : g_state
    assign chan_state[n*4 +: 4] = 4'(n + 3);
    assign nco_freq[n*24 +: 24] = (n % 2) ? 24'h800000 + 24'(n) : 24'h012345 + 24'(n);
    assign timing_mu[n*9 +: 9] = 9'(256 + 17 * n);
    assign dec_status[n*8 +: 8] = 8'(8'h40 + n);
  end

  // frame store and frame state behind the bridge, acknowledged a few cycles later
  logic [31:0] frame_store [0:511];
  logic [31:0] frame_state [0:7];
  int          fs_requests = 0;
  int          st_requests = 0;
  int          access_wait = 0;

  initial begin
    for (int i = 0; i < 512; i++) frame_store[i] = 32'h1000_0000 + i;
    for (int i = 0; i < 8; i++) frame_state[i] = 32'h0003_0000 + i;
  end

  always @(posedge clk) begin
    if (rb_fs_req) begin
      fs_requests++;
      repeat (3 + access_wait) @(posedge clk);
      if (rb_fs_we) frame_store[rb_fs_addr] <= rb_fs_wdata;
      rb_fs_rdata <= frame_store[rb_fs_addr];
      rb_fs_ack <= 1'b1;
      @(posedge clk);
      rb_fs_ack <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rb_st_req) begin
      st_requests++;
      repeat (2 + access_wait) @(posedge clk);
      if (rb_st_we) frame_state[rb_st_channel] <= rb_st_wdata;
      rb_st_rdata <= frame_state[rb_st_channel];
      rb_st_ack <= 1'b1;
      @(posedge clk);
      rb_st_ack <= 1'b0;
    end
  end

  // pulse monitors
  int        alert_pulses = 0;
  int        sticky_pulses = 0;
  int        start_pulses = 0;
  int        release_pulses = 0;
  logic [7:0]  last_alert_clear;
  logic [31:0] last_sticky_clear;

  always @(posedge clk) begin
    if (alert_clear != 0) begin
      alert_pulses++;
      last_alert_clear = alert_clear;
    end
    if (sticky_clear != 0) begin
      sticky_pulses++;
      last_sticky_clear = sticky_clear;
    end
    if (mbist_start) start_pulses++;
    if (mbist_release) release_pulses++;
  end

  // checks
  int failures = 0;
  int checks = 0;

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) begin
      failures++;
      $error("%s: got %h, want %h", what, got, want);
    end
  endtask

  // host side of the ring
  function automatic logic [7:0] crc8(input logic [47:0] value);
    logic [7:0] crc = 8'h00;
    for (int i = 47; i >= 0; i--) begin
      logic feedback = crc[7] ^ value[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic logic [55:0] word(input logic [3:0] head, input logic [11:0] addr, input logic [31:0] data);
    logic [47:0] body = {head, addr, data};
    return {body, crc8(body)};
  endfunction

  logic [55:0] received;
  int          frame_end_time_ring_cycles;

  // shifts bits out MSB first; ring_out is sampled before each shifting edge
  task automatic shift_bits(input logic [111:0] bits, input int count);
    received = '0;
    for (int i = count - 1; i >= 0; i--) begin
      @(negedge ring_clk);
      received = {received[54:0], ring_out};
      ring_frame = 1'b1;
      ring_in = bits[i];
    end
    @(negedge ring_clk);
    ring_frame = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic gap(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // one frame with one command; the response of the previous frame comes back
  task automatic frame(input logic [55:0] command);
    shift_bits({56'd0, command}, 56);
    gap(16);
  endtask

  task automatic transact(input logic [3:0] op, input logic [11:0] addr, input logic [31:0] data,
                          input logic [3:0] status, input logic [31:0] result, input string what);
    frame(word(op, addr, data));
    frame(word(4'h0, 12'h000, 32'd0));
    check({what, " word"}, received, word(status, (status == 4'hE) ? 12'd0 : addr, result));
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    transact(4'h1, addr, data, 4'hA, data, $sformatf("write %03h", addr));
  endtask

  task automatic read(input logic [11:0] addr, input logic [31:0] data);
    transact(4'h2, addr, 32'd0, 4'hA, data, $sformatf("read %03h", addr));
  endtask

  // answer latency of the bridge in ring_clk cycles
  int latency = 0;
  int latency_max = 0;

  always @(posedge ring_clk) begin
    if (dut.u_shift.pending) begin
      latency++;
    end else if (latency != 0) begin
      if (latency > latency_max) latency_max = latency;
      latency = 0;
    end
  end

  // status refresh interval in ring_clk cycles
  int since_refresh = 0;
  int refresh_max = 0;

  always @(posedge ring_clk) begin
    if (rst_ring_n && dut.u_regs.status_sync != dut.u_regs.status_seen) begin
      if (since_refresh > refresh_max) refresh_max = since_refresh;
      since_refresh = 0;
    end else if (rst_ring_n) begin
      since_refresh++;
    end
  end

  // a hung bench fails
  initial begin
    #(4ms);
    $fatal(1, "ring_tb: timeout");
  end

  // tests
  initial begin
    check("model read ID", word(4'h2, 12'h000, 32'd0), READ_ID_WORD);
    check("model ID response", word(4'hA, 12'h000, 32'h5645_0108), ID_RESPONSE_WORD);
    check("model discarded", word(4'hE, 12'h000, 32'd0), DISCARDED_WORD);

    #(333);
    rst_n = 1'b1;
    gap(3);

    // first frame after reset returns zeros
    frame(READ_ID_WORD);
    check("first response", received, 56'd0);
    frame(word(4'h0, 12'h000, 32'd0));
    check("ID response", received, ID_RESPONSE_WORD);

    // configuration registers and their clk copies
    write(12'h002, 32'hFFFF_FFA5);
    read(12'h002, 32'h0000_00A5);
    write(12'h003, 32'hDEAD_BEEF);
    write(12'h004, 32'h12AB_CDEF);
    write(12'h005, 32'h0000_0133);
    read(12'h003, 32'h0000_BEEF);
    read(12'h004, 32'h00AB_CDEF);
    read(12'h005, 32'h0000_0033);
    check("cfg_chan_en", cfg_chan_en, 8'hA5);
    check("cfg_guard", cfg_guard, 16'hBEEF);
    check("cfg_gain", cfg_gain, 24'hABCDEF);
    check("cfg_irq_en", cfg_irq_en, 8'h33);
    read(12'h00B, 32'd0);
    write(12'h000, 32'h1234_5678);
    read(12'h000, 32'h5645_0108);

    // other op codes and no operation
    transact(4'h0, 12'h002, 32'h1111_1111, 4'hA, 32'd0, "nop");
    transact(4'h7, 12'h002, 32'h1111_1111, 4'hA, 32'd0, "op 7");
    transact(4'h3, 12'h200, 32'h1111_1111, 4'hA, 32'd0, "op 3 far");
    read(12'h002, 32'h0000_00A5);

    // discarded frames leave the registers alone
    frame(word(4'h1, 12'h002, 32'h0000_0001) ^ 56'h1);
    frame(word(4'h0, 12'h000, 32'd0));
    check("bad check discarded", received, DISCARDED_WORD);
    shift_bits({56'd0, word(4'h1, 12'h002, 32'h0000_0002)}, 55);
    gap(16);
    frame(word(4'h0, 12'h000, 32'd0));
    check("55 bits discarded", received, DISCARDED_WORD);
    shift_bits({55'd0, word(4'h1, 12'h002, 32'h0000_0003), 1'b0}, 57);
    gap(16);
    frame(word(4'h0, 12'h000, 32'd0));
    check("57 bits discarded", received, DISCARDED_WORD);
    read(12'h002, 32'h0000_00A5);
    check("cfg_chan_en kept", cfg_chan_en, 8'hA5);

    // two words, as in a chain of two; the last 56 bits are this chip's
    shift_bits({word(4'h1, 12'h002, 32'h0000_0077), word(4'h1, 12'h002, 32'h0000_0011)}, 112);
    gap(16);
    frame(word(4'h0, 12'h000, 32'd0));
    check("two-word frame", received, word(4'hA, 12'h002, 32'h0000_0011));
    read(12'h002, 32'h0000_0011);

    // pulses
    write(12'h007, 32'hFFFF_FFFF);
    check("alert_clear pulses", alert_pulses, 1);
    check("alert_clear value", last_alert_clear, 8'hFF);
    write(12'h007, 32'h0000_0005);
    check("alert_clear value 2", last_alert_clear, 8'h05);
    write(12'h008, 32'hFFFF_FFFF);
    check("sticky_clear value", last_sticky_clear, 32'h00FF_FF03);
    write(12'h00A, 32'd0);
    check("service clear", last_sticky_clear, 32'h8000_0000);
    check("sticky_clear pulses", sticky_pulses, 2);
    check("alert_clear one cycle", alert_pulses, 2);
    write(12'h006, 32'h0000_0001);
    write(12'h006, 32'h0000_0002);
    check("mbist_start pulses", start_pulses, 1);
    check("mbist_release pulses", release_pulses, 1);
    read(12'h006, 32'd0);

    // status copies
    alert_state = 8'h3C;
    sticky_status = 32'h0012_3403;
    chan_lock = 8'hC3;
    service_max = 16'hBEEF;
    mbist_result = 13'h1A5A;
    gap(16);
    read(12'h007, 32'h0000_003C);
    read(12'h008, 32'h0012_3403);
    read(12'h009, 32'h0000_00C3);
    read(12'h00A, 32'h0000_BEEF);
    read(12'h006, 32'h0000_1A5A);

    // bridge reads and writes
    read(12'h013, 32'h0000_0006);
    read(12'h018, 32'h0001_2345);
    read(12'h01B, 32'hFF80_0003);
    read(12'h027, 32'h0000_0177);
    read(12'h02A, 32'h0000_0042);
    write(12'h011, 32'h1234_5678);
    read(12'h011, 32'h0000_0004);
    read(12'h100, 32'd0);
    read(12'h400, 32'd0);
    read(12'h035, 32'h0003_0005);
    write(12'h035, 32'h00AB_0812);
    check("frame state written", frame_state[5], 32'h00AB_0812);
    read(12'h035, 32'h00AB_0812);
    read(12'h2FF, 32'h1000_00FF);
    write(12'h3FE, 32'hCAFE_F00D);
    check("frame store written", frame_store[9'h1FE], 32'hCAFE_F00D);
    read(12'h3FE, 32'hCAFE_F00D);
    check("frame store requests", fs_requests, 3);
    check("frame state requests", st_requests, 3);

    // datapath reset: clk registers refused, copies reloaded at the end
    write(12'h001, 32'h0000_0001);
    check("dp_soft_reset", dp_soft_reset, 1'b1);
    check("copies cleared", cfg_chan_en, 8'h00);
    transact(4'h2, 12'h013, 32'd0, 4'hB, 32'd0, "refused read");
    transact(4'h1, 12'h200, 32'h5555_5555, 4'hB, 32'd0, "refused write");
    check("refused write no effect", frame_store[0], 32'h1000_0000);
    check("no request while refused", fs_requests, 3);
    write(12'h002, 32'h0000_00F0);
    check("copies held in reset", cfg_chan_en, 8'h00);
    shift_bits({56'd0, word(4'h1, 12'h001, 32'h0000_0000)}, 56);
    @(posedge dp_rst_n);
    repeat (2) @(posedge clk);
    #1;
    check("copies before reload", cfg_chan_en, 8'h00);
    @(posedge clk);
    #1;
    check("copies reloaded", cfg_chan_en, 8'hF0);
    gap(16);
    check("guard reloaded", cfg_guard, 16'hBEEF);
    frame(word(4'h2, 12'h013, 32'd0));
    check("DP_RESET cleared", received, word(4'hA, 12'h001, 32'd0));
    frame(word(4'h0, 12'h000, 32'd0));
    check("read after reset", received, word(4'hA, 12'h013, 32'h0000_0006));

    // MBIST hold refuses too
    @(posedge clk);
    mbist_hold <= 1'b1;
    transact(4'h2, 12'h2FF, 32'd0, 4'hB, 32'd0, "refused in hold");
    read(12'h006, 32'h0000_3A5A);
    @(posedge clk);
    mbist_hold <= 1'b0;
    read(12'h2FF, 32'h1000_00FF);

    // sample reset bit
    write(12'h001, 32'h0000_0002);
    check("sample_soft_reset", sample_soft_reset, 1'b1);
    check("dp_soft_reset low", dp_soft_reset, 1'b0);
    write(12'h001, 32'h0000_0000);

    // command held through slow accesses; test mode clocks the command bank on every held cycle,
    // and the two delays give an even and an odd count of them
    for (int extra = 0; extra < 2; extra++) begin
      logic [31:0] value;

      access_wait = extra;
      value = 32'h5AC3_0F7C ^ (32'(extra) << 8);
      write(12'h2C6 + 12'(extra), value);
      check($sformatf("held command to frame store, delay %0d", extra), frame_store[9'h0C6 + 9'(extra)], value);
      read(12'h2C6 + 12'(extra), value);

      value = 32'h00C5_0E48 ^ (32'(extra) << 8);
      write(12'h033 + 12'(extra), value);
      check($sformatf("held command to frame state, delay %0d", extra), frame_state[3 + extra], value);
      read(12'h033 + 12'(extra), value);
    end
    access_wait = 0;

    // pin reset in the middle of a frame; the host goes on, so the tail is discarded
    fork
      shift_bits({56'd0, word(4'h1, 12'h002, 32'h0000_0001)}, 56);
      begin
        gap(20);
        rst_n = 1'b0;
        #(250);
        rst_n = 1'b1;
      end
    join
    gap(3);
    frame(word(4'h2, 12'h002, 32'd0));
    check("after pin reset", received, DISCARDED_WORD);
    frame(word(4'h0, 12'h000, 32'd0));
    check("registers reset", received, word(4'hA, 12'h002, 32'h0000_0000));
    check("copies after pin reset", cfg_chan_en, 8'h00);

    check("bridge latency within 12", latency_max <= 12, 1'b1);
    check("status refresh within 16", refresh_max < 16, 1'b1);

    $display("ring_tb: bridge answer after %0d ring_clk cycles at most, status refreshed every %0d at most", latency_max, refresh_max + 1);
    $display("ring_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "ring_tb failed");
    $finish;
  end

endmodule
