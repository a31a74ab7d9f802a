`timescale 1ns / 1ps

module x_tb;

  localparam real CLK_PERIOD_NS = 8.695;
  localparam real S_CLK_PERIOD_NS = 123.0;
  localparam real RING_PERIOD_NS = 100.0;
  localparam real RESET_NS = 1000.0;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       s_clk = 1'b0;
  logic       ring_clk = 1'b0;
  wire  [3:0] scan_out;
  wire        ring_out;
  wire  [7:0] alert;
  wire        irq;
  wire  [7:0] lock;

  `ifdef CHIP
  vimba_chip dut (
  `else
  vimba_core dut (
  `endif
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out),
    .s_clk     (s_clk),
    .s_strobe  (1'b0),
    .s_data    (10'd0),
    .ring_clk  (ring_clk),
    .ring_frame(1'b0),
    .ring_in   (1'b0),
    .ring_out  (ring_out),
    .alert     (alert),
    .irq       (irq),
    .lock      (lock)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #7.3;
    forever #(S_CLK_PERIOD_NS / 2.0) s_clk = ~s_clk;
  end

  initial begin
    #31.0;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // the control outputs, one bit each
  localparam int OUTPUTS = 22;
  wire [OUTPUTS-1:0] outputs = {scan_out, ring_out, irq, lock, alert};

  function automatic string output_name(input int index);
    if (index < 8) return $sformatf("alert[%0d]", index);
    if (index < 16) return $sformatf("lock[%0d]", index - 8);
    if (index == 16) return "irq";
    if (index == 17) return "ring_out";
    return $sformatf("scan_out[%0d]", index - 18);
  endfunction

  realtime last_unknown[OUTPUTS];
  int unknown_samples[OUTPUTS];
  bit checking = 1'b0;

  // sampled on both edges of clk and just before every ring_clk edge
  always @(clk or negedge ring_clk or posedge ring_clk) begin
    #1;
    foreach (last_unknown[index]) begin
      if ($isunknown(outputs[index])) begin
        last_unknown[index] = $realtime;
        if (checking) unknown_samples[index]++;
      end
    end
  end

  initial begin
    int settle;
    int window;
    int failed;
    if (!$value$plusargs("settle=%d", settle)) settle = 300;
    if (!$value$plusargs("window=%d", window)) window = 500;
    foreach (last_unknown[index]) last_unknown[index] = -1.0;

    #(RESET_NS);
    rst_n = 1'b1;
    #(settle * CLK_PERIOD_NS);
    checking = 1'b1;
    #(window * CLK_PERIOD_NS);
    checking = 1'b0;

    failed = 0;
    $display("outputs checked from %0d to %0d clk cycles after rst_n rose", settle, settle + window);
    foreach (last_unknown[index]) begin
      if (unknown_samples[index] > 0) begin
        failed++;
        $display("UNKNOWN %s in %0d samples of the window, last at %0.1f ns", output_name(index),
                 unknown_samples[index], last_unknown[index]);
      end else if (last_unknown[index] >= RESET_NS) begin
        $display("%s known from %0.1f ns after rst_n rose", output_name(index), last_unknown[index] - RESET_NS);
      end
    end
    if (failed == 0) begin
      $display("every output known during the window");
      $display("UNKNOWN CHECK PASS");
    end else begin
      $display("UNKNOWN CHECK FAIL");
      $error("%0d outputs unknown after reset", failed);
    end
    $finish;
  end

endmodule
