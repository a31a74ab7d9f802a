module status_service (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        fft_start,
  input  logic [2:0]  fft_start_channel,
  input  logic        tmcc_done,
  input  logic [2:0]  tmcc_done_channel,
  input  logic        clear,
  output logic [15:0] service_max
);

  // two measurements, because the next FFT starts before the last tmcc_done
  logic        current_valid;
  logic [2:0]  current_channel;
  logic [15:0] current_count;
  logic        previous_valid;
  logic [2:0]  previous_channel;
  logic [15:0] previous_count;

  logic previous_done;
  logic current_done;
  logic current_again;

  assign previous_done = tmcc_done & previous_valid & (previous_channel == tmcc_done_channel);
  assign current_done = tmcc_done & current_valid & (current_channel == tmcc_done_channel) & ~previous_done;
  assign current_again = current_valid & (current_channel == fft_start_channel);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid    <= 1'b0;
      current_channel  <= 3'd0;
      current_count    <= 16'd0;
      previous_valid   <= 1'b0;
      previous_channel <= 3'd0;
      previous_count   <= 16'd0;
    end else begin
      if (current_count != 16'hffff) begin
        current_count <= current_count + 16'd1;
      end
      if (previous_count != 16'hffff) begin
        previous_count <= previous_count + 16'd1;
      end
      if (previous_done) begin
        previous_valid <= 1'b0;
      end
      if (current_done) begin
        current_valid <= 1'b0;
      end
      if (fft_start) begin
        current_valid   <= 1'b1;
        current_channel <= fft_start_channel;
        current_count   <= 16'd1;
        if (!current_again) begin
          previous_valid   <= current_valid & ~current_done;
          previous_channel <= current_channel;
          previous_count   <= current_count + 16'(current_count != 16'hffff);
        end
      end
    end
  end

  // largest completed measurement
  logic        finished;
  logic [15:0] finished_count;
  logic        maximum_clk;

  assign finished = previous_done | current_done;
  assign finished_count = previous_done ? previous_count : current_count;

  // the load conditions stay, so that the register can be read over the ring
  // in test mode, where the gate is open
  vimba_clock_gate u_maximum_gate (
    .clk        (clk),
    .enable     (clear | finished),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (maximum_clk)
  );

  always_ff @(posedge maximum_clk or negedge rst_n) begin
    if (!rst_n) begin
      service_max <= 16'd0;
    end else if (clear) begin
      service_max <= finished ? finished_count : 16'd0;
    end else if (finished && finished_count > service_max) begin
      service_max <= finished_count;
    end
  end

endmodule
