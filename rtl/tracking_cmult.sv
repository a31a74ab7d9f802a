module tracking_cmult (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               issue,
  input  logic [1:0]         tag,
  input  logic [3:0]         exponent,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  output logic               ready,
  output logic               result_valid,
  output logic [1:0]         result_tag,
  output logic signed [24:0] result_re,
  output logic signed [24:0] result_im
);

  localparam logic [1:0] TAG_TP = 2'd1;
  localparam logic [1:0] TAG_SQUARE = 2'd2;

  // partial products in the order rr, ii, ir, ri
  localparam logic [1:0] STEP_RR = 2'd0;
  localparam logic [1:0] STEP_II = 2'd1;
  localparam logic [1:0] STEP_IR = 2'd2;
  localparam logic [1:0] STEP_RI = 2'd3;

  logic               busy;
  logic [1:0]         step;
  logic [1:0]         held_tag;
  logic [3:0]         held_exponent;
  logic signed [15:0] ar;
  logic signed [15:0] ai;
  logic signed [15:0] br;
  logic signed [15:0] bi;

  logic               factor_valid;
  logic               factor_last;
  logic [1:0]         factor_step;
  logic [1:0]         factor_tag;
  logic signed [11:0] factor_a;
  logic signed [11:0] factor_b;

  logic               product_valid;
  logic               product_last;
  logic [1:0]         product_step;
  logic [1:0]         product_tag;
  logic signed [23:0] product;

  logic               last;
  logic [1:0]         step_next;
  logic signed [15:0] a_pick;
  logic signed [15:0] b_pick;
  logic signed [11:0] a_scaled;
  logic signed [11:0] b_scaled;

  // a square needs rr, ii and ri (its im is 2 ri), a soft value rr and ii only
  always_comb begin
    last = (step == STEP_RI);
    step_next = step + 2'd1;
    if (held_tag == TAG_TP && step == STEP_II) begin
      last = 1'b1;
    end
    if (held_tag == TAG_SQUARE && step == STEP_II) begin
      step_next = STEP_RI;
    end
  end

  assign ready = !busy || last;

  always_comb begin
    case (step)
      STEP_RR: begin
        a_pick = ar;
        b_pick = br;
      end
      STEP_II: begin
        a_pick = ai;
        b_pick = bi;
      end
      STEP_IR: begin
        a_pick = ai;
        b_pick = br;
      end
      default: begin
        a_pick = ar;
        b_pick = bi;
      end
    endcase
  end

  tracking_scale u_scale_a (.value(a_pick), .exponent(held_exponent), .scaled(a_scaled));
  tracking_scale u_scale_b (.value(b_pick), .exponent(held_exponent), .scaled(b_scaled));

  // step count and valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= STEP_RR;
      factor_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      if (issue) begin
        busy <= 1'b1;
        step <= STEP_RR;
      end else if (busy) begin
        busy <= !last;
        step <= step_next;
      end
      factor_valid <= busy;
      product_valid <= factor_valid;
    end
  end

  // operands
  logic operand_clk;

  vimba_clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (issue),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_tag <= 2'd0;
      held_exponent <= 4'd0;
      ar <= '0;
      ai <= '0;
      br <= '0;
      bi <= '0;
    end else begin
      held_tag <= tag;
      held_exponent <= exponent;
      ar <= a_re;
      ai <= a_im;
      br <= b_re;
      bi <= b_im;
    end
  end

  // scaled factors and real product, each stage clocked only behind a valid one
  logic factor_clk;
  logic product_clk;

  vimba_clock_gate u_factor_gate (
    .clk        (clk),
    .enable     (busy),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (factor_clk)
  );

  vimba_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (factor_valid),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (product_clk)
  );

  always_ff @(posedge factor_clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_last <= 1'b0;
      factor_step <= 2'd0;
      factor_tag <= 2'd0;
      factor_a <= '0;
      factor_b <= '0;
    end else begin
      factor_last <= last;
      factor_step <= step;
      factor_tag <= held_tag;
      factor_a <= a_scaled;
      factor_b <= b_scaled;
    end
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_last <= 1'b0;
      product_step <= 2'd0;
      product_tag <= 2'd0;
      product <= '0;
    end else begin
      product_last <= factor_last;
      product_step <= factor_step;
      product_tag <= factor_tag;
      product <= factor_a * factor_b;
    end
  end

  // sums, a * b for a square and a * conj(b) otherwise, with one adder for ii and ri
  logic               negate;
  logic signed [24:0] partial_base;
  logic signed [24:0] partial_sum;

  assign negate = (product_step == STEP_II) == (product_tag == TAG_SQUARE);
  assign partial_base = (product_step == STEP_II) ? result_re : result_im;
  assign partial_sum = partial_base + (25'(product) ^ {25{negate}}) + 25'(negate);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_tag <= 2'd0;
    end else begin
      result_valid <= product_valid && product_last;
      result_tag <= product_tag;
    end
  end

  // rr and ii go to the real part, ir and ri to the imaginary part
  logic result_re_clk;
  logic result_im_clk;

  vimba_clock_gate u_result_re_gate (
    .clk        (clk),
    .enable     (product_valid && (product_step == STEP_RR || product_step == STEP_II)),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (result_re_clk)
  );

  vimba_clock_gate u_result_im_gate (
    .clk        (clk),
    .enable     (product_valid && (product_step == STEP_IR || product_step == STEP_RI)),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .clk_gated  (result_im_clk)
  );

  always_ff @(posedge result_re_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_re <= '0;
    end else begin
      result_re <= (product_step == STEP_RR) ? 25'(product) : partial_sum;
    end
  end

  always_ff @(posedge result_im_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_im <= '0;
    end else if (product_step == STEP_IR) begin
      result_im <= 25'(product);
    end else begin
      result_im <= (product_tag == TAG_SQUARE) ? {product, 1'b0} : partial_sum;
    end
  end

endmodule
