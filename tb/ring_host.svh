// register ring host, included inside vimba_tb

localparam logic [3:0] OP_NOP = 4'h0;
localparam logic [3:0] OP_WRITE = 4'h1;
localparam logic [3:0] OP_READ = 4'h2;

localparam logic [3:0] STATUS_DONE = 4'hA;
localparam logic [3:0] STATUS_REFUSED = 4'hB;
localparam logic [3:0] STATUS_DISCARDED = 4'hE;

localparam logic [11:0] REG_ID = 12'h000;
localparam logic [11:0] REG_CONTROL = 12'h001;
localparam logic [11:0] REG_CHAN_EN = 12'h002;
localparam logic [11:0] REG_GUARD = 12'h003;
localparam logic [11:0] REG_GAIN = 12'h004;
localparam logic [11:0] REG_IRQ_EN = 12'h005;
localparam logic [11:0] REG_MBIST = 12'h006;
localparam logic [11:0] REG_ALERT = 12'h007;
localparam logic [11:0] REG_STICKY = 12'h008;
localparam logic [11:0] REG_LOCK = 12'h009;
localparam logic [11:0] REG_SERVICE_MAX = 12'h00A;
localparam logic [11:0] REG_CHAN_STATUS = 12'h010;
localparam logic [11:0] REG_CHAN_FREQ = 12'h018;
localparam logic [11:0] REG_CHAN_TIMING = 12'h020;
localparam logic [11:0] REG_CHAN_DECODE = 12'h028;
localparam logic [11:0] REG_FRAME_STATE = 12'h030;
localparam logic [11:0] REG_FRAME_STORE = 12'h200;

localparam int RING_WORD = 56;
localparam int RING_GAP = 16;
localparam int RING_GAP_AFTER_RESET = 3;
// in test mode the ring flops run on clk, and the bridge's crossings take
// more of its cycles than 16 gap cycles leave
localparam int RING_GAP_TEST = 64;

// the ring is clocked by clk in test mode
wire ring_host_clk = test_mode ? clk : ring_clk;

int ring_low_edges = 0;
int ring_gap_needed = RING_GAP_AFTER_RESET;

// rising edges with ring_frame low since the last frame or since rst_n
always @(posedge ring_host_clk or negedge rst_n) begin
  if (!rst_n) begin
    ring_low_edges <= 0;
  end else if (ring_frame) begin
    ring_low_edges <= 0;
  end else begin
    ring_low_edges <= ring_low_edges + 1;
  end
end

always @(negedge rst_n) ring_gap_needed = RING_GAP_AFTER_RESET;

