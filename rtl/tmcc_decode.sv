module tmcc_decode (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            dec_start,
  input  logic [2:0]      dec_channel,
  output logic            dec_busy,
  output logic            dec_rd_req,
  output logic [7:0]      dec_rd_row,
  input  logic            dec_rd_valid,
  input  logic [7:0]      dec_rd_byte,
  output logic            alert_set,
  output logic [2:0]      alert_set_channel,
  output logic [8*8-1:0]  dec_status
);

  localparam int LENGTH = 273;
  localparam int CODE_BITS = 184;
  localparam int WEIGHT = 17;
  localparam int ALARM_POSITION = 177;
  localparam logic [81:0] GENERATOR_LOW = 82'h308c_0111_0114_0144_0411;
  localparam int SET [WEIGHT] = '{5, 10, 20, 39, 40, 47, 78, 80, 91, 94, 103, 139, 156, 160, 182, 188, 206};

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    PAD,
    CHECK,
    VOTE,
    DONE
  } state_t;

  state_t        state;
  logic [272:0]  word;
  logic [2:0]    lane;
  logic [7:0]    row;
  logic [8:0]    position;
  logic [16:0]   checks;
  logic [81:0]   syndrome;
  logic [4:0]    inverted;
  logic          alarm;

  logic [16:0]   checks_next;
  logic [4:0]    failing;
  logic          flip;
  logic          corrected_bit;
  logic          feedback;

  assign dec_busy = (state != IDLE);

  // orthogonal check sums of the position at word[0]
  always_comb begin
    for (int d = 0; d < WEIGHT; d++) begin
      checks_next[d] = 1'b0;
      for (int s = 0; s < WEIGHT; s++) begin
        checks_next[d] = checks_next[d] ^ word[(SET[s] - SET[d] + LENGTH) % LENGTH];
      end
    end
  end

  // majority of 17
  always_comb begin
    failing = 5'd0;
    for (int d = 0; d < WEIGHT; d++) begin
      failing = failing + {4'd0, checks[d]};
    end
  end

  assign flip = (failing >= 5'd9) && (position < 9'(CODE_BITS));
  assign corrected_bit = word[0] ^ flip;
  assign feedback = syndrome[81] ^ corrected_bit;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      lane <= 3'd0;
      dec_rd_req <= 1'b0;
      alert_set <= 1'b0;
      alert_set_channel <= 3'd0;
    end else begin
      dec_rd_req <= 1'b0;
      alert_set <= 1'b0;

      case (state)
        IDLE: begin
          if (dec_start) begin
            lane <= dec_channel;
            dec_rd_req <= 1'b1;
            state <= LOAD;
          end
        end

        // sign bits of rows 20 to 203, B20 first
        LOAD: begin
          if (dec_rd_valid) begin
            if (row == 8'd203) begin
              state <= PAD;
            end else begin
              dec_rd_req <= 1'b1;
            end
          end
        end

        PAD: begin
          state <= CHECK;
        end

        CHECK: begin
          state <= VOTE;
        end

        VOTE: begin
          if (position == 9'd0) begin
            state <= DONE;
          end else begin
            state <= CHECK;
          end
        end

        DONE: begin
          alert_set <= alarm && (syndrome == 82'd0);
          alert_set_channel <= lane;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // register banks, each clocked only in the steps that load it
  logic start;
  logic word_clk;
  logic row_clk;
  logic position_clk;
  logic checks_clk;
  logic syndrome_clk;
  logic status_clk;

  assign start = (state == IDLE) && dec_start;

  vimba_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (start || (state == LOAD && dec_rd_valid) || state == PAD || state == VOTE),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (word_clk)
  );

  vimba_clock_gate u_row_gate (
    .clk        (clk),
    .enable     (start || (state == LOAD && dec_rd_valid && row != 8'd203)),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (row_clk)
  );

  vimba_clock_gate u_position_gate (
    .clk        (clk),
    .enable     (state == PAD || (state == VOTE && position != 9'd0)),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (position_clk)
  );

  vimba_clock_gate u_checks_gate (
    .clk        (clk),
    .enable     (state == CHECK),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (checks_clk)
  );

  vimba_clock_gate u_syndrome_gate (
    .clk        (clk),
    .enable     (start || state == VOTE),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (syndrome_clk)
  );

  vimba_clock_gate u_status_gate (
    .clk        (clk),
    .enable     (state == DONE),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (status_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else if (state == IDLE) begin
      word <= '0;
    end else if (state == VOTE) begin
      word <= {word[271:1], corrected_bit, word[272]};
    end else begin
      word <= {word[271:0], (state == LOAD) && dec_rd_byte[7]};
    end
  end

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= 8'd0;
      dec_rd_row <= 8'd0;
    end else if (state == IDLE) begin
      row <= 8'd20;
      dec_rd_row <= 8'd20;
    end else begin
      row <= row + 8'd1;
      dec_rd_row <= row + 8'd1;
    end
  end

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 9'd0;
    end else if (state == PAD) begin
      position <= 9'd272;
    end else begin
      position <= position - 9'd1;
    end
  end

  always_ff @(posedge checks_clk or negedge rst_n) begin
    if (!rst_n) begin
      checks <= '0;
    end else begin
      checks <= checks_next;
    end
  end

  always_ff @(posedge syndrome_clk or negedge rst_n) begin
    if (!rst_n) begin
      syndrome <= '0;
      inverted <= 5'd0;
      alarm <= 1'b0;
    end else if (state == IDLE) begin
      syndrome <= '0;
      inverted <= 5'd0;
      alarm <= 1'b0;
    end else begin
      syndrome <= {syndrome[80:0], 1'b0} ^ (feedback ? GENERATOR_LOW : 82'd0);
      if (flip && inverted != 5'd31) begin
        inverted <= inverted + 5'd1;
      end
      if (position == 9'(ALARM_POSITION)) begin
        alarm <= corrected_bit;
      end
    end
  end

  // constant part-selects, because a variable-base write becomes
  // a negative-base select in the netlist
  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_status <= '0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        if (lane == 3'(n)) begin
          dec_status[n*8 +: 8] <= {inverted, alarm, (syndrome == 82'd0), 1'b1};
        end
      end
    end
  end

endmodule
