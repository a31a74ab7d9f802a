module tmcc_tb;

  logic clk = 1'b0;
  logic test_mode = 1'b0;
  always #5 clk = ~clk;

  // reset asserts with an edge, so that registers behind a closed clock gate take it
  logic rst_n = 1'b1;

  initial #1 rst_n = 1'b0;

  logic [7:0]  chan_en = 8'hff;
  logic [7:0]  chan_restart = 8'h00;
  logic        tp_valid = 1'b0;
  logic [2:0]  tp_channel = 3'd0;
  logic [63:0] tp_re = 64'd0;

  logic        fs_men;
  logic        fs_wen;
  logic [7:0]  fs_addr;
  logic [63:0] fs_din;
  logic [63:0] fs_bm;
  logic [63:0] fs_dout;

  logic        rb_fs_req = 1'b0;
  logic        rb_fs_we = 1'b0;
  logic [8:0]  rb_fs_addr = 9'd0;
  logic [31:0] rb_fs_wdata = 32'd0;
  logic        rb_fs_ack;
  logic [31:0] rb_fs_rdata;
  logic        rb_st_req = 1'b0;
  logic        rb_st_we = 1'b0;
  logic [2:0]  rb_st_channel = 3'd0;
  logic [31:0] rb_st_wdata = 32'd0;
  logic        rb_st_ack;
  logic [31:0] rb_st_rdata;

  logic        dec_start;
  logic [2:0]  dec_channel;
  logic        dec_busy;
  logic        dec_rd_req;
  logic [7:0]  dec_rd_row;
  logic        dec_rd_valid;
  logic [7:0]  dec_rd_byte;
  logic        alert_set;
  logic [2:0]  alert_set_channel;
  logic [63:0] dec_status;
  logic        tmcc_done;
  logic [2:0]  tmcc_done_channel;

  tmcc_demod u_demod (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .chan_en          (chan_en),
    .chan_restart     (chan_restart),
    .tp_valid         (tp_valid),
    .tp_channel       (tp_channel),
    .tp_re            (tp_re),
    .fs_men           (fs_men),
    .fs_wen           (fs_wen),
    .fs_addr          (fs_addr),
    .fs_din           (fs_din),
    .fs_bm            (fs_bm),
    .fs_dout          (fs_dout),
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
    .rb_st_rdata      (rb_st_rdata),
    .dec_start        (dec_start),
    .dec_channel      (dec_channel),
    .dec_busy         (dec_busy),
    .dec_rd_req       (dec_rd_req),
    .dec_rd_row       (dec_rd_row),
    .dec_rd_valid     (dec_rd_valid),
    .dec_rd_byte      (dec_rd_byte),
    .tmcc_done        (tmcc_done),
    .tmcc_done_channel(tmcc_done_channel)
  );

  tmcc_decode u_decode (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .dec_start        (dec_start),
    .dec_channel      (dec_channel),
    .dec_busy         (dec_busy),
    .dec_rd_req       (dec_rd_req),
    .dec_rd_row       (dec_rd_row),
    .dec_rd_valid     (dec_rd_valid),
    .dec_rd_byte      (dec_rd_byte),
    .alert_set        (alert_set),
    .alert_set_channel(alert_set_channel),
    .dec_status       (dec_status)
  );

  vimba_sram_1p256x64 u_frame_store (
    .clk      (clk),
    .men      (fs_men),
    .wen      (fs_wen),
    .addr     (fs_addr),
    .din      (fs_din),
    .bm       (fs_bm),
    .dout     (fs_dout),
    .bist_en  (1'b0),
    .bist_men (1'b0),
    .bist_wen (1'b0),
    .bist_addr(8'd0),
    .bist_din (64'd0)
  );

  // event monitors
  int starts = 0;
  int alerts = 0;
  int done_pulses = 0;
  logic [2:0] last_start_lane;
  logic [2:0] last_alert_lane;
  logic [2:0] last_done_lane;

  always @(posedge clk) begin
    if (dec_start) begin
      starts <= starts + 1;
      last_start_lane <= dec_channel;
    end
    if (alert_set) begin
      alerts <= alerts + 1;
      last_alert_lane <= alert_set_channel;
    end
    if (tmcc_done) begin
      done_pulses <= done_pulses + 1;
      last_done_lane <= tmcc_done_channel;
    end
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      failed++;
      $display("MISMATCH %s: got %h want %h at %0t", what, got, want, $time);
    end else begin
      passed++;
    end
  endtask

  task automatic ring_fs(input logic we, input logic [7:0] row, input logic half,
                         input logic [31:0] wdata, output logic [31:0] rdata);
    @(posedge clk);
    rb_fs_req <= 1'b1;
    rb_fs_we <= we;
    rb_fs_addr <= {row, half};
    rb_fs_wdata <= wdata;
    @(posedge clk);
    rb_fs_req <= 1'b0;
    while (!rb_fs_ack) @(posedge clk);
    rdata = rb_fs_rdata;
  endtask

  task automatic ring_state(input logic we, input logic [2:0] channel,
                            input logic [31:0] wdata, output logic [31:0] rdata);
    @(posedge clk);
    rb_st_req <= 1'b1;
    rb_st_we <= we;
    rb_st_channel <= channel;
    rb_st_wdata <= wdata;
    @(posedge clk);
    rb_st_req <= 1'b0;
    while (!rb_st_ack) @(posedge clk);
    rdata = rb_st_rdata;
  endtask

  task automatic wait_decode(input logic [2:0] lane, input logic [8:0] want, input int alerts_before);
    int timeout;
    timeout = 0;
    while (!dec_busy && timeout < 100) begin
      @(posedge clk);
      timeout++;
    end
    check("decode started", {31'd0, dec_busy}, 32'd1);
    check("decode lane", {29'd0, last_start_lane}, {29'd0, lane});
    while (dec_busy) @(posedge clk);
    repeat (2) @(posedge clk);
    check("dec_status", {24'd0, dec_status[lane*8 +: 8]}, {24'd0, want[7:0]});
    check("alert count", alerts - alerts_before, {31'd0, want[8]});
    if (want[8]) begin
      check("alert lane", {29'd0, last_alert_lane}, {29'd0, lane});
    end
  endtask

  function automatic logic [31:0] frame_word(input int lane);
    return {16'h35ee ^ 16'(lane * 16'h1111), 5'd0, 1'(lane), 2'(lane % 3), 8'(10 + lane * 20)};
  endfunction

  logic [31:0] vectors [0:200000];
  string vector_file;

  initial begin
    int index;
    int op;
    int decodes;
    int symbols;
    logic [31:0] data;
    logic [31:0] rdata;
    logic [2:0] lane;
    logic [31:0] want;
    int starts_before;
    int alerts_before;
    int done_before;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $error("no +vectors file");
      $finish;
    end
    $readmemh(vector_file, vectors);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    index = 0;
    decodes = 0;
    symbols = 0;
    forever begin
      op = vectors[index];
      if (op == 0) break;

      // decode of a lane filled through the ring
      if (op == 1) begin
        lane = vectors[index + 1][2:0];
        want = vectors[index + 2];
        for (int row = 20; row < 204; row++) begin
          data = {$urandom, $urandom} ;
          data[(lane % 4) * 8 +: 8] = vectors[index + 3 + row - 20][7:0];
          ring_fs(1'b1, row[7:0], lane[2], data, rdata);
        end
        alerts_before = alerts;
        ring_state(1'b1, lane, 32'h0000_0800, rdata);
        wait_decode(lane, want[8:0], alerts_before);
        index += 3 + 184;
        decodes++;
      end

      // one symbol of tp values
      if (op == 2) begin
        lane = vectors[index + 1][2:0];
        want = vectors[index + 4];
        starts_before = starts;
        alerts_before = alerts;
        done_before = done_pulses;
        @(posedge clk);
        tp_valid <= 1'b1;
        tp_channel <= lane;
        tp_re <= {vectors[index + 3], vectors[index + 2]};
        @(posedge clk);
        tp_valid <= 1'b0;
        repeat (4) @(posedge clk);
        check("tmcc_done", done_pulses - done_before, 1);
        check("tmcc_done lane", {29'd0, last_done_lane}, {29'd0, lane});
        ring_fs(1'b0, want[15:8], lane[2], 32'd0, rdata);
        check("soft byte", {24'd0, rdata[(lane % 4) * 8 +: 8]}, {24'd0, want[7:0]});
        if (want[16]) begin
          wait_decode(lane, vectors[index + 5][8:0], alerts_before);
          index += 6;
          decodes++;
        end else begin
          repeat (3) @(posedge clk);
          check("no decode", starts - starts_before, 0);
          index += 5;
        end
        symbols++;
      end

      // frame state read
      if (op == 3) begin
        lane = vectors[index + 1][2:0];
        ring_state(1'b0, lane, 32'd0, rdata);
        check("FRAME_STATE", rdata, vectors[index + 2]);
        index += 3;
      end
    end

    // frame state of every lane written through the ring, then read back
    for (int n = 0; n < 8; n++) begin
      ring_state(1'b1, 3'(n), frame_word(n), rdata);
      check("FRAME_STATE write data", rdata, 32'd0);
    end
    for (int n = 0; n < 8; n++) begin
      ring_state(1'b0, 3'(n), 32'd0, rdata);
      check("FRAME_STATE written", rdata, frame_word(n));
    end

    $display("tmcc_tb: decodes %0d, symbols %0d", decodes, symbols);
    $display("tmcc_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("tmcc_tb failed");
    end
    $finish;
  end

endmodule
