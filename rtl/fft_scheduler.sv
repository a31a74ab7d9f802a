module fft_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [7:0]  chan_en,
  input  logic [7:0]  chan_restart,
  input  logic [15:0] guard,
  input  logic [7:0]  sym_ready,
  input  logic [7:0]  sym_half,
  input  logic [7:0]  acq_ready,
  input  logic        trk_release,
  input  logic        write_last,
  input  logic        corr_last,
  output logic        job_start,
  output logic        job_abort,
  output logic        job_corr,
  output logic        corr_drop,
  output logic [2:0]  job_channel,
  output logic        job_half,
  output logic [1:0]  job_guard,
  output logic        fft_start,
  output logic        fft_done,
  output logic [2:0]  fft_done_channel
);

  logic       running;
  logic       banks_busy;
  logic [2:0] last_served;
  logic [7:0] candidate;
  logic       found;
  logic [2:0] pick;
  logic [2:0] next_channel;
  logic       job_clk;
  logic       corr_restarted;

  // round robin after the channel served last
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      candidate[n] = chan_en[n] & ~chan_restart[n] & (acq_ready[n] | (sym_ready[n] & ~banks_busy));
    end

    found = 1'b0;
    pick = 3'd0;
    for (int offset = 1; offset <= 8; offset++) begin
      next_channel = last_served + offset[2:0];
      if (!found && candidate[next_channel]) begin
        found = 1'b1;
        pick = next_channel;
      end
    end
  end

  // job fields, loaded as a job is granted
  vimba_clock_gate u_job_gate (
    .clk        (clk),
    .enable     (!running && found),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_served <= 3'd7;
      job_corr <= 1'b0;
      job_channel <= 3'd0;
      job_half <= 1'b0;
      job_guard <= 2'd0;
    end else begin
      job_corr <= acq_ready[pick];
      job_channel <= pick;
      job_half <= sym_half[pick];
      job_guard <= guard[pick*2 +: 2];
      last_served <= pick;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      banks_busy <= 1'b0;
      job_start <= 1'b0;
      job_abort <= 1'b0;
      fft_start <= 1'b0;
      fft_done <= 1'b0;
      fft_done_channel <= 3'd0;
      corr_restarted <= 1'b0;
    end else begin
      job_start <= 1'b0;
      job_abort <= 1'b0;
      fft_start <= 1'b0;
      fft_done <= 1'b0;

      // job start, end and abandon
      if (!running) begin
        if (found) begin
          running <= 1'b1;
          job_start <= 1'b1;
          fft_start <= ~acq_ready[pick];
        end
      end else if (!chan_en[job_channel] || (job_corr && chan_restart[job_channel])) begin
        running <= 1'b0;
        job_abort <= 1'b1;
      end else if (write_last) begin
        running <= 1'b0;
        fft_done <= 1'b1;
        fft_done_channel <= job_channel;
      end else if (corr_last) begin
        running <= 1'b0;
      end

      if (job_start) begin
        corr_restarted <= 1'b0;
      end else if (running && job_corr && chan_restart[job_channel]) begin
        corr_restarted <= 1'b1;
      end

      // bank ownership between fft_done and trk_release
      if (running && chan_en[job_channel] && write_last) begin
        banks_busy <= 1'b1;
      end else if (trk_release || !chan_en[fft_done_channel]) begin
        banks_busy <= 1'b0;
      end
    end
  end

  // the correlator's pipeline can still end an abandoned job in the two
  // cycles after the abort, and that result belongs to the old capture
  assign corr_drop = job_corr && (chan_restart[job_channel] || corr_restarted);

endmodule
