module capture_tb;

  logic        clk = 1'b0;
  logic        test_mode = 1'b0;

  // reset asserts with an edge, so that registers behind a closed clock gate take it
  logic        rst_n = 1'b1;

  initial #1 rst_n = 1'b0;

  logic [7:0]  chan_en = '0;
  logic [15:0] guard = '0;
  logic        fe_valid = 1'b0;
  logic [2:0]  fe_channel = '0;
  logic [7:0]  fe_i = '0;
  logic [7:0]  fe_q = '0;
  logic        acq_req_valid = 1'b0;
  logic [2:0]  acq_req_channel = '0;
  logic        acq_req_restart = 1'b0;
  logic [9:0]  acq_req_phase = '0;
  logic        align_valid = 1'b0;
  logic [2:0]  align_channel = '0;
  logic [9:0]  align_pos = '0;
  logic        slip_valid = 1'b0;
  logic [2:0]  slip_channel = '0;
  logic        slip_late = 1'b0;
  logic        rel_valid = 1'b0;
  logic [2:0]  rel_channel = '0;
  logic        rel_acq = 1'b0;
  logic [7:0]  sym_ready;
  logic [7:0]  sym_half;
  logic [7:0]  acq_ready;
  logic [7:0]  overrun;
  logic [7:0]  capa_men;
  logic [7:0]  capa_wen;
  logic [8:0]  capa_addr;
  logic [31:0] capa_din;
  logic [31:0] capa_bm;

  capture dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .chan_en        (chan_en),
    .chan_restart   (8'd0),
    .guard          (guard),
    .fe_valid       (fe_valid),
    .fe_channel     (fe_channel),
    .fe_i           (fe_i),
    .fe_q           (fe_q),
    .acq_req_valid  (acq_req_valid),
    .acq_req_channel(acq_req_channel),
    .acq_req_restart(acq_req_restart),
    .acq_req_phase  (acq_req_phase),
    .align_valid    (align_valid),
    .align_channel  (align_channel),
    .align_pos      (align_pos),
    .slip_valid     (slip_valid),
    .slip_channel   (slip_channel),
    .slip_late      (slip_late),
    .rel_valid      (rel_valid),
    .rel_channel    (rel_channel),
    .rel_acq        (rel_acq),
    .sym_ready      (sym_ready),
    .sym_half       (sym_half),
    .acq_ready      (acq_ready),
    .overrun        (overrun),
    .capa_men       (capa_men),
    .capa_wen       (capa_wen),
    .capa_addr      (capa_addr),
    .capa_din       (capa_din),
    .capa_bm        (capa_bm)
  );

  always #4.3475 clk = ~clk;

  string stim_name;
  string out_name;
  int    stim_file;
  int    out_file;
  int    fields;
  string kind;
  int    at, a, b, c, d;
  int    cycle;
  int    last_cycle;
  logic  pending;
  logic [23:0] flags;

  initial begin
    if (!$value$plusargs("stim=%s", stim_name)) begin
      $fatal(1, "no +stim");
    end
    if (!$value$plusargs("out=%s", out_name)) begin
      $fatal(1, "no +out");
    end
    if (!$value$plusargs("cycles=%d", last_cycle)) begin
      $fatal(1, "no +cycles");
    end
    stim_file = $fopen(stim_name, "r");
    out_file = $fopen(out_name, "w");
    if (stim_file == 0 || out_file == 0) begin
      $fatal(1, "cannot open files");
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    flags = '0;
    cycle = 0;
    pending = 1'b0;

    while (cycle <= last_cycle) begin
      @(negedge clk);
      cycle++;

      // outputs of this cycle
      if (capa_men != 0) begin
        $fdisplay(out_file, "W %0d %0d %0d %0d %0h %0h", cycle, capa_men, capa_wen, capa_addr, capa_din, capa_bm);
      end
      if (overrun != 0) begin
        $fdisplay(out_file, "O %0d %0d", cycle, overrun);
      end
      if ({sym_ready, sym_half & sym_ready, acq_ready} != flags) begin
        flags = {sym_ready, sym_half & sym_ready, acq_ready};
        $fdisplay(out_file, "F %0d %0d %0d %0d", cycle, sym_ready, sym_half & sym_ready, acq_ready);
      end

      // inputs of this cycle
      fe_valid = 1'b0;
      acq_req_valid = 1'b0;
      align_valid = 1'b0;
      slip_valid = 1'b0;
      rel_valid = 1'b0;
      forever begin
        if (!pending) begin
          fields = $fscanf(stim_file, "%s %d %d %d %d %d\n", kind, at, a, b, c, d);
          if (fields <= 0) begin
            break;
          end
          pending = 1'b1;
        end
        if (at != cycle) begin
          break;
        end
        pending = 1'b0;
        case (kind)
          "V": begin
            fe_valid = 1'b1;
            fe_channel = a[2:0];
            fe_i = b[7:0];
            fe_q = c[7:0];
          end
          "A": begin
            acq_req_valid = 1'b1;
            acq_req_channel = a[2:0];
            acq_req_restart = b[0];
            acq_req_phase = c[9:0];
          end
          "L": begin
            align_valid = 1'b1;
            align_channel = a[2:0];
            align_pos = b[9:0];
          end
          "S": begin
            slip_valid = 1'b1;
            slip_channel = a[2:0];
            slip_late = b[0];
          end
          "R": begin
            rel_valid = 1'b1;
            rel_channel = a[2:0];
            rel_acq = b[0];
          end
          "E": begin
            chan_en = a[7:0];
            guard = b[15:0];
          end
          default: $fatal(1, "bad record %s", kind);
        endcase
      end
    end
    $fclose(out_file);
    $display("capture_tb: %0d cycles", cycle);
    $finish;
  end

endmodule
