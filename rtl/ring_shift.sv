module ring_shift (
  input  logic        ring_clk,
  input  logic        rst_ring_n,
  input  logic        ring_frame,
  input  logic        ring_in,
  output logic        ring_out,

  output logic        register_write,
  output logic [3:0]  register_addr,
  output logic [31:0] register_data,
  input  logic [31:0] register_read_data,

  output logic        request_toggle,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_data,
  input  logic        answer_toggle,
  input  logic        answer_refused,
  input  logic [31:0] answer_data
);

  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] STATUS_DONE = 4'hA;
  localparam logic [3:0] STATUS_DISCARDED = 4'hE;

  logic [55:0] shift;
  logic [5:0]  count;
  logic        wrapped;
  logic        in_frame;
  logic        seal;
  logic        pending;
  logic        answer_sync;
  logic        answer_seen;
  logic [7:0]  crc;

  // command fields
  logic [3:0]  op;
  logic [11:0] addr;
  logic [31:0] data;

  assign op = shift[55:52];
  assign addr = shift[51:40];
  assign data = shift[39:8];

  // one tree checks a command and seals a response
  ring_crc u_crc (
    .data(shift[55:8]),
    .crc (crc)
  );

  // frame end and check
  logic frame_end;
  logic accepted;
  logic is_write;
  logic is_read;
  logic remote;

  assign frame_end = in_frame & ~ring_frame;
  assign accepted = wrapped & (count == 6'd0) & (crc == shift[7:0]);
  assign is_write = op == OP_WRITE;
  assign is_read = op == OP_READ;
  assign remote = (is_write | is_read) & (addr[11:4] != 8'h00);

  assign register_write = frame_end & accepted & is_write & ~remote;
  assign register_addr = addr[3:0];
  assign register_data = data;

  // response of a local command
  logic [31:0] local_data;

  always_comb begin
    local_data = 32'd0;
    if (is_write) begin
      local_data = data;
    end else if (is_read) begin
      local_data = register_read_data;
    end
  end

  // answer from the bridge
  vimba_sync u_answer_sync (
    .clk  (ring_clk),
    .rst_n(rst_ring_n),
    .d    (answer_toggle),
    .q    (answer_sync)
  );

  logic answer_load;

  assign answer_load = pending & (answer_sync ^ answer_seen) & ~ring_frame;

  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      answer_seen <= 1'b0;
    end else begin
      answer_seen <= answer_sync;
    end
  end

  // frame state
  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      count    <= 6'd0;
      wrapped  <= 1'b0;
      in_frame <= 1'b0;
    end else if (ring_frame) begin
      count    <= (count == 6'd55) ? 6'd0 : count + 6'd1;
      wrapped  <= wrapped | (count == 6'd55);
      in_frame <= 1'b1;
    end else if (in_frame) begin
      count    <= 6'd0;
      wrapped  <= 1'b0;
      in_frame <= 1'b0;
    end
  end

  // request to the bridge; the shift register holds the command until the answer
  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      request_toggle <= 1'b0;
      pending        <= 1'b0;
    end else if (ring_frame) begin
      pending <= 1'b0;
    end else if (frame_end && accepted && remote) begin
      request_toggle <= ~request_toggle;
      pending        <= 1'b1;
    end else if (answer_load) begin
      pending <= 1'b0;
    end
  end

  assign request_write = shift[52];
  assign request_addr = addr;
  assign request_data = data;

  // shift, load the response, then fill in its check field
  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      shift <= 56'd0;
      seal  <= 1'b0;
    end else if (ring_frame) begin
      shift <= {shift[54:0], ring_in};
      seal  <= 1'b0;
    end else if (frame_end && !accepted) begin
      shift[55:8] <= {STATUS_DISCARDED, 44'd0};
      seal        <= 1'b1;
    end else if (frame_end && !remote) begin
      shift[55:8] <= {STATUS_DONE, addr, local_data};
      seal        <= 1'b1;
    end else if (answer_load) begin
      // status 0xA, or 0xB when refused
      shift[55:8] <= {3'b101, answer_refused, addr, answer_data};
      seal        <= 1'b1;
    end else if (seal) begin
      shift[7:0] <= crc;
      seal       <= 1'b0;
    end
  end

  assign ring_out = shift[55];

endmodule
