module ring_regs #(
  parameter int CHANNELS = 8
) (
  input  logic                    ring_clk,
  input  logic                    rst_ring_n,

  input  logic                    register_write,
  input  logic [3:0]              register_addr,
  input  logic [31:0]             register_data,
  output logic [31:0]             register_read_data,

  output logic                    dp_soft_reset,
  output logic                    sample_soft_reset,

  output logic [CHANNELS-1:0]     config_chan_en,
  output logic [2*CHANNELS-1:0]   config_guard,
  output logic [3*CHANNELS-1:0]   config_gain,
  output logic [CHANNELS-1:0]     config_irq_en,
  output logic                    config_toggle,

  output logic [CHANNELS-1:0]     pulse_alert,
  output logic [2*CHANNELS+1:0]   pulse_sticky,
  output logic                    pulse_service,
  output logic                    pulse_start,
  output logic                    pulse_release,
  output logic                    pulse_toggle,

  input  logic                    status_toggle,
  input  logic [CHANNELS-1:0]     status_alert,
  input  logic [2*CHANNELS+1:0]   status_sticky,
  input  logic [CHANNELS-1:0]     status_lock,
  input  logic [15:0]             status_service,
  input  logic [13:0]             status_mbist,
  output logic                    status_ack
);

  localparam logic [3:0] ID = 4'h0;
  localparam logic [3:0] CONTROL = 4'h1;
  localparam logic [3:0] CHAN_EN = 4'h2;
  localparam logic [3:0] GUARD = 4'h3;
  localparam logic [3:0] GAIN = 4'h4;
  localparam logic [3:0] IRQ_EN = 4'h5;
  localparam logic [3:0] MBIST = 4'h6;
  localparam logic [3:0] ALERT = 4'h7;
  localparam logic [3:0] STICKY = 4'h8;
  localparam logic [3:0] LOCK = 4'h9;
  localparam logic [3:0] SERVICE_MAX = 4'hA;

  localparam logic [31:0] ID_VALUE = 32'h5645_0100 | CHANNELS;

  // control and configuration
  logic write_config;

  assign write_config = register_write & (register_addr >= CHAN_EN) & (register_addr <= IRQ_EN);

  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      dp_soft_reset     <= 1'b0;
      sample_soft_reset <= 1'b0;
    end else if (register_write && register_addr == CONTROL) begin
      dp_soft_reset     <= register_data[0];
      sample_soft_reset <= register_data[1];
    end
  end

  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      config_chan_en <= '0;
      config_guard   <= '0;
      config_gain    <= '0;
      config_irq_en  <= '0;
      config_toggle  <= 1'b0;
    end else if (write_config) begin
      config_toggle <= ~config_toggle;
      case (register_addr)
        CHAN_EN: config_chan_en <= register_data[CHANNELS-1:0];
        GUARD:   config_guard <= register_data[2*CHANNELS-1:0];
        GAIN:    config_gain <= register_data[3*CHANNELS-1:0];
        default: config_irq_en <= register_data[CHANNELS-1:0];
      endcase
    end
  end

  // W1C and command writes become pulses in clk
  logic write_pulse;

  assign write_pulse = register_write & (register_addr inside {MBIST, ALERT, STICKY, SERVICE_MAX});

  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      pulse_alert   <= '0;
      pulse_sticky  <= '0;
      pulse_service <= 1'b0;
      pulse_start   <= 1'b0;
      pulse_release <= 1'b0;
      pulse_toggle  <= 1'b0;
    end else if (write_pulse) begin
      pulse_alert   <= (register_addr == ALERT) ? register_data[CHANNELS-1:0] : '0;
      pulse_sticky  <= (register_addr == STICKY) ? {register_data[16 +: CHANNELS], register_data[8 +: CHANNELS], register_data[1:0]} : '0;
      pulse_service <= register_addr == SERVICE_MAX;
      pulse_start   <= (register_addr == MBIST) & register_data[0];
      pulse_release <= (register_addr == MBIST) & register_data[1];
      pulse_toggle  <= ~pulse_toggle;
    end
  end

  // status copies, acknowledged by the toggle they were taken with
  logic                  status_sync;
  logic                  status_seen;
  logic [CHANNELS-1:0]   alert_copy;
  logic [2*CHANNELS+1:0] sticky_copy;
  logic [CHANNELS-1:0]   lock_copy;
  logic [15:0]           service_copy;
  logic [13:0]           mbist_copy;

  vimba_sync u_status_sync (
    .clk  (ring_clk),
    .rst_n(rst_ring_n),
    .d    (status_toggle),
    .q    (status_sync)
  );

  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      status_seen  <= 1'b0;
      alert_copy   <= '0;
      sticky_copy  <= '0;
      lock_copy    <= '0;
      service_copy <= 16'd0;
      mbist_copy   <= 14'd0;
    end else begin
      status_seen <= status_sync;
      if (status_sync != status_seen) begin
        alert_copy   <= status_alert;
        sticky_copy  <= status_sticky;
        lock_copy    <= status_lock;
        service_copy <= status_service;
        mbist_copy   <= status_mbist;
      end
    end
  end

  assign status_ack = status_seen;

  // read multiplexer
  logic [31:0] sticky_read;

  always_comb begin
    sticky_read = 32'd0;
    sticky_read[1:0] = sticky_copy[1:0];
    sticky_read[8 +: CHANNELS] = sticky_copy[2 +: CHANNELS];
    sticky_read[16 +: CHANNELS] = sticky_copy[2+CHANNELS +: CHANNELS];
  end

  always_comb begin
    register_read_data = 32'd0;
    case (register_addr)
      ID:          register_read_data = ID_VALUE;
      CONTROL:     register_read_data[1:0] = {sample_soft_reset, dp_soft_reset};
      CHAN_EN:     register_read_data[CHANNELS-1:0] = config_chan_en;
      GUARD:       register_read_data[2*CHANNELS-1:0] = config_guard;
      GAIN:        register_read_data[3*CHANNELS-1:0] = config_gain;
      IRQ_EN:      register_read_data[CHANNELS-1:0] = config_irq_en;
      MBIST:       register_read_data[13:0] = mbist_copy;
      ALERT:       register_read_data[CHANNELS-1:0] = alert_copy;
      STICKY:      register_read_data = sticky_read;
      LOCK:        register_read_data[CHANNELS-1:0] = lock_copy;
      SERVICE_MAX: register_read_data[15:0] = service_copy;
      default:     register_read_data = 32'd0;
    endcase
  end

endmodule
