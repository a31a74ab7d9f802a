module ring_if #(
  parameter int CHANNELS = 8
) (
  input  logic            ring_clk,
  input  logic            rst_ring_n,
  input  logic            ring_frame,
  input  logic            ring_in,
  output logic            ring_out,

  input  logic            clk,
  input  logic            test_mode,
  input  logic            rst_clk_n,
  input  logic            dp_rst_n,

  output logic            dp_soft_reset,
  output logic            sample_soft_reset,
  output logic [7:0]      cfg_chan_en,
  output logic [15:0]     cfg_guard,
  output logic [23:0]     cfg_gain,
  output logic [7:0]      cfg_irq_en,
  output logic [7:0]      alert_clear,
  output logic [31:0]     sticky_clear,
  output logic            mbist_start,
  output logic            mbist_release,

  input  logic [12:0]     mbist_result,
  input  logic            mbist_hold,
  input  logic [31:0]     sticky_status,
  input  logic [15:0]     service_max,
  input  logic [7:0]      alert_state,
  input  logic [7:0]      chan_lock,
  input  logic [8*4-1:0]  chan_state,
  input  logic [8*24-1:0] nco_freq,
  input  logic [8*9-1:0]  timing_mu,
  input  logic [8*8-1:0]  dec_status,

  output logic            rb_fs_req,
  output logic            rb_fs_we,
  output logic [8:0]      rb_fs_addr,
  output logic [31:0]     rb_fs_wdata,
  input  logic            rb_fs_ack,
  input  logic [31:0]     rb_fs_rdata,
  output logic            rb_st_req,
  output logic            rb_st_we,
  output logic [2:0]      rb_st_channel,
  output logic [31:0]     rb_st_wdata,
  input  logic            rb_st_ack,
  input  logic [31:0]     rb_st_rdata
);

  // ring_clk side
  logic        register_write;
  logic [3:0]  register_addr;
  logic [31:0] register_data;
  logic [31:0] register_read_data;

  logic        request_toggle;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_data;
  logic        answer_toggle;
  logic        answer_refused;
  logic [31:0] answer_data;

  logic [CHANNELS-1:0]   config_chan_en;
  logic [2*CHANNELS-1:0] config_guard;
  logic [3*CHANNELS-1:0] config_gain;
  logic [CHANNELS-1:0]   config_irq_en;
  logic                  config_toggle;

  logic [CHANNELS-1:0]   pulse_alert;
  logic [2*CHANNELS+1:0] pulse_sticky;
  logic                  pulse_service;
  logic                  pulse_start;
  logic                  pulse_release;
  logic                  pulse_toggle;

  logic                  status_toggle;
  logic [CHANNELS-1:0]   status_alert;
  logic [2*CHANNELS+1:0] status_sticky;
  logic [CHANNELS-1:0]   status_lock;
  logic [15:0]           status_service;
  logic [13:0]           status_mbist;
  logic                  status_ack;

  logic                  datapath_ready;

  ring_shift u_shift (
    .ring_clk          (ring_clk),
    .rst_ring_n        (rst_ring_n),
    .ring_frame        (ring_frame),
    .ring_in           (ring_in),
    .ring_out          (ring_out),
    .register_write    (register_write),
    .register_addr     (register_addr),
    .register_data     (register_data),
    .register_read_data(register_read_data),
    .request_toggle    (request_toggle),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_data      (request_data),
    .answer_toggle     (answer_toggle),
    .answer_refused    (answer_refused),
    .answer_data       (answer_data)
  );

  ring_regs #(
    .CHANNELS(CHANNELS)
  ) u_regs (
    .ring_clk          (ring_clk),
    .rst_ring_n        (rst_ring_n),
    .register_write    (register_write),
    .register_addr     (register_addr),
    .register_data     (register_data),
    .register_read_data(register_read_data),
    .dp_soft_reset     (dp_soft_reset),
    .sample_soft_reset (sample_soft_reset),
    .config_chan_en    (config_chan_en),
    .config_guard      (config_guard),
    .config_gain       (config_gain),
    .config_irq_en     (config_irq_en),
    .config_toggle     (config_toggle),
    .pulse_alert       (pulse_alert),
    .pulse_sticky      (pulse_sticky),
    .pulse_service     (pulse_service),
    .pulse_start       (pulse_start),
    .pulse_release     (pulse_release),
    .pulse_toggle      (pulse_toggle),
    .status_toggle     (status_toggle),
    .status_alert      (status_alert),
    .status_sticky     (status_sticky),
    .status_lock       (status_lock),
    .status_service    (status_service),
    .status_mbist      (status_mbist),
    .status_ack        (status_ack)
  );

  // clk side
  ring_crossing #(
    .CHANNELS(CHANNELS)
  ) u_crossing (
    .clk           (clk),
    .rst_clk_n     (rst_clk_n),
    .dp_rst_n      (dp_rst_n),
    .datapath_ready(datapath_ready),
    .config_chan_en(config_chan_en),
    .config_guard  (config_guard),
    .config_gain   (config_gain),
    .config_irq_en (config_irq_en),
    .config_toggle (config_toggle),
    .cfg_chan_en   (cfg_chan_en),
    .cfg_guard     (cfg_guard),
    .cfg_gain      (cfg_gain),
    .cfg_irq_en    (cfg_irq_en),
    .pulse_alert   (pulse_alert),
    .pulse_sticky  (pulse_sticky),
    .pulse_service (pulse_service),
    .pulse_start   (pulse_start),
    .pulse_release (pulse_release),
    .pulse_toggle  (pulse_toggle),
    .alert_clear   (alert_clear),
    .sticky_clear  (sticky_clear),
    .mbist_start   (mbist_start),
    .mbist_release (mbist_release),
    .alert_state   (alert_state),
    .sticky_status (sticky_status),
    .chan_lock     (chan_lock),
    .service_max   (service_max),
    .mbist_result  (mbist_result),
    .mbist_hold    (mbist_hold),
    .status_toggle (status_toggle),
    .status_alert  (status_alert),
    .status_sticky (status_sticky),
    .status_lock   (status_lock),
    .status_service(status_service),
    .status_mbist  (status_mbist),
    .status_ack    (status_ack)
  );

  ring_bridge u_bridge (
    .clk           (clk),
    .test_mode     (test_mode),
    .rst_clk_n     (rst_clk_n),
    .datapath_ready(datapath_ready),
    .mbist_hold    (mbist_hold),
    .request_toggle(request_toggle),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_data  (request_data),
    .answer_toggle (answer_toggle),
    .answer_refused(answer_refused),
    .answer_data   (answer_data),
    .chan_state    (chan_state),
    .nco_freq      (nco_freq),
    .timing_mu     (timing_mu),
    .dec_status    (dec_status),
    .rb_fs_req     (rb_fs_req),
    .rb_fs_we      (rb_fs_we),
    .rb_fs_addr    (rb_fs_addr),
    .rb_fs_wdata   (rb_fs_wdata),
    .rb_fs_ack     (rb_fs_ack),
    .rb_fs_rdata   (rb_fs_rdata),
    .rb_st_req     (rb_st_req),
    .rb_st_we      (rb_st_we),
    .rb_st_channel (rb_st_channel),
    .rb_st_wdata   (rb_st_wdata),
    .rb_st_ack     (rb_st_ack),
    .rb_st_rdata   (rb_st_rdata)
  );

endmodule
