module fft_address (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        job_start,
  input  logic        job_abort,
  input  logic        job_corr,
  input  logic [2:0]  job_channel,
  input  logic        job_half,
  input  logic [1:0]  job_guard,
  input  logic [3:0]  write_stage,
  input  logic        trk_rd_req,
  input  logic [8:0]  trk_rd_bin,
  output logic [7:0]  capb_men,
  output logic [8:0]  capb_addr,
  output logic [1:0]  bank_b_men,
  output logic [15:0] bank_b_addr,
  output logic        rel_valid,
  output logic        trk_rd_valid,
  output logic        trk_rd_bank,
  output logic        capture_next,
  output logic        bank_next,
  output logic        tag_hold_first,
  output logic        tag_hold_third,
  output logic        tag_pair_first,
  output logic        tag_pair_third,
  output logic        tag_odd_first,
  output logic        tag_odd_third,
  output logic        tag_bank,
  output logic        tag_swap,
  output logic        tag_fft,
  output logic        tag_eval,
  output logic        tag_last
);

  localparam int HOLD_FIRST = 0;
  localparam int HOLD_THIRD = 1;
  localparam int PAIR_FIRST = 2;
  localparam int PAIR_THIRD = 3;
  localparam int ODD_FIRST = 4;
  localparam int ODD_THIRD = 5;
  localparam int BANK = 6;
  localparam int SWAP = 7;
  localparam int FFT = 8;
  localparam int EVAL = 9;
  localparam int LAST = 10;
  localparam int TAGS = 11;

  logic       active;
  logic [3:0] stage;
  logic [8:0] slot;
  logic [7:0] pair;
  logic [1:0] phase;
  logic [7:0] half_guard;
  logic       four_slots;

  // slot decode
  logic        read_capture;
  logic [8:0]  capture_word;
  logic        read_banks;
  logic [8:0]  lower_index;
  logic [8:0]  upper_index;
  logic        lower_bank;
  logic        read_last;
  logic        slot_last;
  logic [TAGS-1:0] slot_tags;

  logic [TAGS-1:0] tags_0;
  logic [TAGS-1:0] tags_1;
  logic [TAGS-1:0] tags_2;
  logic [TAGS-1:0] tags_3;
  logic            read_last_0;

  logic [1:0] trk_valid_pipe;
  logic [1:0] trk_bank_pipe;

  logic slot_clk;
  logic capb_addr_clk;
  logic bank_b_addr_clk;
  logic tags_clk;

  assign half_guard = 8'd8 << job_guard;
  assign four_slots = pair >= half_guard;

  always_comb begin
    lower_index = 9'd0;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if (bit_index < 8 - int'(stage)) begin
        lower_index[bit_index] = slot[bit_index];
      end else if (bit_index > 8 - int'(stage) && bit_index > 0) begin
        lower_index[bit_index] = slot[bit_index-1];
      end
    end
    upper_index = lower_index | (9'd256 >> stage);
    lower_bank = ^lower_index;
  end

  always_comb begin
    read_capture = 1'b0;
    capture_word = 9'd0;
    read_banks = 1'b0;
    read_last = 1'b0;
    slot_last = 1'b0;
    slot_tags = '0;

    if (active && job_corr) begin
      // correlation, slots m, m - G/2, m + 256, m - G/2 + 256
      read_capture = 1'b1;
      case (phase)
        2'd0: begin
          capture_word = {1'b0, pair};
          slot_tags[HOLD_FIRST] = 1'b1;
          slot_tags[ODD_FIRST] = pair != 8'd0;
          slot_tags[EVAL] = pair == half_guard;
        end
        2'd1: begin
          if (four_slots) begin
            capture_word = {1'b0, pair - half_guard};
            slot_tags[HOLD_THIRD] = 1'b1;
            slot_tags[ODD_THIRD] = pair != half_guard;
            slot_tags[EVAL] = pair != half_guard;
          end else begin
            capture_word = {1'b1, pair};
            slot_tags[PAIR_FIRST] = 1'b1;
          end
        end
        2'd2: begin
          capture_word = {1'b1, pair};
          slot_tags[PAIR_FIRST] = 1'b1;
        end
        default: begin
          capture_word = {1'b1, pair - half_guard};
          slot_tags[PAIR_THIRD] = 1'b1;
          slot_tags[EVAL] = 1'b1;
          slot_tags[LAST] = pair == 8'd255;
          read_last = pair == 8'd255;
          slot_last = pair == 8'd255;
        end
      endcase
    end else if (active && stage == 4'd0) begin
      // stage 0, word w in slot 2w and word w + 128 in slot 2w + 1
      read_capture = slot != 9'd256;
      capture_word = {job_half, slot[0], slot[7:1]};
      slot_tags[HOLD_FIRST] = !slot[0] && slot != 9'd256;
      slot_tags[PAIR_FIRST] = slot[0];
      slot_tags[ODD_FIRST] = !slot[0] && slot != 9'd0;
      slot_tags[FFT] = slot != 9'd0;
      read_last = slot == 9'd255;
      slot_last = slot == 9'd256;
    end else if (active && write_stage == stage) begin
      // later stages wait until the previous stage is written
      read_banks = 1'b1;
      slot_tags[BANK] = 1'b1;
      slot_tags[SWAP] = lower_bank;
      slot_tags[FFT] = 1'b1;
      slot_last = slot == 9'd255;
    end
  end

  // slot counters, stepping while a job runs
  vimba_clock_gate u_slot_gate (
    .clk        (clk),
    .enable     (job_abort || job_start || (active && (job_corr || stage == 4'd0 || write_stage == stage))),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      stage <= 4'd0;
      slot <= 9'd0;
      pair <= 8'd0;
      phase <= 2'd0;
    end else if (job_abort) begin
      active <= 1'b0;
    end else if (job_start) begin
      active <= 1'b1;
      stage <= 4'd0;
      slot <= 9'd0;
      pair <= 8'd0;
      phase <= 2'd0;
    end else if (active && job_corr) begin
      if (phase == 2'd3 || (phase == 2'd1 && !four_slots)) begin
        phase <= 2'd0;
        pair <= pair + 8'd1;
      end else begin
        phase <= phase + 2'd1;
      end
      if (slot_last) begin
        active <= 1'b0;
      end
    end else if (slot_last) begin
      slot <= 9'd0;
      stage <= stage + 4'd1;
      active <= stage != 4'd8;
    end else begin
      slot <= slot + 9'd1;
    end
  end

  // read addresses
  vimba_clock_gate u_capb_addr_gate (
    .clk        (clk),
    .enable     (read_capture && !job_abort),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (capb_addr_clk)
  );

  vimba_clock_gate u_bank_b_addr_gate (
    .clk        (clk),
    .enable     ((read_banks && !job_abort) || trk_rd_req),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (bank_b_addr_clk)
  );

  always_ff @(posedge capb_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      capb_addr <= 9'd0;
    end else begin
      capb_addr <= capture_word;
    end
  end

  always_ff @(posedge bank_b_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_b_addr <= 16'd0;
    end else if (read_banks && !job_abort) begin
      if (lower_bank) begin
        bank_b_addr <= {lower_index[8:1], upper_index[8:1]};
      end else begin
        bank_b_addr <= {upper_index[8:1], lower_index[8:1]};
      end
    end else if (^trk_rd_bin) begin
      // constant part-selects, because a variable-base write becomes
      // a negative-base select in the netlist
      bank_b_addr[15:8] <= {<<{trk_rd_bin[7:0]}};
    end else begin
      bank_b_addr[7:0] <= {<<{trk_rd_bin[7:0]}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_b_men <= 2'd0;
    end else begin
      bank_b_men <= 2'd0;
      if (read_banks && !job_abort) begin
        bank_b_men <= 2'b11;
      end else if (trk_rd_req) begin
        bank_b_men[^trk_rd_bin] <= 1'b1;
      end
    end
  end

  // read strobes and tags follow the read to the butterfly input, and the
  // gate stays open until the pipeline has drained to zeros
  vimba_clock_gate u_tags_gate (
    .clk        (clk),
    .enable     (active || (|capb_men) || (|tags_0) || (|tags_1) || (|tags_2) || (|tags_3) || read_last_0 || rel_valid),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (tags_clk)
  );

  always_ff @(posedge tags_clk or negedge rst_n) begin
    if (!rst_n) begin
      capb_men <= 8'd0;
      tags_0 <= '0;
      tags_1 <= '0;
      tags_2 <= '0;
      tags_3 <= '0;
      read_last_0 <= 1'b0;
      rel_valid <= 1'b0;
    end else begin
      capb_men <= 8'd0;
      if (read_capture && !job_abort) begin
        capb_men[job_channel] <= 1'b1;
      end
      tags_0 <= job_abort ? '0 : slot_tags;
      tags_1 <= job_abort ? '0 : tags_0;
      tags_2 <= job_abort ? '0 : tags_1;
      tags_3 <= job_abort ? '0 : tags_2;
      read_last_0 <= read_last && !job_abort;
      rel_valid <= read_last_0 && !job_abort;
    end
  end

  // tracking reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_valid_pipe <= 2'd0;
      trk_bank_pipe <= 2'd0;
      trk_rd_valid <= 1'b0;
      trk_rd_bank <= 1'b0;
    end else begin
      trk_valid_pipe <= {trk_valid_pipe[0], trk_rd_req && !read_banks};
      trk_bank_pipe <= {trk_bank_pipe[0], ^trk_rd_bin};
      trk_rd_valid <= trk_valid_pipe[1];
      trk_rd_bank <= trk_bank_pipe[1];
    end
  end

  // the capture word and bank word registers load one edge ahead of tags_3
  assign capture_next = tags_2[HOLD_FIRST] | tags_2[HOLD_THIRD] | tags_2[PAIR_FIRST] | tags_2[PAIR_THIRD];
  assign bank_next = tags_2[BANK];

  assign tag_hold_first = tags_3[HOLD_FIRST];
  assign tag_hold_third = tags_3[HOLD_THIRD];
  assign tag_pair_first = tags_3[PAIR_FIRST];
  assign tag_pair_third = tags_3[PAIR_THIRD];
  assign tag_odd_first = tags_3[ODD_FIRST];
  assign tag_odd_third = tags_3[ODD_THIRD];
  assign tag_bank = tags_3[BANK];
  assign tag_swap = tags_3[SWAP];
  assign tag_fft = tags_3[FFT];
  assign tag_eval = tags_3[EVAL];
  assign tag_last = tags_3[LAST];

endmodule
