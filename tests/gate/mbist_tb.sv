`timescale 1ns / 1ps

module mbist_tb;

  localparam real CLK_PERIOD_NS = 8.695;
  localparam real RING_PERIOD_NS = 100.0;
  localparam logic [11:0] REG_MBIST = 12'h006;
  localparam logic [11:0] REG_CHAN_STATUS = 12'h010;
  localparam int POLLS = 20;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       ring_clk = 1'b0;
  logic       ring_frame = 1'b0;
  logic       ring_in = 1'b0;
  wire        ring_out;
  wire  [3:0] scan_out;
  wire  [7:0] alert;
  wire        irq;
  wire  [7:0] lock;

  vimba_core dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out),
    .s_clk     (1'b0),
    .s_strobe  (1'b0),
    .s_data    (10'd0),
    .ring_clk  (ring_clk),
    .ring_frame(ring_frame),
    .ring_in   (ring_in),
    .ring_out  (ring_out),
    .alert     (alert),
    .irq       (irq),
    .lock      (lock)
  );

  `ifdef PLANT_FAULT
  mbist_fault fault ();
  `endif

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #31.0;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("ERROR %0.1f ns: %s", $realtime, what);
    end
  endtask

  // ring host
  function automatic logic [7:0] crc8(input logic [47:0] body);
    logic [7:0] crc = 8'h00;
    for (int index = 47; index >= 0; index--) begin
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ body[index]) ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic [55:0] command(input logic [3:0] op, input logic [11:0] addr, input logic [31:0] data);
    return {op, addr, data, crc8({op, addr, data})};
  endfunction

  // bits go out on the falling edge, bit 55 first; ring_out is read before
  // every shift edge, so the frame returns the response to the one before
  task automatic frame(input logic [55:0] word, output logic [55:0] response);
    repeat (16) @(negedge ring_clk);
    for (int index = 55; index >= 0; index--) begin
      response[index] = ring_out;
      ring_in = word[index];
      ring_frame = 1'b1;
      @(negedge ring_clk);
    end
    ring_frame = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic expect_response(input logic [55:0] response, input logic [3:0] status, input logic [11:0] addr,
                                 input string what);
    check(!$isunknown(response) && crc8(response[55:8]) == response[7:0],
          $sformatf("%s: response %014h has a bad check field", what, response));
    check(response[55:52] == status && response[51:40] == addr,
          $sformatf("%s: response %014h, expected status %h at %03h", what, response, status, addr));
  endtask

  initial begin
    logic [55:0] response;
    logic [31:0] result;
    logic [11:0] expected;
    int polls;
    realtime started;

    if (!$value$plusargs("expect_fail=%h", expected)) expected = 12'h000;
    #500.0;
    rst_n = 1'b1;

    // the first frame after reset returns zeros
    frame(command(4'h1, REG_MBIST, 32'h1), response);
    started = $realtime;
    check(response === 56'd0, $sformatf("first frame returned %014h", response));

    frame(command(4'h2, REG_CHAN_STATUS, 32'h0), response);
    expect_response(response, 4'hA, REG_MBIST, "START");
    frame(command(4'h2, REG_MBIST, 32'h0), response);
    expect_response(response, 4'hB, REG_CHAN_STATUS, "datapath read during the test");

    // poll until DONE
    result = 32'd0;
    for (polls = 0; polls < POLLS && !result[12]; polls++) begin
      frame(command(4'h2, REG_MBIST, 32'h0), response);
      expect_response(response, 4'hA, REG_MBIST, "MBIST read");
      result = response[39:8];
    end
    $display("MBIST result %08h after %0.1f us: DONE %b HOLD %b FAIL %03h", result, ($realtime - started) / 1000.0,
             result[12], result[13], result[11:0]);
    check(result[12] === 1'b1, "DONE never rose");
    check(result[13] === 1'b1, "HOLD is low after the test");
    check(result[11:0] === expected, $sformatf("FAIL %03h, expected %03h", result[11:0], expected));

    // release the hold; the result stays
    frame(command(4'h1, REG_MBIST, 32'h2), response);
    expect_response(response, 4'hA, REG_MBIST, "MBIST read");
    frame(command(4'h2, REG_MBIST, 32'h0), response);
    expect_response(response, 4'hA, REG_MBIST, "RELEASE");
    frame(command(4'h0, 12'h000, 32'h0), response);
    expect_response(response, 4'hA, REG_MBIST, "MBIST read after RELEASE");
    $display("MBIST after RELEASE %08h", response[39:8]);
    check(response[39:8] === {18'd0, 1'b0, 1'b1, expected}, $sformatf("after RELEASE MBIST reads %08h", response[39:8]));

    if (errors == 0) begin
      $display("MBIST PASS");
    end else begin
      $display("MBIST FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("MBIST FAIL");
    $error("bench timeout");
    $finish;
  end

endmodule
