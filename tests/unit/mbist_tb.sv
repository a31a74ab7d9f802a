`timescale 1ns / 1ps

module mbist_tb;

  parameter int CHANNELS = 8;

  localparam real CLK_HALF = 4.3475;
  localparam int TEST_CYCLES = 5126;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  logic        start = 1'b0;
  logic        release_hold = 1'b0;
  logic        hold;
  logic [12:0] result;
  logic        bist_en;
  logic [11:0] bist_men;
  logic        bist_wen;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic [8*32-1:0] capb_dout;
  logic [2*32-1:0] bank_b_dout;
  logic [63:0]     ps_dout;
  logic [63:0]     fs_dout;

  mbist_ctrl #(
    .CHANNELS(CHANNELS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .release_hold(release_hold),
    .hold        (hold),
    .result      (result),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .capb_dout   (capb_dout),
    .bank_b_dout (bank_b_dout),
    .ps_dout     (ps_dout),
    .fs_dout     (fs_dout)
  );

  // the twelve memories, wired for BIST as in the core, functional ports idle
  for (genvar ch = 0; ch < 8; ch++) begin : g_cap
    if (ch < CHANNELS) begin : g_used
      vimba_sram_2p512x32 u_buf (
        .clk        (clk),
        .a_men      (1'b0),
        .a_wen      (1'b0),
        .a_addr     (9'd0),
        .a_din      (32'd0),
        .a_bm       (32'd0),
        .b_men      (1'b0),
        .b_addr     (9'd0),
        .b_dout     (capb_dout[ch*32 +: 32]),
        .bist_en    (bist_en),
        .bist_a_men (bist_men[ch] & bist_wen),
        .bist_a_addr(bist_addr[8:0]),
        .bist_a_din (bist_din[31:0]),
        .bist_b_men (bist_men[ch] & ~bist_wen),
        .bist_b_addr(bist_addr[8:0])
      );
    end else begin : g_unused
      assign capb_dout[ch*32 +: 32] = 32'd0;
    end
  end

  for (genvar ch = 0; ch < 2; ch++) begin : g_bank
    vimba_sram_2p256x32 u_bank (
      .clk        (clk),
      .a_men      (1'b0),
      .a_wen      (1'b0),
      .a_addr     (8'd0),
      .a_din      (32'd0),
      .a_bm       (32'hffff_ffff),
      .b_men      (1'b0),
      .b_addr     (8'd0),
      .b_dout     (bank_b_dout[ch*32 +: 32]),
      .bist_en    (bist_en),
      .bist_a_men (bist_men[8+ch] & bist_wen),
      .bist_a_addr(bist_addr[7:0]),
      .bist_a_din (bist_din[31:0]),
      .bist_b_men (bist_men[8+ch] & ~bist_wen),
      .bist_b_addr(bist_addr[7:0])
    );
  end

  vimba_sram_1p64x64 u_pilot_store (
    .clk      (clk),
    .men      (1'b0),
    .wen      (1'b0),
    .addr     (6'd0),
    .din      (64'd0),
    .bm       (64'd0),
    .dout     (ps_dout),
    .bist_en  (bist_en),
    .bist_men (bist_men[10]),
    .bist_wen (bist_wen),
    .bist_addr(bist_addr[5:0]),
    .bist_din (bist_din)
  );

  vimba_sram_1p256x64 u_frame_store (
    .clk      (clk),
    .men      (1'b0),
    .wen      (1'b0),
    .addr     (8'd0),
    .din      (64'd0),
    .bm       (64'd0),
    .dout     (fs_dout),
    .bist_en  (bist_en),
    .bist_men (bist_men[11]),
    .bist_wen (bist_wen),
    .bist_addr(bist_addr[7:0]),
    .bist_din (bist_din)
  );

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

  // edge counter and event times, all taken from the values before each edge
  int cycle = 0;
  int enable_rise;
  int enable_fall;
  int first_access;
  int last_access;
  int done_rise;
  int accesses [12];
  logic bist_en_seen = 1'b0;
  logic done_seen = 1'b0;
  logic [11:0] men_seen = 12'd0;

  always @(posedge clk) begin
    cycle++;

    // an SRAM never sees an access at the edges on either side of a BIST_EN change
    if (rst_n && bist_en !== bist_en_seen) begin
      checks++;
      if (bist_men !== 12'd0 || men_seen !== 12'd0) begin
        failures++;
        $error("access next to a bist_en change at cycle %0d", cycle);
      end
      if (bist_en) enable_rise = cycle - 1;
      else enable_fall = cycle - 1;
    end
    if (rst_n && result[12] && !done_seen) done_rise = cycle - 1;

    // access times are the SRAM edges, the others the edges that change the signal
    if (bist_men != 0) begin
      if (first_access < 0) first_access = cycle;
      last_access = cycle;
    end
    for (int i = 0; i < 12; i++) begin
      if (bist_men[i]) accesses[i]++;
    end

    bist_en_seen = bist_en;
    done_seen = result[12];
    men_seen = bist_men;
  end

  task automatic pulse(ref logic line);
    @(negedge clk);
    line = 1'b1;
    @(negedge clk);
    line = 1'b0;
  endtask

  task automatic run_test(input logic [11:0] want_fail, input string what);
    int started;
    first_access = -1;
    for (int i = 0; i < 12; i++) accesses[i] = 0;
    pulse(start);
    started = cycle;
    check({what, ": hold"}, hold, 1'b1);
    check({what, ": result cleared"}, result, 13'd0);

    // a second start and a release while running are ignored
    repeat (100) @(negedge clk);
    pulse(start);
    pulse(release_hold);
    check({what, ": hold while running"}, hold, 1'b1);

    wait (result[12] === 1'b1);
    repeat (2) @(negedge clk);
    check({what, ": bist_en after start"}, enable_rise - started, 2);
    check({what, ": first access"}, first_access - enable_rise, 2);
    check({what, ": bist_en fall"}, enable_fall - last_access, 1);
    check({what, ": done after bist_en"}, done_rise - enable_fall, 2);
    check({what, ": cycles"}, done_rise - started, TEST_CYCLES);
    check({what, ": fail"}, result[11:0], want_fail);
    for (int i = 0; i < 12; i++) begin
      int depth;
      depth = (i < 8) ? ((i < CHANNELS) ? 512 : 0) : (i < 10) ? 256 : (i == 10) ? 64 : 256;
      check($sformatf("%s: accesses of %0d", what, i), accesses[i], 10 * depth);
    end
    check({what, ": hold after done"}, hold, 1'b1);
    $display("mbist_tb: %s: done after %0d cycles, result %h", what, done_rise - started, result);
  endtask

  task automatic check_zero(input string what);
    int nonzero = 0;
    for (int i = 0; i < 512; i++) begin
      if (g_cap[0].g_used.u_buf.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] !== 32'd0) nonzero++;
    end
    for (int i = 0; i < 256; i++) begin
      if (g_bank[1].u_bank.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] !== 32'd0) nonzero++;
      if (u_frame_store.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[i] !== 64'd0) nonzero++;
    end
    for (int i = 0; i < 64; i++) begin
      if (u_pilot_store.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[i] !== 64'd0) nonzero++;
    end
    check({what, ": words left non-zero"}, nonzero, 0);
  endtask

  // a hung bench fails
  initial begin
    #(1ms);
    $fatal(1, "mbist_tb: timeout");
  end

  initial begin
    #(50);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    check("idle hold", hold, 1'b0);
    check("idle bist_en", bist_en, 1'b0);

    run_test(12'h000, "clean");
    check_zero("clean");

    // release lowers the hold, and the result stays
    pulse(release_hold);
    @(negedge clk);
    check("hold released", hold, 1'b0);
    check("result kept", result, 13'h1000);

    // planted faults: bit 7 of capture buffer 3 stuck at 0, bit 40 of the frame store stuck at 1
    force g_cap[3].g_used.u_buf.u_mem.B_DOUT[7] = 1'b0;
    force u_frame_store.u_mem.A_DOUT[40] = 1'b1;
    run_test((CHANNELS > 3) ? 12'h808 : 12'h800, "planted");
    release g_cap[3].g_used.u_buf.u_mem.B_DOUT[7];
    release u_frame_store.u_mem.A_DOUT[40];

    // a start after done runs again with the hold kept high
    run_test(12'h000, "again");
    pulse(release_hold);
    @(negedge clk);
    check("hold released again", hold, 1'b0);

    // reset clears the result
    rst_n = 1'b0;
    #(20);
    check("result after reset", result, 13'd0);

    $display("mbist_tb: CHANNELS=%0d %0d passed, %0d failed", CHANNELS, checks - failures, failures);
    if (failures != 0) $fatal(1, "mbist_tb failed");
    $finish;
  end

endmodule
