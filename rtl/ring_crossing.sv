module ring_crossing #(
  parameter int CHANNELS = 8
) (
  input  logic                    clk,
  input  logic                    rst_clk_n,
  input  logic                    dp_rst_n,
  output logic                    datapath_ready,

  input  logic [CHANNELS-1:0]     config_chan_en,
  input  logic [2*CHANNELS-1:0]   config_guard,
  input  logic [3*CHANNELS-1:0]   config_gain,
  input  logic [CHANNELS-1:0]     config_irq_en,
  input  logic                    config_toggle,
  output logic [7:0]              cfg_chan_en,
  output logic [15:0]             cfg_guard,
  output logic [23:0]             cfg_gain,
  output logic [7:0]              cfg_irq_en,

  input  logic [CHANNELS-1:0]     pulse_alert,
  input  logic [2*CHANNELS+1:0]   pulse_sticky,
  input  logic                    pulse_service,
  input  logic                    pulse_start,
  input  logic                    pulse_release,
  input  logic                    pulse_toggle,
  output logic [7:0]              alert_clear,
  output logic [31:0]             sticky_clear,
  output logic                    mbist_start,
  output logic                    mbist_release,

  input  logic [7:0]              alert_state,
  input  logic [31:0]             sticky_status,
  input  logic [7:0]              chan_lock,
  input  logic [15:0]             service_max,
  input  logic [12:0]             mbist_result,
  input  logic                    mbist_hold,
  output logic                    status_toggle,
  output logic [CHANNELS-1:0]     status_alert,
  output logic [2*CHANNELS+1:0]   status_sticky,
  output logic [CHANNELS-1:0]     status_lock,
  output logic [15:0]             status_service,
  output logic [13:0]             status_mbist,
  input  logic                    status_ack
);

  // datapath reset as seen by the bridge and the reload
  logic ready_seen;

  vimba_sync u_ready_sync (
    .clk  (clk),
    .rst_n(rst_clk_n),
    .d    (dp_rst_n),
    .q    (datapath_ready)
  );

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= datapath_ready;
    end
  end

  // configuration copies, loaded on a write and again when the datapath reset ends
  logic                  config_sync;
  logic                  config_seen;
  logic                  config_load;
  logic [CHANNELS-1:0]   chan_en_copy;
  logic [2*CHANNELS-1:0] guard_copy;
  logic [3*CHANNELS-1:0] gain_copy;
  logic [CHANNELS-1:0]   irq_en_copy;

  vimba_sync u_config_sync (
    .clk  (clk),
    .rst_n(rst_clk_n),
    .d    (config_toggle),
    .q    (config_sync)
  );

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      config_seen <= 1'b0;
    end else begin
      config_seen <= config_sync;
    end
  end

  assign config_load = (config_sync != config_seen) | (datapath_ready & ~ready_seen);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      chan_en_copy <= '0;
      guard_copy   <= '0;
      gain_copy    <= '0;
      irq_en_copy  <= '0;
    end else if (config_load) begin
      chan_en_copy <= config_chan_en;
      guard_copy   <= config_guard;
      gain_copy    <= config_gain;
      irq_en_copy  <= config_irq_en;
    end
  end

  always_comb begin
    cfg_chan_en = 8'd0;
    cfg_guard = 16'd0;
    cfg_gain = 24'd0;
    cfg_irq_en = 8'd0;
    cfg_chan_en[CHANNELS-1:0] = chan_en_copy;
    cfg_guard[2*CHANNELS-1:0] = guard_copy;
    cfg_gain[3*CHANNELS-1:0] = gain_copy;
    cfg_irq_en[CHANNELS-1:0] = irq_en_copy;
  end

  // one-cycle pulses
  logic                  pulse_sync;
  logic                  pulse_seen;
  logic                  pulse_edge;
  logic [CHANNELS-1:0]   alert_pulse;
  logic [2*CHANNELS+1:0] sticky_pulse;
  logic                  service_pulse;

  vimba_sync u_pulse_sync (
    .clk  (clk),
    .rst_n(rst_clk_n),
    .d    (pulse_toggle),
    .q    (pulse_sync)
  );

  assign pulse_edge = pulse_sync != pulse_seen;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      pulse_seen    <= 1'b0;
      alert_pulse   <= '0;
      sticky_pulse  <= '0;
      service_pulse <= 1'b0;
      mbist_start   <= 1'b0;
      mbist_release <= 1'b0;
    end else begin
      pulse_seen    <= pulse_sync;
      alert_pulse   <= pulse_edge ? pulse_alert : '0;
      sticky_pulse  <= pulse_edge ? pulse_sticky : '0;
      service_pulse <= pulse_edge & pulse_service;
      mbist_start   <= pulse_edge & pulse_start;
      mbist_release <= pulse_edge & pulse_release;
    end
  end

  always_comb begin
    alert_clear = 8'd0;
    sticky_clear = 32'd0;
    alert_clear[CHANNELS-1:0] = alert_pulse;
    sticky_clear[1:0] = sticky_pulse[1:0];
    sticky_clear[8 +: CHANNELS] = sticky_pulse[2 +: CHANNELS];
    sticky_clear[16 +: CHANNELS] = sticky_pulse[2+CHANNELS +: CHANNELS];
    sticky_clear[31] = service_pulse;
  end

  // status snapshot, renewed when the ring has taken the last one
  logic ack_sync;

  vimba_sync u_ack_sync (
    .clk  (clk),
    .rst_n(rst_clk_n),
    .d    (status_ack),
    .q    (ack_sync)
  );

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      status_toggle  <= 1'b0;
      status_alert   <= '0;
      status_sticky  <= '0;
      status_lock    <= '0;
      status_service <= 16'd0;
      status_mbist   <= 14'd0;
    end else if (ack_sync == status_toggle) begin
      status_toggle  <= ~status_toggle;
      status_alert   <= alert_state[CHANNELS-1:0];
      status_sticky  <= {sticky_status[16 +: CHANNELS], sticky_status[8 +: CHANNELS], sticky_status[1:0]};
      status_lock    <= chan_lock[CHANNELS-1:0];
      status_service <= service_max;
      status_mbist   <= {mbist_hold, mbist_result};
    end
  end

endmodule
