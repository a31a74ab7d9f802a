module tmcc_demod (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic [7:0]      chan_en,
  input  logic [7:0]      chan_restart,

  input  logic            tp_valid,
  input  logic [2:0]      tp_channel,
  input  logic [4*16-1:0] tp_re,

  output logic            fs_men,
  output logic            fs_wen,
  output logic [7:0]      fs_addr,
  output logic [63:0]     fs_din,
  output logic [63:0]     fs_bm,
  input  logic [63:0]     fs_dout,

  input  logic            rb_fs_req,
  input  logic            rb_fs_we,
  input  logic [8:0]      rb_fs_addr,
  input  logic [31:0]     rb_fs_wdata,
  output logic            rb_fs_ack,
  output logic [31:0]     rb_fs_rdata,
  input  logic            rb_st_req,
  input  logic            rb_st_we,
  input  logic [2:0]      rb_st_channel,
  input  logic [31:0]     rb_st_wdata,
  output logic            rb_st_ack,
  output logic [31:0]     rb_st_rdata,

  output logic            dec_start,
  output logic [2:0]      dec_channel,
  input  logic            dec_busy,
  input  logic            dec_rd_req,
  input  logic [7:0]      dec_rd_row,
  output logic            dec_rd_valid,
  output logic [7:0]      dec_rd_byte,

  output logic            tmcc_done,
  output logic [2:0]      tmcc_done_channel
);

  localparam logic [15:0] SYNC_W0 = 16'h35ee;
  localparam logic [15:0] SYNC_W1 = 16'hca11;

  // frame state per channel
  logic [8*8-1:0]  position;
  logic [8*2-1:0]  sync;
  logic [7:0]      expect_w1;
  logic [8*16-1:0] window;

  // soft_byte byte pipeline
  logic            update;
  logic [2:0]      update_channel;
  logic [17:0]     tp_sum;
  logic [7:0]      soft_byte;

  // waiting requests
  logic            ring_fs_pending;
  logic            ring_fs_we;
  logic [8:0]      ring_fs_addr;
  logic [31:0]     ring_fs_wdata;
  logic            ring_st_pending;
  logic            ring_st_we;
  logic [2:0]      ring_st_channel;
  logic [31:0]     ring_st_wdata;
  logic            dec_pending;
  logic [7:0]      dec_row;
  logic [7:0]      decode_request;
  logic [2:0]      dec_lane;

  // read return tags, one stage per cycle to the wrapper output
  logic [2:0]      ring_read_stage;
  logic [2:0]      dec_read_stage;
  logic [2:0]      ring_read_half;

  logic            hard;
  logic [7:0]      row;
  logic [15:0]     window_next;
  logic [7:0]      position_next;
  logic            issue_ring;
  logic            issue_dec;
  logic [7:0]      decode_set;
  logic [7:0]      decode_clear;
  logic            start_decode;
  logic [2:0]      next_lane;

  // sum of four 16-bit values fits 18 bits, so bits 17:10 need no saturation
  assign tp_sum = 18'($signed(tp_re[0 +: 16])) + 18'($signed(tp_re[16 +: 16]))
                + 18'($signed(tp_re[32 +: 16])) + 18'($signed(tp_re[48 +: 16]));
  assign hard = soft_byte[7];
  assign row = position[update_channel*8 +: 8];
  assign window_next = {window[update_channel*16 +: 15], hard};
  assign position_next = (row >= 8'd203) ? 8'd0 : row + 8'd1;

  assign issue_ring = ring_fs_pending && !update;
  assign issue_dec = dec_pending && !update && !ring_fs_pending;

  // lowest lane first
  always_comb begin
    next_lane = 3'd0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (decode_request[lane]) begin
        next_lane = 3'(lane);
      end
    end
  end

  assign start_decode = (decode_request != 8'd0) && !dec_busy && !dec_start;

  // decode requests of a confirmed frame and of the DECODE bit
  always_comb begin
    decode_set = 8'd0;
    decode_clear = 8'd0;
    if (update) begin
      if (sync[update_channel*2 +: 2] != 2'd0 && row == 8'd16
          && window_next == (expect_w1[update_channel] ? SYNC_W1 : SYNC_W0)) begin
        decode_set[update_channel] = 1'b1;
      end
    end else if (ring_st_pending && ring_st_we) begin
      decode_set[ring_st_channel] = ring_st_wdata[11];
    end
    if (start_decode) begin
      decode_clear[next_lane] = 1'b1;
    end
  end

  // soft_byte byte stage
  logic soft_clk;

  vimba_clock_gate u_soft_gate (
    .clk        (clk),
    .enable     (tp_valid),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (soft_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update <= 1'b0;
    end else begin
      update <= tp_valid;
    end
  end

  always_ff @(posedge soft_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_channel <= 3'd0;
      soft_byte <= 8'd0;
    end else begin
      update_channel <= tp_channel;
      soft_byte <= tp_sum[17:10];
    end
  end

  // frame state and frame sync, one gate per lane
  genvar n;
  generate
    for (n = 0; n < 8; n++) begin : g_lane
      logic        here_update;
      logic        here_write;
      logic        here_clear;
      logic        frame_clk;
      logic [15:0] lane_window;
      logic [7:0]  lane_position;
      logic [1:0]  lane_sync;
      logic        lane_expect_w1;

      assign here_update = update && update_channel == 3'(n);
      assign here_write  = !update && ring_st_pending && ring_st_we && ring_st_channel == 3'(n);

      // restart or disable returns the lane to search
      assign here_clear = chan_restart[n] || !chan_en[n];

      vimba_clock_gate u_frame_gate (
        .clk        (clk),
        .enable     (here_update || here_write || here_clear),
        .rst_n      (rst_n),
        .test_enable(test_mode),
        .clk_gated  (frame_clk)
      );

      always_ff @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
          lane_position <= 8'd0;
          lane_sync <= 2'd0;
          lane_expect_w1 <= 1'b0;
          lane_window <= 16'd0;
        end else if (here_clear) begin
          lane_position <= 8'd0;
          lane_sync <= 2'd0;
          lane_expect_w1 <= 1'b0;
          lane_window <= 16'd0;
        end else if (here_write) begin
          lane_position <= ring_st_wdata[7:0];
          lane_sync <= ring_st_wdata[9:8];
          lane_expect_w1 <= ring_st_wdata[10];
          lane_window <= ring_st_wdata[31:16];
        end else begin
          lane_window <= window_next;
          lane_position <= position_next;
          case (lane_sync)
            2'd0: begin
              if (window_next == SYNC_W0 || window_next == SYNC_W1) begin
                lane_sync <= 2'd1;
                lane_position <= 8'd17;
                lane_expect_w1 <= (window_next == SYNC_W0);
              end
            end
            default: begin
              if (row == 8'd16) begin
                if (window_next == (lane_expect_w1 ? SYNC_W1 : SYNC_W0)) begin
                  lane_sync <= 2'd2;
                  lane_expect_w1 <= !lane_expect_w1;
                end else begin
                  lane_sync <= 2'd0;
                end
              end
            end
          endcase
        end
      end

      assign position[n*8 +: 8] = lane_position;
      assign sync[n*2 +: 2] = lane_sync;
      assign expect_w1[n] = lane_expect_w1;
      assign window[n*16 +: 16] = lane_window;
    end
  endgenerate

  // ring access to the frame state
  logic state_request_clk;
  logic state_read_clk;

  vimba_clock_gate u_state_request_gate (
    .clk        (clk),
    .enable     (rb_st_req),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (state_request_clk)
  );

  vimba_clock_gate u_state_read_gate (
    .clk        (clk),
    .enable     (!update && ring_st_pending),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (state_read_clk)
  );

  always_ff @(posedge state_request_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_st_we <= 1'b0;
      ring_st_channel <= 3'd0;
      ring_st_wdata <= 32'd0;
    end else begin
      ring_st_we <= rb_st_we;
      ring_st_channel <= rb_st_channel;
      ring_st_wdata <= rb_st_wdata;
    end
  end

  always_ff @(posedge state_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_st_rdata <= 32'd0;
    end else if (ring_st_we) begin
      rb_st_rdata <= 32'd0;
    end else begin
      rb_st_rdata <= {window[ring_st_channel*16 +: 16], 5'd0, expect_w1[ring_st_channel],
                      sync[ring_st_channel*2 +: 2], position[ring_st_channel*8 +: 8]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_request <= '0;
      rb_st_ack <= 1'b0;
      ring_st_pending <= 1'b0;
      tmcc_done <= 1'b0;
      tmcc_done_channel <= 3'd0;
    end else begin
      rb_st_ack <= 1'b0;
      tmcc_done <= 1'b0;

      if (rb_st_req) begin
        ring_st_pending <= 1'b1;
      end

      if (update) begin
        tmcc_done <= 1'b1;
        tmcc_done_channel <= update_channel;
      end else if (ring_st_pending) begin
        ring_st_pending <= 1'b0;
        rb_st_ack <= 1'b1;
      end

      decode_request <= (decode_request & ~decode_clear) | decode_set;
    end
  end

  // decoder start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_start <= 1'b0;
      dec_channel <= 3'd0;
      dec_lane <= 3'd0;
    end else begin
      dec_start <= start_decode;
      if (start_decode) begin
        dec_channel <= next_lane;
        dec_lane <= next_lane;
      end
    end
  end

  // frame store port: soft_byte byte, then ring, then decoder
  logic store_request_clk;
  logic decoder_row_clk;
  logic port_clk;
  logic port_data_clk;
  logic store_read_clk;
  logic decoder_read_clk;

  vimba_clock_gate u_store_request_gate (
    .clk        (clk),
    .enable     (rb_fs_req),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (store_request_clk)
  );

  vimba_clock_gate u_decoder_row_gate (
    .clk        (clk),
    .enable     (dec_rd_req),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (decoder_row_clk)
  );

  vimba_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (update || issue_ring || issue_dec),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (port_clk)
  );

  vimba_clock_gate u_port_data_gate (
    .clk        (clk),
    .enable     (update || issue_ring),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (port_data_clk)
  );

  vimba_clock_gate u_store_read_gate (
    .clk        (clk),
    .enable     (ring_read_stage[2]),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (store_read_clk)
  );

  vimba_clock_gate u_decoder_read_gate (
    .clk        (clk),
    .enable     (dec_read_stage[2]),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (decoder_read_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_men <= 1'b0;
      fs_wen <= 1'b0;
      ring_fs_pending <= 1'b0;
      dec_pending <= 1'b0;
      ring_read_stage <= 3'd0;
      dec_read_stage <= 3'd0;
      ring_read_half <= 3'd0;
      rb_fs_ack <= 1'b0;
      dec_rd_valid <= 1'b0;
    end else begin
      fs_men <= 1'b0;
      fs_wen <= 1'b0;
      rb_fs_ack <= 1'b0;
      dec_rd_valid <= 1'b0;

      if (rb_fs_req) begin
        ring_fs_pending <= 1'b1;
      end
      if (dec_rd_req) begin
        dec_pending <= 1'b1;
      end

      ring_read_stage <= {ring_read_stage[1:0], 1'b0};
      dec_read_stage <= {dec_read_stage[1:0], 1'b0};
      ring_read_half <= {ring_read_half[1:0], ring_fs_addr[0]};

      if (update) begin
        fs_men <= 1'b1;
        fs_wen <= 1'b1;
      end else if (issue_ring) begin
        ring_fs_pending <= 1'b0;
        fs_men <= 1'b1;
        fs_wen <= ring_fs_we;
        if (ring_fs_we) begin
          rb_fs_ack <= 1'b1;
        end else begin
          ring_read_stage[0] <= 1'b1;
        end
      end else if (issue_dec) begin
        dec_pending <= 1'b0;
        fs_men <= 1'b1;
        fs_wen <= 1'b0;
        dec_read_stage[0] <= 1'b1;
      end

      if (ring_read_stage[2]) begin
        rb_fs_ack <= 1'b1;
      end
      if (dec_read_stage[2]) begin
        dec_rd_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge store_request_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_fs_we <= 1'b0;
      ring_fs_addr <= 9'd0;
      ring_fs_wdata <= 32'd0;
    end else begin
      ring_fs_we <= rb_fs_we;
      ring_fs_addr <= rb_fs_addr;
      ring_fs_wdata <= rb_fs_wdata;
    end
  end

  always_ff @(posedge decoder_row_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_row <= 8'd0;
    end else begin
      dec_row <= dec_rd_row;
    end
  end

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_addr <= 8'd0;
      fs_bm <= 64'd0;
    end else if (update) begin
      fs_addr <= row;
      fs_bm <= 64'hff << (update_channel * 8);
    end else if (issue_ring) begin
      fs_addr <= ring_fs_addr[8:1];
      fs_bm <= ring_fs_addr[0] ? {32'hffff_ffff, 32'd0} : {32'd0, 32'hffff_ffff};
    end else begin
      fs_addr <= dec_row;
      fs_bm <= 64'd0;
    end
  end

  always_ff @(posedge port_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_din <= 64'd0;
    end else if (update) begin
      fs_din <= {8{soft_byte}};
    end else begin
      fs_din <= {ring_fs_wdata, ring_fs_wdata};
    end
  end

  always_ff @(posedge store_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_fs_rdata <= 32'd0;
    end else begin
      rb_fs_rdata <= ring_read_half[2] ? fs_dout[63:32] : fs_dout[31:0];
    end
  end

  always_ff @(posedge decoder_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_rd_byte <= 8'd0;
    end else begin
      dec_rd_byte <= fs_dout[dec_lane*8 +: 8];
    end
  end

endmodule
