`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 4;
  localparam real PERIOD_NS = 40.0;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [3:0] scan_in = 4'bxxxx;
  wire  [3:0] scan_out;
  wire        ring_out;
  wire  [7:0] alert;
  wire        irq;
  wire  [7:0] lock;

  vimba_core dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .s_clk     (1'b0),
    .s_strobe  (1'b0),
    .s_data    (10'd0),
    .ring_clk  (1'b0),
    .ring_frame(1'b0),
    .ring_in   (1'b0),
    .ring_out  (ring_out),
    .alert     (alert),
    .irq       (irq),
    .lock      (lock)
  );

  `ifdef PLANT_FAULT
  scan_fault fault ();
  `endif

  // chain lengths and polarity from the trace of the netlist
  int length[CHAINS];
  bit invert[CHAINS];
  int pulses;

  // one pattern per chain from its own LFSR
  function automatic logic [31:0] lfsr_next(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  logic [31:0] lfsr[CHAINS];
  bit pattern[CHAINS][$];
  int errors[CHAINS];
  int first_known[CHAINS];

  // each pulse: scan_in settles during the low phase, clk rises and falls,
  // scan_out is strobed before the next scan_in; a falling-edge flop at the
  // head of a chain takes its bit in the same pulse as a rising-edge one
  initial begin
    int longest;
    logic expected;
    foreach (length[chain]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) $fatal(1, "no length%0d", chain);
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) invert[chain] = 1'b0;
      lfsr[chain] = 32'h1357_9bdf + 32'h0101_0101 * chain;
      first_known[chain] = -1;
    end
    longest = 0;
    foreach (length[chain]) if (length[chain] > longest) longest = length[chain];
    pulses = 2 * longest + 64;

    #10;
    for (int pulse = 0; pulse < pulses; pulse++) begin
      foreach (lfsr[chain]) begin
        lfsr[chain] = lfsr_next(lfsr[chain]);
        pattern[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end
      #(PERIOD_NS / 4.0) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
      #(PERIOD_NS / 8.0);

      // scan_out after pulse p shows the bit shifted in at pulse p - length + 1
      foreach (length[chain]) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = pulse + 1;
        if (pulse + 1 < length[chain]) begin
          if (!$isunknown(scan_out[chain])) errors[chain]++;
        end else begin
          expected = pattern[chain][pulse + 1 - length[chain]] ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("ERROR chain %0d: after pulse %0d scan_out is %b, expected %b", chain, pulse + 1,
                       scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      #(PERIOD_NS / 8.0);
    end

    foreach (length[chain]) begin
      $display("chain %0d: length %0d, first known bit after pulse %0d, %0d pulses, %0d mismatches", chain,
               length[chain], first_known[chain], pulses, errors[chain]);
    end
    if (errors.sum() == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
