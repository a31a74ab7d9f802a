module cordic_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic               start = 1'b0;
  logic signed [29:0] x_in = '0;
  logic signed [29:0] y_in = '0;
  logic               done;
  logic signed [15:0] angle;
  logic signed [11:0] x_norm;
  logic signed [11:0] y_norm;

  tracking_cordic dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(1'b0),
    .start    (start),
    .x_in     (x_in),
    .y_in     (y_in),
    .done     (done),
    .angle    (angle),
    .x_norm   (x_norm),
    .y_norm   (y_norm)
  );

  // each line: x, y and the model's angle, 16 bits of each word
  logic [95:0] vectors[1024];
  int count;
  int failures = 0;

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors");
    for (int index = 0; index < 1024; index++) vectors[index] = 'x;
    $readmemh(path, vectors);
    count = 0;
    while (count < 1024 && !$isunknown(vectors[count])) count++;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      x_in = vectors[index][95:66];
      y_in = vectors[index][63:34];
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      while (!done) @(negedge clk);
      if (angle !== vectors[index][15:0]) begin
        failures++;
        $display("MISMATCH vector %0d: x %0d y %0d angle %0d, model %0d", index, x_in, y_in, angle,
                 $signed(vectors[index][15:0]));
      end
    end
    $display("cordic_tb: %0d vectors, %0d failed", count, failures);
    if (failures != 0) $error("cordic angles differ from the model");
    $finish;
  end

endmodule