// kept as one function, since the unrolled loop is large
function automatic logic [7:0] crc8(input logic [47:0] body);
  logic [7:0] crc;
  logic feedback;
  crc = 8'h00;
  for (int index = 47; index >= 0; index--) begin
    feedback = crc[7] ^ body[index];
    crc = {crc[6:0], 1'b0};
    if (feedback) crc = crc ^ 8'h07;
  end
  return crc;
endfunction

function automatic logic [55:0] ring_word(input logic [3:0] head, input logic [11:0] addr, input logic [31:0] data);
  logic [47:0] body;
  body = {head, addr, data};
  return {body, crc8(body)};
endfunction

function automatic bit ring_word_ok(input logic [55:0] word);
  return !$isunknown(word) && crc8(word[55:8]) == word[7:0];
endfunction

// one process shifts every frame for all callers, because the simulator
// copies a task into each call site and the runs call these hundreds of times
logic [167:0] ring_job_bits;
logic [167:0] ring_job_seen;
int ring_job_count;
event ring_job_start;
event ring_job_end;

// drives on the falling edge, half a period away from the sampling edge on
// either side, and samples ring_out before each shift edge
initial begin
  forever begin
    @(ring_job_start);
    ring_job_seen = '0;
    @(negedge ring_host_clk);
    while (ring_low_edges < ring_gap_needed || !rst_n) @(negedge ring_host_clk);
    for (int index = ring_job_count - 1; index >= 0; index--) begin
      ring_job_seen[index] = ring_out;
      ring_in = ring_job_bits[index];
      ring_frame = 1'b1;
      @(negedge ring_host_clk);
    end
    ring_frame = 1'b0;
    ring_in = 1'b0;
    ring_gap_needed = !rst_n ? RING_GAP_AFTER_RESET : test_mode ? RING_GAP_TEST : RING_GAP;
    ->ring_job_end;
  end
end

// shifts count bits, bits[count-1] first; seen is what ring_out showed
task automatic ring_shift(input logic [167:0] bits, input int count, output logic [167:0] seen);
  ring_job_bits = bits;
  ring_job_count = count;
  ->ring_job_start;
  @(ring_job_end);
  seen = ring_job_seen;
endtask

// one word frame; returns the response to the previous frame
task automatic ring_xfer(input logic [55:0] word, output logic [55:0] response);
  logic [167:0] seen;
  ring_shift({112'd0, word}, RING_WORD, seen);
  response = seen[55:0];
endtask

task automatic ring_expect_response(input logic [55:0] response, input logic [3:0] status,
                                    input logic [11:0] addr, input string what);
  check(ring_word_ok(response), $sformatf("%s: response %014h has a bad check field", what, response));
  check(response[55:52] == status,
        $sformatf("%s: status %h, expected %h (response %014h)", what, response[55:52], status, response));
  if (status != STATUS_DISCARDED) begin
    check(response[51:40] == addr, $sformatf("%s: response address %03h, expected %03h", what, response[51:40], addr));
  end
endtask

// register commands, one frame each, every response checked a frame later
logic [3:0] reg_job_op[$];
logic [11:0] reg_job_addr[$];
logic [31:0] reg_job_data[$];
logic [3:0] reg_job_status[$];
logic [31:0] reg_job_result[$];
string reg_job_what;
event reg_job_start;
event reg_job_end;

initial begin
  logic [55:0] response;
  logic [55:0] word;
  int last;
  string what;
  forever begin
    @(reg_job_start);
    reg_job_result = {};
    for (int index = 0; index <= reg_job_op.size(); index++) begin
      if (index < reg_job_op.size()) word = ring_word(reg_job_op[index], reg_job_addr[index], reg_job_data[index]);
      else word = ring_word(OP_NOP, 12'h000, 32'd0);
      ring_xfer(word, response);
      if (index == 0) continue;
      last = index - 1;
      what = $sformatf("%s (op %0d at %03h)", reg_job_what, reg_job_op[last], reg_job_addr[last]);
      ring_expect_response(response, reg_job_status[last], reg_job_addr[last], what);
      if (reg_job_status[last] == STATUS_REFUSED) begin
        check(response[39:8] == 32'd0, $sformatf("%s: refused response carries data %08h", what, response[39:8]));
      end else if (reg_job_op[last] == OP_WRITE) begin
        check(response[39:8] == reg_job_data[last],
              $sformatf("%s: response data %08h, written %08h", what, response[39:8], reg_job_data[last]));
      end
      reg_job_result.push_back(response[39:8]);
    end
    ->reg_job_end;
  end
end

task automatic reg_jobs(input string what);
  reg_job_what = what;
  ->reg_job_start;
  @(reg_job_end);
endtask

task automatic reg_access(input logic [3:0] op, input logic [11:0] addr, input logic [31:0] data,
                          input logic [3:0] status, input string what, output logic [31:0] result);
  reg_job_op = '{op};
  reg_job_addr = '{addr};
  reg_job_data = '{data};
  reg_job_status = '{status};
  reg_jobs(what);
  result = reg_job_result[0];
endtask

task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
  reg_access(OP_READ, addr, 32'd0, STATUS_DONE, "read", data);
endtask

task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
  logic [31:0] result;
  reg_access(OP_WRITE, addr, data, STATUS_DONE, "write", result);
endtask

task automatic reg_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
  logic [31:0] data;
  reg_access(OP_READ, addr, 32'd0, STATUS_DONE, what, data);
  check((data & mask) == (value & mask),
        $sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, addr, data, value, mask));
endtask

// access that must be refused while the datapath is held
task automatic reg_refused(input logic [3:0] op, input logic [11:0] addr, input logic [31:0] data, input string what);
  logic [31:0] result;
  reg_access(op, addr, data, STATUS_REFUSED, what, result);
endtask

task automatic reg_read_burst(input logic [11:0] addrs[$], output logic [31:0] data[$]);
  reg_job_op = {};
  reg_job_data = {};
  reg_job_status = {};
  foreach (addrs[index]) begin
    reg_job_op.push_back(OP_READ);
    reg_job_data.push_back(32'd0);
    reg_job_status.push_back(STATUS_DONE);
  end
  reg_job_addr = addrs;
  reg_jobs("burst read");
  data = reg_job_result;
endtask

task automatic reg_write_burst(input logic [11:0] addrs[$], input logic [31:0] data[$]);
  reg_job_op = {};
  reg_job_status = {};
  foreach (addrs[index]) begin
    reg_job_op.push_back(OP_WRITE);
    reg_job_status.push_back(STATUS_DONE);
  end
  reg_job_addr = addrs;
  reg_job_data = data;
  reg_jobs("burst write");
endtask
