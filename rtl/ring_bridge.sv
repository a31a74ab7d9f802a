module ring_bridge (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        rst_clk_n,
  input  logic        datapath_ready,
  input  logic        mbist_hold,

  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [11:0] request_addr,
  input  logic [31:0] request_data,
  output logic        answer_toggle,
  output logic        answer_refused,
  output logic [31:0] answer_data,

  input  logic [8*4-1:0]  chan_state,
  input  logic [8*24-1:0] nco_freq,
  input  logic [8*9-1:0]  timing_mu,
  input  logic [8*8-1:0]  dec_status,

  output logic        rb_fs_req,
  output logic        rb_fs_we,
  output logic [8:0]  rb_fs_addr,
  output logic [31:0] rb_fs_wdata,
  input  logic        rb_fs_ack,
  input  logic [31:0] rb_fs_rdata,
  output logic        rb_st_req,
  output logic        rb_st_we,
  output logic [2:0]  rb_st_channel,
  output logic [31:0] rb_st_wdata,
  input  logic        rb_st_ack,
  input  logic [31:0] rb_st_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    DECIDE,
    ACCESS
  } state_t;

  state_t state;

  // request toggle
  logic request_sync;
  logic request_seen;

  vimba_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_clk_n),
    .d    (request_toggle),
    .q    (request_sync)
  );

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  // command taken from the held shift register; the gated banks keep their
  // load conditions, because the ring is served through them in test mode,
  // where every gate is open
  logic        command_write;
  logic [11:0] command_addr;
  logic [31:0] command_data;
  logic        command_load;
  logic        command_clk;

  assign command_load = (state == IDLE) && (request_sync != request_seen);

  vimba_clock_gate u_command_gate (
    .clk        (clk),
    .enable     (command_load),
    .rst_n      (rst_clk_n),
    .test_enable(test_mode),
    .clk_gated  (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      command_write <= 1'b0;
      command_addr  <= 12'd0;
      command_data  <= 32'd0;
    end else if (command_load) begin
      command_write <= request_write;
      command_addr  <= request_addr;
      command_data  <= request_data;
    end
  end

  // address decode
  logic [2:0] channel;
  logic       channel_register;
  logic       frame_state;
  logic       frame_store;

  assign channel = command_addr[2:0];
  assign channel_register = (command_addr[11:6] == 6'd0) & (command_addr[5:3] >= 3'd2) & (command_addr[5:3] <= 3'd5);
  assign frame_state = command_addr[11:3] == 9'h006;
  assign frame_store = command_addr[11:9] == 3'b001;

  logic [31:0] channel_data;

  always_comb begin
    case (command_addr[5:3])
      3'd2:    channel_data = {28'd0, chan_state[channel*4 +: 4]};
      3'd3:    channel_data = {{8{nco_freq[channel*24+23]}}, nco_freq[channel*24 +: 24]};
      3'd4:    channel_data = {23'd0, timing_mu[channel*9 +: 9]};
      default: channel_data = {24'd0, dec_status[channel*8 +: 8]};
    endcase
  end

  // serve, then answer with the data held for the ring
  logic refuse;
  logic answer_now;

  assign refuse = ~datapath_ready | mbist_hold;
  assign answer_now = (state == DECIDE) & (refuse | ~(frame_state | frame_store));

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      state     <= IDLE;
      rb_fs_req <= 1'b0;
      rb_st_req <= 1'b0;
    end else begin
      rb_fs_req <= 1'b0;
      rb_st_req <= 1'b0;
      case (state)
        IDLE: begin
          if (request_sync != request_seen) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (answer_now) begin
            state <= IDLE;
          end else begin
            state     <= ACCESS;
            rb_fs_req <= frame_store;
            rb_st_req <= frame_state;
          end
        end
        default: begin
          if (rb_fs_ack || rb_st_ack) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    if (state == ACCESS) begin
      read_data = frame_store ? rb_fs_rdata : rb_st_rdata;
    end else if (channel_register) begin
      read_data = channel_data;
    end
  end

  logic answer_ready;
  logic answer_clk;

  assign answer_ready = answer_now | ((state == ACCESS) & (rb_fs_ack | rb_st_ack));

  vimba_clock_gate u_answer_gate (
    .clk        (clk),
    .enable     (answer_ready),
    .rst_n      (rst_clk_n),
    .test_enable(test_mode),
    .clk_gated  (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      answer_toggle  <= 1'b0;
      answer_refused <= 1'b0;
      answer_data    <= 32'd0;
    end else if (answer_ready) begin
      answer_toggle  <= ~answer_toggle;
      answer_refused <= (state == DECIDE) & refuse;
      if ((state == DECIDE) && refuse) begin
        answer_data <= 32'd0;
      end else if (command_write) begin
        answer_data <= command_data;
      end else begin
        answer_data <= read_data;
      end
    end
  end

  // access fields stay with the command
  assign rb_fs_we = command_write;
  assign rb_fs_addr = command_addr[8:0];
  assign rb_fs_wdata = command_data;
  assign rb_st_we = command_write;
  assign rb_st_channel = channel;
  assign rb_st_wdata = command_data;

endmodule
