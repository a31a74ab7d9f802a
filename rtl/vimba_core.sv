module vimba_core #(
  parameter int CHANNELS = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  input  logic       s_clk,
  input  logic       s_strobe,
  input  logic [9:0] s_data,

  input  logic       ring_clk,
  input  logic       ring_frame,
  input  logic       ring_in,
  output logic       ring_out,

  output logic [7:0] alert,
  output logic       irq,
  output logic [7:0] lock
);

  // scan chains are stitched in the layout flow
  assign scan_out = 4'b0000;

  // clocks
  logic s_clk_int;
  logic ring_clk_int;

  vimba_clock_mux u_s_clk_mux (
    .clk_func (s_clk),
    .clk_test (clk),
    .test_mode(test_mode),
    .clk_out  (s_clk_int)
  );

  vimba_clock_mux u_ring_clk_mux (
    .clk_func (ring_clk),
    .clk_test (clk),
    .test_mode(test_mode),
    .clk_out  (ring_clk_int)
  );

  // resets
  logic rst_clk_n;
  logic rst_ring_n;
  logic dp_rst_n;
  logic dp_soft_reset;
  logic dp_soft_sync;
  logic sample_soft_reset;
  logic mbist_hold;
  logic dp_rst_req_n;

  vimba_reset_sync u_rst_clk (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_pin_n(rst_n),
    .rst_out_n(rst_clk_n)
  );

  vimba_reset_sync u_rst_ring (
    .clk      (ring_clk_int),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_pin_n(rst_n),
    .rst_out_n(rst_ring_n)
  );

  // DP_RESET comes from the ring_clk domain, and it is taken into clk first so
  // that the datapath reset, which clears the SRAM controls, asserts just
  // after a clk edge
  vimba_sync u_dp_soft_sync (
    .clk  (clk),
    .rst_n(rst_clk_n),
    .d    (dp_soft_reset),
    .q    (dp_soft_sync)
  );

  assign dp_rst_req_n = rst_n & ~dp_soft_sync & ~mbist_hold;

  vimba_reset_sync u_rst_dp (
    .clk      (clk),
    .rst_in_n (dp_rst_req_n),
    .test_mode(test_mode),
    .rst_pin_n(rst_n),
    .rst_out_n(dp_rst_n)
  );

  // configuration copies in the clk domain
  logic [7:0]  cfg_chan_en;
  logic [15:0] cfg_guard;
  logic [23:0] cfg_gain;
  logic [7:0]  cfg_irq_en;
  logic [7:0]  alert_clear;
  logic [31:0] sticky_clear;
  logic        mbist_start;
  logic        mbist_release;

  // sample path
  logic       smp_valid;
  logic [2:0] smp_channel;
  logic [9:0] smp_i;
  logic [9:0] smp_q;
  logic       slot_error;
  logic       sample_restart;

  logic       fe_valid;
  logic [2:0] fe_channel;
  logic [7:0] fe_i;
  logic [7:0] fe_q;

  // tracking controls of the front end and capture
  logic [8*24-1:0] nco_freq;
  logic [8*9-1:0]  timing_mu;

  logic       acq_req_valid;
  logic [2:0] acq_req_channel;
  logic       acq_req_restart;
  logic [9:0] acq_req_phase;
  logic       align_valid;
  logic [2:0] align_channel;
  logic [9:0] align_pos;
  logic       slip_valid;
  logic [2:0] slip_channel;
  logic       slip_late;

  // capture to fft
  logic [7:0] sym_ready;
  logic [7:0] sym_half;
  logic [7:0] acq_ready;
  logic [7:0] overrun;
  logic       rel_valid;
  logic [2:0] rel_channel;
  logic       rel_acq;

  // capture buffers
  logic [7:0]       capa_men;
  logic [7:0]       capa_wen;
  logic [8:0]       capa_addr;
  logic [31:0]      capa_din;
  logic [31:0]      capa_bm;
  logic [7:0]       capb_men;
  logic [8:0]       capb_addr;
  logic [8*32-1:0]  capb_dout;

  // fft banks
  logic [1:0]       bank_a_men;
  logic [1:0]       bank_a_wen;
  logic [2*8-1:0]   bank_a_addr;
  logic [2*32-1:0]  bank_a_din;
  logic [1:0]       bank_b_men;
  logic [2*8-1:0]   bank_b_addr;
  logic [2*32-1:0]  bank_b_dout;

  // fft to tracking
  logic        fft_start;
  logic [2:0]  fft_start_channel;
  logic        fft_done;
  logic [2:0]  fft_done_channel;
  logic        trk_rd_req;
  logic [8:0]  trk_rd_bin;
  logic        trk_rd_valid;
  logic [31:0] trk_rd_data;
  logic        trk_release;
  logic        acq_done;
  logic [2:0]  acq_done_channel;
  logic [9:0]  acq_pos;
  logic [23:0] acq_corr_re;
  logic [23:0] acq_corr_im;
  logic [23:0] acq_power;

  // pilot store
  logic        ps_men;
  logic        ps_wen;
  logic [5:0]  ps_addr;
  logic [63:0] ps_din;
  logic [63:0] ps_bm;
  logic [63:0] ps_dout;

  // tracking to tmcc_demod and status
  logic            tp_valid;
  logic [2:0]      tp_channel;
  logic [4*16-1:0] tp_re;
  logic [7:0]      chan_lock;
  logic [7:0]      chan_restart;
  logic [8*4-1:0]  chan_state;
  logic [7:0]      wd_restart;

  // frame store
  logic        fs_men;
  logic        fs_wen;
  logic [7:0]  fs_addr;
  logic [63:0] fs_din;
  logic [63:0] fs_bm;
  logic [63:0] fs_dout;

  // ring access to frame store and frame state
  logic        rb_fs_req;
  logic        rb_fs_we;
  logic [8:0]  rb_fs_addr;
  logic [31:0] rb_fs_wdata;
  logic        rb_fs_ack;
  logic [31:0] rb_fs_rdata;
  logic        rb_st_req;
  logic        rb_st_we;
  logic [2:0]  rb_st_channel;
  logic [31:0] rb_st_wdata;
  logic        rb_st_ack;
  logic [31:0] rb_st_rdata;

  // decoder
  logic       dec_start;
  logic [2:0] dec_channel;
  logic       dec_busy;
  logic       dec_rd_req;
  logic [7:0] dec_rd_row;
  logic       dec_rd_valid;
  logic [7:0] dec_rd_byte;
  logic       alert_set;
  logic [2:0] alert_set_channel;
  logic [8*8-1:0] dec_status;
  logic       tmcc_done;
  logic [2:0] tmcc_done_channel;

  // status
  logic [31:0] sticky_status;
  logic [15:0] service_max;
  logic [7:0]  alert_state;

  // mbist
  logic        bist_en;
  logic [12:0] mbist_result;
  logic [11:0] bist_men;
  logic        bist_wen;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;

  sample_if u_sample_if (
    .s_clk            (s_clk_int),
    .s_strobe         (s_strobe),
    .s_data           (s_data),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .clk              (clk),
    .dp_rst_n         (dp_rst_n),
    .sample_soft_reset(sample_soft_reset),
    .smp_valid        (smp_valid),
    .smp_channel      (smp_channel),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .slot_error       (slot_error),
    .sample_restart   (sample_restart)
  );

  front_end u_front_end (
    .clk        (clk),
    .rst_n      (dp_rst_n),
    .test_mode  (test_mode),
    .chan_en    (cfg_chan_en),
    .gain       (cfg_gain),
    .smp_valid  (smp_valid),
    .smp_channel(smp_channel),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .nco_freq   (nco_freq),
    .timing_mu  (timing_mu),
    .fe_valid   (fe_valid),
    .fe_channel (fe_channel),
    .fe_i       (fe_i),
    .fe_q       (fe_q)
  );

  capture u_capture (
    .clk            (clk),
    .test_mode      (test_mode),
    .rst_n          (dp_rst_n),
    .chan_en        (cfg_chan_en),
    .chan_restart   (chan_restart),
    .guard          (cfg_guard),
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

  fft u_fft (
    .clk              (clk),
    .test_mode        (test_mode),
    .rst_n            (dp_rst_n),
    .chan_en          (cfg_chan_en),
    .chan_restart     (chan_restart),
    .guard            (cfg_guard),
    .sym_ready        (sym_ready),
    .sym_half         (sym_half),
    .acq_ready        (acq_ready),
    .rel_valid        (rel_valid),
    .rel_channel      (rel_channel),
    .rel_acq          (rel_acq),
    .capb_men         (capb_men),
    .capb_addr        (capb_addr),
    .capb_dout        (capb_dout),
    .bank_a_men       (bank_a_men),
    .bank_a_wen       (bank_a_wen),
    .bank_a_addr      (bank_a_addr),
    .bank_a_din       (bank_a_din),
    .bank_b_men       (bank_b_men),
    .bank_b_addr      (bank_b_addr),
    .bank_b_dout      (bank_b_dout),
    .fft_start        (fft_start),
    .fft_start_channel(fft_start_channel),
    .fft_done         (fft_done),
    .fft_done_channel (fft_done_channel),
    .trk_rd_req       (trk_rd_req),
    .trk_rd_bin       (trk_rd_bin),
    .trk_rd_valid     (trk_rd_valid),
    .trk_rd_data      (trk_rd_data),
    .trk_release      (trk_release),
    .acq_done         (acq_done),
    .acq_done_channel (acq_done_channel),
    .acq_pos          (acq_pos),
    .acq_corr_re      (acq_corr_re),
    .acq_corr_im      (acq_corr_im),
    .acq_power        (acq_power)
  );

  tracking u_tracking (
    .clk             (clk),
    .test_mode       (test_mode),
    .rst_n           (dp_rst_n),
    .chan_en         (cfg_chan_en),
    .guard           (cfg_guard),
    .sample_restart  (sample_restart),
    .wd_restart      (wd_restart),
    .fft_done        (fft_done),
    .fft_done_channel(fft_done_channel),
    .trk_rd_req      (trk_rd_req),
    .trk_rd_bin      (trk_rd_bin),
    .trk_rd_valid    (trk_rd_valid),
    .trk_rd_data     (trk_rd_data),
    .trk_release     (trk_release),
    .acq_done        (acq_done),
    .acq_done_channel(acq_done_channel),
    .acq_pos         (acq_pos),
    .acq_corr_re     (acq_corr_re),
    .acq_corr_im     (acq_corr_im),
    .acq_power       (acq_power),
    .acq_req_valid   (acq_req_valid),
    .acq_req_channel (acq_req_channel),
    .acq_req_restart (acq_req_restart),
    .acq_req_phase   (acq_req_phase),
    .align_valid     (align_valid),
    .align_channel   (align_channel),
    .align_pos       (align_pos),
    .slip_valid      (slip_valid),
    .slip_channel    (slip_channel),
    .slip_late       (slip_late),
    .nco_freq        (nco_freq),
    .timing_mu       (timing_mu),
    .ps_men          (ps_men),
    .ps_wen          (ps_wen),
    .ps_addr         (ps_addr),
    .ps_din          (ps_din),
    .ps_bm           (ps_bm),
    .ps_dout         (ps_dout),
    .tp_valid        (tp_valid),
    .tp_channel      (tp_channel),
    .tp_re           (tp_re),
    .chan_lock       (chan_lock),
    .chan_restart    (chan_restart),
    .chan_state      (chan_state)
  );

  tmcc_demod u_tmcc_demod (
    .clk              (clk),
    .test_mode        (test_mode),
    .rst_n            (dp_rst_n),
    .chan_en          (cfg_chan_en),
    .chan_restart     (chan_restart),
    .tp_valid         (tp_valid),
    .tp_channel       (tp_channel),
    .tp_re            (tp_re),
    .fs_men           (fs_men),
    .fs_wen           (fs_wen),
    .fs_addr          (fs_addr),
    .fs_din           (fs_din),
    .fs_bm            (fs_bm),
    .fs_dout          (fs_dout),
    .rb_fs_req        (rb_fs_req),
    .rb_fs_we         (rb_fs_we),
    .rb_fs_addr       (rb_fs_addr),
    .rb_fs_wdata      (rb_fs_wdata),
    .rb_fs_ack        (rb_fs_ack),
    .rb_fs_rdata      (rb_fs_rdata),
    .rb_st_req        (rb_st_req),
    .rb_st_we         (rb_st_we),
    .rb_st_channel    (rb_st_channel),
    .rb_st_wdata      (rb_st_wdata),
    .rb_st_ack        (rb_st_ack),
    .rb_st_rdata      (rb_st_rdata),
    .dec_start        (dec_start),
    .dec_channel      (dec_channel),
    .dec_busy         (dec_busy),
    .dec_rd_req       (dec_rd_req),
    .dec_rd_row       (dec_rd_row),
    .dec_rd_valid     (dec_rd_valid),
    .dec_rd_byte      (dec_rd_byte),
    .tmcc_done        (tmcc_done),
    .tmcc_done_channel(tmcc_done_channel)
  );

  tmcc_decode u_tmcc_decode (
    .clk              (clk),
    .test_mode        (test_mode),
    .rst_n            (dp_rst_n),
    .dec_start        (dec_start),
    .dec_channel      (dec_channel),
    .dec_busy         (dec_busy),
    .dec_rd_req       (dec_rd_req),
    .dec_rd_row       (dec_rd_row),
    .dec_rd_valid     (dec_rd_valid),
    .dec_rd_byte      (dec_rd_byte),
    .alert_set        (alert_set),
    .alert_set_channel(alert_set_channel),
    .dec_status       (dec_status)
  );

  status_out u_status_out (
    .clk              (clk),
    .test_mode        (test_mode),
    .rst_n            (dp_rst_n),
    .chan_en          (cfg_chan_en),
    .irq_en           (cfg_irq_en),
    .chan_lock        (chan_lock),
    .alert_set        (alert_set),
    .alert_set_channel(alert_set_channel),
    .alert_clear      (alert_clear),
    .smp_valid        (smp_valid),
    .slot_error       (slot_error),
    .overrun          (overrun),
    .fft_start        (fft_start),
    .fft_start_channel(fft_start_channel),
    .fft_done         (fft_done),
    .fft_done_channel (fft_done_channel),
    .tmcc_done        (tmcc_done),
    .tmcc_done_channel(tmcc_done_channel),
    .sticky_clear     (sticky_clear),
    .wd_restart       (wd_restart),
    .sticky_status    (sticky_status),
    .service_max      (service_max),
    .alert_state      (alert_state),
    .alert            (alert),
    .irq              (irq),
    .lock             (lock)
  );

  ring_if #(
    .CHANNELS(CHANNELS)
  ) u_ring_if (
    .ring_clk         (ring_clk_int),
    .rst_ring_n       (rst_ring_n),
    .ring_frame       (ring_frame),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .clk              (clk),
    .test_mode        (test_mode),
    .rst_clk_n        (rst_clk_n),
    .dp_rst_n         (dp_rst_n),
    .dp_soft_reset    (dp_soft_reset),
    .sample_soft_reset(sample_soft_reset),
    .cfg_chan_en      (cfg_chan_en),
    .cfg_guard        (cfg_guard),
    .cfg_gain         (cfg_gain),
    .cfg_irq_en       (cfg_irq_en),
    .alert_clear      (alert_clear),
    .sticky_clear     (sticky_clear),
    .mbist_start      (mbist_start),
    .mbist_release    (mbist_release),
    .mbist_result     (mbist_result),
    .mbist_hold       (mbist_hold),
    .sticky_status    (sticky_status),
    .service_max      (service_max),
    .alert_state      (alert_state),
    .chan_lock        (chan_lock),
    .chan_state       (chan_state),
    .nco_freq         (nco_freq),
    .timing_mu        (timing_mu),
    .dec_status       (dec_status),
    .rb_fs_req        (rb_fs_req),
    .rb_fs_we         (rb_fs_we),
    .rb_fs_addr       (rb_fs_addr),
    .rb_fs_wdata      (rb_fs_wdata),
    .rb_fs_ack        (rb_fs_ack),
    .rb_fs_rdata      (rb_fs_rdata),
    .rb_st_req        (rb_st_req),
    .rb_st_we         (rb_st_we),
    .rb_st_channel    (rb_st_channel),
    .rb_st_wdata      (rb_st_wdata),
    .rb_st_ack        (rb_st_ack),
    .rb_st_rdata      (rb_st_rdata)
  );

  mbist_ctrl #(
    .CHANNELS(CHANNELS)
  ) u_mbist_ctrl (
    .clk          (clk),
    .rst_n        (rst_clk_n),
    .start        (mbist_start),
    .release_hold (mbist_release),
    .hold         (mbist_hold),
    .result       (mbist_result),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .capb_dout    (capb_dout),
    .bank_b_dout  (bank_b_dout),
    .ps_dout      (ps_dout),
    .fs_dout      (fs_dout)
  );

  // memories
  genvar ch;
  generate
    for (ch = 0; ch < 8; ch++) begin : g_cap
      if (ch < CHANNELS) begin : g_used
        vimba_sram_2p512x32 u_buf (
          .clk      (clk),
          .a_men    (capa_men[ch]),
          .a_wen    (capa_wen[ch]),
          .a_addr   (capa_addr),
          .a_din    (capa_din),
          .a_bm     (capa_bm),
          .b_men    (capb_men[ch]),
          .b_addr   (capb_addr),
          .b_dout   (capb_dout[ch*32 +: 32]),
          .bist_en  (bist_en),
          .bist_a_men(bist_men[ch] & bist_wen),
          .bist_a_addr(bist_addr[8:0]),
          .bist_a_din(bist_din[31:0]),
          .bist_b_men(bist_men[ch] & ~bist_wen),
          .bist_b_addr(bist_addr[8:0])
        );
      end else begin : g_unused
        assign capb_dout[ch*32 +: 32] = 32'd0;
      end
    end

    for (ch = 0; ch < 2; ch++) begin : g_bank
      vimba_sram_2p256x32 u_bank (
        .clk        (clk),
        .a_men      (bank_a_men[ch]),
        .a_wen      (bank_a_wen[ch]),
        .a_addr     (bank_a_addr[ch*8 +: 8]),
        .a_din      (bank_a_din[ch*32 +: 32]),
        .a_bm       (32'hffff_ffff),
        .b_men      (bank_b_men[ch]),
        .b_addr     (bank_b_addr[ch*8 +: 8]),
        .b_dout     (bank_b_dout[ch*32 +: 32]),
        .bist_en    (bist_en),
        .bist_a_men (bist_men[8+ch] & bist_wen),
        .bist_a_addr(bist_addr[7:0]),
        .bist_a_din (bist_din[31:0]),
        .bist_b_men (bist_men[8+ch] & ~bist_wen),
        .bist_b_addr(bist_addr[7:0])
      );
    end
  endgenerate

  vimba_sram_1p64x64 u_pilot_store (
    .clk      (clk),
    .men      (ps_men),
    .wen      (ps_wen),
    .addr     (ps_addr),
    .din      (ps_din),
    .bm       (ps_bm),
    .dout     (ps_dout),
    .bist_en  (bist_en),
    .bist_men (bist_men[10]),
    .bist_wen (bist_wen),
    .bist_addr(bist_addr[5:0]),
    .bist_din (bist_din)
  );

  vimba_sram_1p256x64 u_frame_store (
    .clk      (clk),
    .men      (fs_men),
    .wen      (fs_wen),
    .addr     (fs_addr),
    .din      (fs_din),
    .bm       (fs_bm),
    .dout     (fs_dout),
    .bist_en  (bist_en),
    .bist_men (bist_men[11]),
    .bist_wen (bist_wen),
    .bist_addr(bist_addr[7:0]),
    .bist_din (bist_din)
  );

endmodule
