module front_end_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   chan_en = 8'hff;
  logic [23:0]  gain = '0;
  logic         smp_valid = 1'b0;
  logic [2:0]   smp_channel = '0;
  logic [9:0]   smp_i = '0;
  logic [9:0]   smp_q = '0;
  logic [191:0] nco_freq = '0;
  logic [71:0]  timing_mu = '0;
  logic         fe_valid;
  logic [2:0]   fe_channel;
  logic [7:0]   fe_i;
  logic [7:0]   fe_q;

  front_end dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .chan_en    (chan_en),
    .gain       (gain),
    .smp_valid  (smp_valid),
    .smp_channel(smp_channel),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .nco_freq   (nco_freq),
    .timing_mu  (timing_mu),
    .fe_valid   (fe_valid),
    .fe_channel (fe_channel),
    .fe_i       (fe_i),
    .fe_q       (fe_q)
  );

  always #4.3475 clk = ~clk;

  // output record, and the latency of 16 cycles
  int          out_file;
  logic [15:0] valid_history = '0;

  always @(posedge clk) begin
    valid_history <= {valid_history[14:0], smp_valid};
    if (fe_valid && !valid_history[15]) begin
      $error("fe_valid without smp_valid 16 cycles before");
    end
    if (fe_valid) begin
      $fdisplay(out_file, "%0d %0d %0d", fe_channel, $signed(fe_i), $signed(fe_q));
    end
  end

  // stimulus
  string stim_name;
  string out_name;
  int    stim_file;
  int    fields;
  string op;
  int    a, b, c, d, e, f;
  int    samples;

  initial begin
    if (!$value$plusargs("stim=%s", stim_name)) begin
      $fatal(1, "no +stim");
    end
    if (!$value$plusargs("out=%s", out_name)) begin
      $fatal(1, "no +out");
    end
    stim_file = $fopen(stim_name, "r");
    out_file = $fopen(out_name, "w");
    if (stim_file == 0 || out_file == 0) begin
      $fatal(1, "cannot open files");
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    samples = 0;
    while (!$feof(stim_file)) begin
      fields = $fscanf(stim_file, "%s %d %d %d %d %d %d\n", op, a, b, c, d, e, f);
      if (fields <= 0) begin
        break;
      end
      if (op == "S") begin
        // S gap channel i q freq mu
        repeat (a - 1) @(negedge clk);
        smp_channel = b[2:0];
        smp_i = c[9:0];
        smp_q = d[9:0];
        nco_freq[b*24 +: 24] = e[23:0];
        timing_mu[b*9 +: 9] = f[8:0];
        smp_valid = 1'b1;
        @(negedge clk);
        smp_valid = 1'b0;
        samples++;
      end else if (op == "C") begin
        // C chan_en gain
        repeat (20) @(negedge clk);
        chan_en = a[7:0];
        gain = b[23:0];
      end else begin
        $fatal(1, "bad record %s", op);
      end
    end
    repeat (40) @(negedge clk);
    $fclose(out_file);
    $display("front_end_tb: %0d samples driven", samples);
    $finish;
  end

endmodule
