module mbist_ctrl #(
  parameter int CHANNELS = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            release_hold,
  output logic            hold,
  output logic [12:0]     result,

  output logic            bist_en,
  output logic [11:0]     bist_men,
  output logic            bist_wen,
  output logic [8:0]      bist_addr,
  output logic [63:0]     bist_din,

  input  logic [8*32-1:0] capb_dout,
  input  logic [2*32-1:0] bank_b_dout,
  input  logic [63:0]     ps_dout,
  input  logic [63:0]     fs_dout
);

  typedef enum logic [2:0] {
    IDLE,
    QUIET,
    ENABLE,
    MARCH,
    DRAIN,
    LOWER,
    SETTLE,
    DONE
  } state_t;

  state_t state;

  // March C- position: element, access within it, address
  logic [2:0] element;
  logic       second;
  logic [8:0] address;
  logic       down;
  logic       last_access;
  logic       last_address;
  logic       access_write;
  logic       access_data;

  assign down = (element == 3'd3) | (element == 3'd4);
  assign last_access = (element == 3'd0) | (element == 3'd5) | second;
  assign last_address = down ? (address == 9'd0) : (address == 9'd511);

  // M0 w0, M1 r0 w1, M2 r1 w0, M3 r0 w1, M4 r1 w0, M5 r0
  assign access_write = (element == 3'd0) | second;
  assign access_data = ((element == 3'd2) | (element == 3'd4)) ^ second;

  // SRAMs below their depth at this address
  logic [11:0] present;

  always_comb begin
    present = 12'd0;
    present[CHANNELS-1:0] = {CHANNELS{1'b1}};
    present[9:8] = {2{~address[8]}};
    present[10] = address[8:6] == 3'd0;
    present[11] = ~address[8];
  end

  // sequence
  logic start_test;
  logic march_end;

  assign start_test = start & ((state == IDLE) | (state == DONE));
  assign march_end = (state == MARCH) & last_access & last_address & (element == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      hold    <= 1'b0;
      bist_en <= 1'b0;
    end else if (start_test) begin
      state <= QUIET;
      hold  <= 1'b1;
    end else begin
      case (state)
        QUIET: begin
          state <= ENABLE;
        end
        ENABLE: begin
          state   <= MARCH;
          bist_en <= 1'b1;
        end
        MARCH: begin
          if (march_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          state <= LOWER;
        end
        LOWER: begin
          state   <= SETTLE;
          bist_en <= 1'b0;
        end
        SETTLE: begin
          state <= DONE;
        end
        DONE: begin
          if (release_hold) begin
            state <= IDLE;
            hold  <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // address generator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= 3'd0;
      second  <= 1'b0;
      address <= 9'd0;
    end else if (state != MARCH) begin
      element <= 3'd0;
      second  <= 1'b0;
      address <= 9'd0;
    end else if (!last_access) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (last_address) begin
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
      end else begin
        address <= down ? address - 9'd1 : address + 9'd1;
      end
    end
  end

  // BIST port registers
  logic bist_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men  <= 12'd0;
      bist_wen  <= 1'b0;
      bist_addr <= 9'd0;
      bist_data <= 1'b0;
    end else if (state == MARCH) begin
      bist_men  <= present;
      bist_wen  <= access_write;
      bist_addr <= address;
      bist_data <= access_data;
    end else begin
      bist_men <= 12'd0;
      bist_wen <= 1'b0;
    end
  end

  assign bist_din = {64{bist_data}};

  // reads reach the read registers two edges after the access is registered
  logic [11:0] check_stage1;
  logic [11:0] check_stage2;
  logic        expect_stage1;
  logic        expect_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_stage1  <= 12'd0;
      check_stage2  <= 12'd0;
      expect_stage1 <= 1'b0;
      expect_stage2 <= 1'b0;
    end else begin
      check_stage1  <= bist_wen ? 12'd0 : bist_men;
      check_stage2  <= check_stage1;
      expect_stage1 <= bist_data;
      expect_stage2 <= expect_stage1;
    end
  end

  // comparators behind the read registers
  logic [11:0] mismatch;

  always_comb begin
    mismatch = 12'd0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      mismatch[channel] = capb_dout[channel*32 +: 32] != {32{expect_stage2}};
    end
    mismatch[8] = bank_b_dout[31:0] != {32{expect_stage2}};
    mismatch[9] = bank_b_dout[63:32] != {32{expect_stage2}};
    mismatch[10] = ps_dout != {64{expect_stage2}};
    mismatch[11] = fs_dout != {64{expect_stage2}};
  end

  logic [11:0] fail;
  logic        done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 12'd0;
      done <= 1'b0;
    end else if (start_test) begin
      fail <= 12'd0;
      done <= 1'b0;
    end else begin
      fail <= fail | (check_stage2 & mismatch);
      done <= done | (state == DONE);
    end
  end

  assign result = {done, fail};

endmodule
