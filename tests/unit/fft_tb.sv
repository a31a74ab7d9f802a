`timescale 1ns / 1ps

module fft_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #4.3475 clk = ~clk;

  logic [7:0]   chan_en = 8'hff;
  logic [15:0]  guard = 16'd0;
  logic [7:0]   sym_ready = 8'd0;
  logic [7:0]   sym_half = 8'd0;
  logic [7:0]   acq_ready = 8'd0;
  logic         rel_valid;
  logic [2:0]   rel_channel;
  logic         rel_acq;
  logic [7:0]   capb_men;
  logic [8:0]   capb_addr;
  logic [255:0] capb_dout;
  logic [1:0]   bank_a_men;
  logic [1:0]   bank_a_wen;
  logic [15:0]  bank_a_addr;
  logic [63:0]  bank_a_din;
  logic [1:0]   bank_b_men;
  logic [15:0]  bank_b_addr;
  logic [63:0]  bank_b_dout;
  logic         fft_start;
  logic [2:0]   fft_start_channel;
  logic         fft_done;
  logic [2:0]   fft_done_channel;
  logic         trk_rd_req = 1'b0;
  logic [8:0]   trk_rd_bin = 9'd0;
  logic         trk_rd_valid;
  logic [31:0]  trk_rd_data;
  logic         trk_release = 1'b0;
  logic         acq_done;
  logic [2:0]   acq_done_channel;
  logic [9:0]   acq_pos;
  logic [23:0]  acq_corr_re;
  logic [23:0]  acq_corr_im;
  logic [23:0]  acq_power;

  // capture port A, written by the testbench in place of the capture unit
  logic [7:0]  capa_men = 8'd0;
  logic [8:0]  capa_addr = 9'd0;
  logic [31:0] capa_din = 32'd0;

  fft dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .chan_en          (chan_en),
    .chan_restart     (8'd0),
    .guard            (guard),
    .sym_ready        (sym_ready),
    .sym_half         (sym_half),
    .acq_ready        (acq_ready),
    .rel_valid        (rel_valid),
    .rel_channel      (rel_channel),
    .rel_acq          (rel_acq),
    .capb_men         (capb_men),
    .capb_addr        (capb_addr),
    .capb_dout        (capb_dout),
    .bank_a_men       (bank_a_men),
    .bank_a_wen       (bank_a_wen),
    .bank_a_addr      (bank_a_addr),
    .bank_a_din       (bank_a_din),
    .bank_b_men       (bank_b_men),
    .bank_b_addr      (bank_b_addr),
    .bank_b_dout      (bank_b_dout),
    .fft_start        (fft_start),
    .fft_start_channel(fft_start_channel),
    .fft_done         (fft_done),
    .fft_done_channel (fft_done_channel),
    .trk_rd_req       (trk_rd_req),
    .trk_rd_bin       (trk_rd_bin),
    .trk_rd_valid     (trk_rd_valid),
    .trk_rd_data      (trk_rd_data),
    .trk_release      (trk_release),
    .acq_done         (acq_done),
    .acq_done_channel (acq_done_channel),
    .acq_pos          (acq_pos),
    .acq_corr_re      (acq_corr_re),
    .acq_corr_im      (acq_corr_im),
    .acq_power        (acq_power)
  );

  genvar ch;
  generate
    for (ch = 0; ch < 8; ch++) begin : g_cap
      vimba_sram_2p512x32 u_buf (
        .clk        (clk),
        .a_men      (capa_men[ch]),
        .a_wen      (capa_men[ch]),
        .a_addr     (capa_addr),
        .a_din      (capa_din),
        .a_bm       (32'hffff_ffff),
        .b_men      (capb_men[ch]),
        .b_addr     (capb_addr),
        .b_dout     (capb_dout[ch*32 +: 32]),
        .bist_en    (1'b0),
        .bist_a_men (1'b0),
        .bist_a_addr(9'd0),
        .bist_a_din (32'd0),
        .bist_b_men (1'b0),
        .bist_b_addr(9'd0)
      );
    end

    for (ch = 0; ch < 2; ch++) begin : g_bank
      vimba_sram_2p256x32 u_bank (
        .clk        (clk),
        .a_men      (bank_a_men[ch]),
        .a_wen      (bank_a_wen[ch]),
        .a_addr     (bank_a_addr[ch*8 +: 8]),
        .a_din      (bank_a_din[ch*32 +: 32]),
        .a_bm       (32'hffff_ffff),
        .b_men      (bank_b_men[ch]),
        .b_addr     (bank_b_addr[ch*8 +: 8]),
        .b_dout     (bank_b_dout[ch*32 +: 32]),
        .bist_en    (1'b0),
        .bist_a_men (1'b0),
        .bist_a_addr(8'd0),
        .bist_a_din (32'd0),
        .bist_b_men (1'b0),
        .bist_b_addr(8'd0)
      );
    end
  endgenerate

  // cycle count and job timing
  longint cycle = 0;
  longint fft_start_cycle = 0;
  longint job_start_cycle = 0;
  longint fft_cycles = 0;
  longint acq_cycles = 0;
  logic   banks_held = 1'b0;
  int     errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (fft_start) begin
      fft_start_cycle <= cycle;
      if (banks_held) begin
        $display("ERROR fft_start on channel %0d while the banks are held", fft_start_channel);
        errors <= errors + 1;
      end
    end
    if (dut.job_start) begin
      job_start_cycle <= cycle;
    end
    if (fft_done) begin
      fft_cycles <= cycle - fft_start_cycle;
    end
    if (acq_done) begin
      acq_cycles <= cycle - job_start_cycle;
    end
    if (rel_valid) begin
      if (rel_acq) begin
        acq_ready[rel_channel] <= 1'b0;
      end else begin
        sym_ready[rel_channel] <= 1'b0;
      end
    end
    if (fft_done) begin
      banks_held <= 1'b1;
    end
    if (trk_release || !chan_en[fft_done_channel]) begin
      banks_held <= 1'b0;
    end
  end

  // gated clocks, all open in test mode and all closed while the unit is idle
  wire [20:0] gated_clocks = {
    dut.capture_word_clk,
    dut.u_scheduler.job_clk,
    dut.u_address.slot_clk,
    dut.u_address.capb_addr_clk,
    dut.u_address.bank_b_addr_clk,
    dut.u_address.tags_clk,
    dut.u_butterfly.bank_word_clk,
    dut.u_butterfly.lane_hold_first_clk,
    dut.u_butterfly.lane_hold_third_clk,
    dut.u_butterfly.operand_clk,
    dut.u_butterfly.operand_index_clk,
    dut.u_butterfly.difference_clk,
    dut.u_butterfly.product_clk,
    dut.u_butterfly.write_data_clk,
    dut.u_butterfly.write_index_clk,
    dut.u_guard_corr.energy_1_clk,
    dut.u_guard_corr.energy_2_clk,
    dut.u_guard_corr.sum_clk,
    dut.u_guard_corr.candidate_clk,
    dut.u_guard_corr.window_clk,
    dut.u_guard_corr.best_clk
  };

  task automatic check_gates(input int count);
    logic [20:0] expected;
    expected = test_mode ? '1 : '0;
    repeat (count) begin
      @(posedge clk);
      #0.1;
      if (gated_clocks !== expected) begin
        $display("ERROR gated clocks %b with test_mode %b at cycle %0d", gated_clocks, test_mode, cycle);
        errors++;
      end
    end
  endtask

  int    stimulus;
  int    results;
  string command;
  int    arg_a;
  int    arg_b;
  int    arg_c;
  int    word_count;
  logic [31:0] word;
  int    unused;

  task automatic load_words(input int channel, input int base, input int count);
    for (int n = 0; n < count; n++) begin
      unused = $fscanf(stimulus, "%h", word);
      @(negedge clk);
      capa_men <= 8'd0;
      capa_men[channel] <= 1'b1;
      capa_addr <= 9'(base + n);
      capa_din <= word;
    end
    @(negedge clk);
    capa_men <= 8'd0;
  endtask

  task automatic read_bins();
    int received;
    received = 0;
    fork
      begin
        for (int bin = 0; bin < 512; bin++) begin
          @(negedge clk);
          trk_rd_req <= 1'b1;
          trk_rd_bin <= 9'(bin);
        end
        @(negedge clk);
        trk_rd_req <= 1'b0;
      end
      begin
        while (received < 512) begin
          @(posedge clk);
          if (trk_rd_valid) begin
            $fdisplay(results, "%0d %0d", $signed(trk_rd_data[31:16]), $signed(trk_rd_data[15:0]));
            received++;
          end
        end
      end
    join
    @(negedge clk);
    trk_release <= 1'b1;
    @(negedge clk);
    trk_release <= 1'b0;
  endtask

  task automatic wait_event(input string name, input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      @(posedge clk);
      #0.1;
      if (name == "fft" && fft_done) begin
        @(posedge clk);
        #0.1;
        $fdisplay(results, "fft %0d %0d", fft_done_channel, fft_cycles);
        return;
      end
      if (name == "acq" && acq_done) begin
        @(posedge clk);
        #0.1;
        $fdisplay(results, "acq %0d %0d %0d %0d %0d %0d", acq_done_channel, acq_pos, $signed(acq_corr_re),
                  $signed(acq_corr_im), acq_power, acq_cycles);
        return;
      end
      waited++;
    end
    $display("ERROR no %s within %0d cycles", name, limit);
    errors++;
  endtask

  initial begin
    string stimulus_name;
    string results_name;
    if (!$value$plusargs("stimulus=%s", stimulus_name)) begin
      stimulus_name = "stimulus.txt";
    end
    if (!$value$plusargs("results=%s", results_name)) begin
      results_name = "results.txt";
    end
    // +test_mode=1 holds every clock gate open
    void'($value$plusargs("test_mode=%b", test_mode));
    stimulus = $fopen(stimulus_name, "r");
    results = $fopen(results_name, "w");
    if (stimulus == 0 || results == 0) begin
      $display("ERROR cannot open %s or %s", stimulus_name, results_name);
      $finish;
    end

    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (5) @(negedge clk);
    check_gates(8);

    // a test mode run checks the gates alone, because open gates load every bank
    if (test_mode) begin
      $fdisplay(results, "errors %0d", errors);
      $fclose(results);
      $finish;
    end

    while ($fscanf(stimulus, "%s", command) == 1) begin
      case (command)
        "load": begin
          unused = $fscanf(stimulus, "%d %d %d", arg_a, arg_b, arg_c);
          load_words(arg_a, arg_b, arg_c);
        end
        "symbol": begin
          unused = $fscanf(stimulus, "%d %d", arg_a, arg_b);
          @(negedge clk);
          sym_half[arg_a] <= arg_b[0];
          sym_ready[arg_a] <= 1'b1;
        end
        "acquire": begin
          unused = $fscanf(stimulus, "%d %d", arg_a, arg_b);
          @(negedge clk);
          guard[arg_a*2 +: 2] <= arg_b[1:0];
          acq_ready[arg_a] <= 1'b1;
        end
        "wait_fft": begin
          wait_event("fft", 5000);
        end
        "wait_acq": begin
          wait_event("acq", 5000);
        end
        "read": begin
          read_bins();
        end
        "idle": begin
          unused = $fscanf(stimulus, "%d", arg_a);
          repeat (arg_a) @(negedge clk);
        end
        "disable": begin
          unused = $fscanf(stimulus, "%d", arg_a);
          @(negedge clk);
          chan_en[arg_a] <= 1'b0;
          sym_ready[arg_a] <= 1'b0;
          acq_ready[arg_a] <= 1'b0;
        end
        "enable": begin
          unused = $fscanf(stimulus, "%d", arg_a);
          @(negedge clk);
          chan_en[arg_a] <= 1'b1;
        end
        "expect_quiet": begin
          unused = $fscanf(stimulus, "%d", arg_a);
          repeat (arg_a) begin
            @(posedge clk);
            #0.1;
            if (fft_done || acq_done || fft_start || rel_valid) begin
              $display("ERROR unexpected job activity at cycle %0d", cycle);
              errors++;
            end
          end
        end
        default: begin
          $display("ERROR unknown command %s", command);
          errors++;
        end
      endcase
    end

    $fdisplay(results, "errors %0d", errors);
    $fclose(results);
    $finish;
  end

endmodule
