module sample_receiver (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sample_soft_reset,
  input  logic       word_toggle,
  input  logic [2:0] word_slot,
  input  logic       word_error,
  input  logic [9:0] word_i,
  input  logic [9:0] word_q,
  output logic       reset_request,
  output logic       smp_valid,
  output logic [2:0] smp_channel,
  output logic [9:0] smp_i,
  output logic [9:0] smp_q,
  output logic       slot_error,
  output logic       sample_restart
);

  typedef enum logic [1:0] {
    SETTLE = 2'd0,
    OPEN   = 2'd1,
    HOLD   = 2'd2
  } state_t;

  // synchronizers
  logic toggle_sync;
  logic request_sync;

  vimba_sync u_toggle_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (word_toggle),
    .q    (toggle_sync)
  );

  vimba_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (sample_soft_reset),
    .q    (request_sync)
  );

  // receiver state
  state_t     state;
  logic [1:0] count;
  logic       toggle_seen;
  logic       take;
  logic       enter_hold;

  assign take       = (state == OPEN) & (toggle_sync != toggle_seen);
  assign enter_hold = request_sync & (state != HOLD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= SETTLE;
      count         <= '0;
      toggle_seen   <= 1'b0;
      reset_request <= 1'b0;
    end else begin
      toggle_seen   <= toggle_sync;
      reset_request <= (state == HOLD);

      if (enter_hold) begin
        state <= HOLD;
        count <= '0;
      end else if (state == SETTLE) begin
        count <= count + 2'd1;
        if (count == 2'd2) begin
          state <= OPEN;
        end
      end else if (state == HOLD) begin
        if (reset_request && count != 2'd3) begin
          count <= count + 2'd1;
        end
        if (!request_sync && count == 2'd3) begin
          state <= OPEN;
        end
      end
    end
  end

  // qualified crossing of the held word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid   <= 1'b0;
      slot_error  <= 1'b0;
      smp_channel <= '0;
      smp_i       <= '0;
      smp_q       <= '0;
    end else begin
      smp_valid  <= take;
      slot_error <= take & word_error;
      if (take) begin
        smp_channel <= word_slot;
        smp_i       <= word_i;
        smp_q       <= word_q;
      end
    end
  end

  // sample gap watchdog
  logic [6:0] gap;
  logic       gap_end;

  assign gap_end = ~take & (gap == 7'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap            <= '0;
      sample_restart <= 1'b0;
    end else begin
      sample_restart <= enter_hold | gap_end;
      if (enter_hold) begin
        gap <= 7'd64;
      end else if (take) begin
        gap <= '0;
      end else if (gap != 7'd64) begin
        gap <= gap + 7'd1;
      end
    end
  end

endmodule
