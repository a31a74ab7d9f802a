module tracking_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               start,
  input  logic signed [29:0] x_in,
  input  logic signed [29:0] y_in,
  output logic               done,
  output logic signed [15:0] angle,
  output logic signed [11:0] x_norm,
  output logic signed [11:0] y_norm
);

  localparam logic [15:0] ATAN [16] = '{16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
                                        16'd163, 16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1,
                                        16'd0, 16'd0};

  typedef enum logic [1:0] {
    IDLE,
    NORMALIZE,
    ROTATE
  } state_t;

  state_t             state;
  logic signed [29:0] x_wide;
  logic signed [29:0] y_wide;
  logic signed [20:0] x;
  logic signed [20:0] y;
  logic [3:0]         step;
  logic               zero;

  logic               fits;
  logic signed [20:0] x_start;
  logic signed [20:0] y_start;
  logic signed [20:0] x_shifted;
  logic signed [20:0] y_shifted;

  assign fits = (x_wide[29:11] == {19{x_wide[11]}}) && (y_wide[29:11] == {19{y_wide[11]}});
  assign x_start = {{3{x_wide[11]}}, x_wide[11:0], 6'd0};
  assign y_start = {{3{y_wide[11]}}, y_wide[11:0], 6'd0};
  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= NORMALIZE;
          end
        end

        // shift until both components fit 12 bits
        NORMALIZE: begin
          if (fits) begin
            step <= 4'd0;
            state <= ROTATE;
          end
        end

        ROTATE: begin
          if (step == 4'd13) begin
            done <= 1'b1;
            state <= IDLE;
          end else begin
            step <= step + 4'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  logic wide_clk;
  logic normalized_clk;
  logic rotate_clk;

  vimba_clock_gate u_wide_gate (
    .clk        (clk),
    .enable     ((state == IDLE && start) || (state == NORMALIZE && !fits)),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (wide_clk)
  );

  vimba_clock_gate u_normalized_gate (
    .clk        (clk),
    .enable     (state == NORMALIZE && fits),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (normalized_clk)
  );

  vimba_clock_gate u_rotate_gate (
    .clk        (clk),
    .enable     ((state == NORMALIZE && fits) || state == ROTATE),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (rotate_clk)
  );

  // input vector, then its halvings
  always_ff @(posedge wide_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_wide <= '0;
      y_wide <= '0;
    end else if (state == IDLE) begin
      x_wide <= x_in;
      y_wide <= y_in;
    end else begin
      x_wide <= x_wide >>> 1;
      y_wide <= y_wide >>> 1;
    end
  end

  always_ff @(posedge normalized_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_norm <= '0;
      y_norm <= '0;
    end else begin
      x_norm <= x_wide[11:0];
      y_norm <= y_wide[11:0];
    end
  end

  // start in the right half plane, then one rotation a cycle. The zero
  // vector has no angle, and it gives 0 instead of the sum of the steps.
  always_ff @(posedge rotate_clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      zero <= 1'b0;
      angle <= '0;
    end else if (state == ROTATE) begin
      x <= x + (y_shifted ^ {21{y[20]}}) + 21'(y[20]);
      y <= y + (x_shifted ^ {21{!y[20]}}) + 21'(!y[20]);
      if (!zero) begin
        angle <= angle + (ATAN[step] ^ {16{y[20]}}) + 16'(y[20]);
      end
    end else if (x_wide[11]) begin
      x <= -x_start;
      y <= -y_start;
      zero <= 1'b0;
      angle <= 16'h8000;
    end else begin
      x <= x_start;
      y <= y_start;
      zero <= (x_wide[11:0] == 12'd0) && (y_wide[11:0] == 12'd0);
      angle <= 16'd0;
    end
  end

endmodule
