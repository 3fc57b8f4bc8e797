module tb_primitives;

  logic clk;

  initial clk = 1'b0;
  always #5 clk = !clk;

  logic [31:0] a;
  logic [31:0] b;
  logic [19:0] add_y;
  logic [19:0] mul_y;
  logic [19:0] mul_integer_y;
  logic [19:0] recip_y;
  logic [19:0] sqrt_y;
  logic [19:0] fp32_round_y;
  logic [19:0] fp32_sub_y;

  ccu_fp_add u_add (
    .gclk ({2{clk}}),
    .a    (a[19:0]),
    .b    (b[19:0]),
    .y    (add_y)
  );

  ccu_fp_mul u_mul (
    .gclk ({2{clk}}),
    .a    (a[19:0]),
    .b    (b[19:0]),
    .y    (mul_y)
  );

  ccu_fp_mul #(
    .B_FRACTION_BITS (6)
  ) u_mul_integer (
    .gclk ({2{clk}}),
    .a    (a[19:0]),
    .b    (b[19:0]),
    .y    (mul_integer_y)
  );

  ccu_fp_recip u_recip (
    .gclk ({3{clk}}),
    .x    (a[19:0]),
    .y    (recip_y)
  );

  ccu_fp_sqrt u_sqrt (
    .gclk ({3{clk}}),
    .x    (a[19:0]),
    .y    (sqrt_y)
  );

  ccu_fp32_round u_fp32_round (
    .gclk (clk),
    .x    (a),
    .y    (fp32_round_y)
  );

  ccu_fp32_sub u_fp32_sub (
    .gclk ({2{clk}}),
    .p    (a),
    .q    (b),
    .y    (fp32_sub_y)
  );

  logic [83:0] vectors [1 << 20];
  string operation;
  string path;
  int count;
  int latency;
  int failures;
  logic [19:0] actual;

  always_comb begin
    case (operation)
      "add": actual = add_y;
      "mul": actual = mul_y;
      "mul_integer": actual = mul_integer_y;
      "recip": actual = recip_y;
      "sqrt": actual = sqrt_y;
      "fp32_round": actual = fp32_round_y;
      default: actual = fp32_sub_y;
    endcase
  end

  initial begin
    if (!$value$plusargs("op=%s", operation) || !$value$plusargs("vectors=%s", path)
        || !$value$plusargs("count=%d", count)) begin
      $fatal(1, "usage: +op=NAME +vectors=FILE +count=N");
    end
    case (operation)
      "recip", "sqrt": latency = 3;
      "fp32_round": latency = 1;
      "add", "mul", "mul_integer", "fp32_sub": latency = 2;
      default: $fatal(1, "unknown operation %s", operation);
    endcase
    $readmemh(path, vectors, 0, count - 1);
    failures = 0;

    for (int k = 0; k < count + latency; k++) begin
      @(negedge clk);
      if (k >= latency) begin
        if (actual !== vectors[k - latency][19:0]) begin
          failures++;
          if (failures <= 10) begin
            $display("MISMATCH %s a=%08h b=%08h expected=%05h actual=%05h", operation,
                     vectors[k - latency][83:52], vectors[k - latency][51:20],
                     vectors[k - latency][19:0], actual);
          end
        end
      end
      if (k < count) begin
        a = vectors[k][83:52];
        b = vectors[k][51:20];
      end
    end

    $display("%s: %0d passed, %0d failed", operation, count - failures, failures);
    $finish;
  end

endmodule
