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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      word <= '0;
      lane <= 3'd0;
      row <= 8'd0;
      position <= 9'd0;
      checks <= '0;
      syndrome <= '0;
      inverted <= 5'd0;
      alarm <= 1'b0;
      dec_rd_req <= 1'b0;
      dec_rd_row <= 8'd0;
      alert_set <= 1'b0;
      alert_set_channel <= 3'd0;
      dec_status <= '0;
    end else begin
      dec_rd_req <= 1'b0;
      alert_set <= 1'b0;

      case (state)
        IDLE: begin
          if (dec_start) begin
            lane <= dec_channel;
            word <= '0;
            row <= 8'd20;
            syndrome <= '0;
            inverted <= 5'd0;
            alarm <= 1'b0;
            dec_rd_req <= 1'b1;
            dec_rd_row <= 8'd20;
            state <= LOAD;
          end
        end

        // sign bits of rows 20 to 203, B20 first
        LOAD: begin
          if (dec_rd_valid) begin
            word <= {word[271:0], dec_rd_byte[7]};
            if (row == 8'd203) begin
              state <= PAD;
            end else begin
              row <= row + 8'd1;
              dec_rd_row <= row + 8'd1;
              dec_rd_req <= 1'b1;
            end
          end
        end

        PAD: begin
          word <= {word[271:0], 1'b0};
          position <= 9'd272;
          state <= CHECK;
        end

        CHECK: begin
          checks <= checks_next;
          state <= VOTE;
        end

        VOTE: begin
          word <= {word[271:1], corrected_bit, word[272]};
          syndrome <= {syndrome[80:0], 1'b0} ^ (feedback ? GENERATOR_LOW : 82'd0);
          if (flip && inverted != 5'd31) begin
            inverted <= inverted + 5'd1;
          end
          if (position == 9'(ALARM_POSITION)) begin
            alarm <= corrected_bit;
          end
          if (position == 9'd0) begin
            state <= DONE;
          end else begin
            position <= position - 9'd1;
            state <= CHECK;
          end
        end

        DONE: begin
          // constant part-selects, because a variable-base write becomes
          // a negative-base select in the netlist
          for (int n = 0; n < 8; n++) begin
            if (lane == 3'(n)) begin
              dec_status[n*8 +: 8] <= {inverted, alarm, (syndrome == 82'd0), 1'b1};
            end
          end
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

endmodule
