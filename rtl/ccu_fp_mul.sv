module ccu_fp_mul #(
  parameter int B_FRACTION_BITS = 11
) (
  input  logic [1:0]  gclk,
  input  logic [19:0] a,
  input  logic [19:0] b,
  output logic [19:0] y
);

  // product
  logic a_zero;
  logic b_zero;
  logic [23:0] product;
  logic signed [9:0] exponent_sum;

  assign a_zero = a[18:11] == 8'd0;
  assign b_zero = b[18:11] == 8'd0;

  // only the top B_FRACTION_BITS of b are read, so that small integers get a narrower multiplier
  assign product = ({1'b1, a[10:0]} * {1'b1, b[10:10-B_FRACTION_BITS+1]}) << (11 - B_FRACTION_BITS);
  assign exponent_sum = $signed({2'b00, a[18:11]}) + $signed({2'b00, b[18:11]}) - 10'sd127;

  // the low product bits are kept only as a sticky bit
  logic sign_q;
  logic zero_q;
  logic signed [9:0] exponent_q;
  logic [23:10] product_q;
  logic low_sticky_q;

  always_ff @(posedge gclk[0]) begin
    sign_q <= a[19] ^ b[19];
    zero_q <= a_zero || b_zero;
    exponent_q <= exponent_sum;
    product_q <= product[23:10];
    low_sticky_q <= product[9:0] != 10'd0;
  end

  // normalize and round
  logic [10:0] fraction;
  logic round_bit;
  logic sticky;
  logic signed [9:0] exponent;
  logic [19:0] result;

  always_comb begin
    if (product_q[23]) begin
      fraction = product_q[22:12];
      round_bit = product_q[11];
      sticky = product_q[10] || low_sticky_q;
      exponent = exponent_q + 10'sd1;
    end else begin
      fraction = product_q[21:11];
      round_bit = product_q[10];
      sticky = low_sticky_q;
      exponent = exponent_q;
    end
  end

  ccu_fp_round u_round (
    .sign        (sign_q),
    .zero        (zero_q),
    .exponent    (exponent),
    .fraction    (fraction),
    .round_up    (round_bit && (sticky || fraction[0])),
    .result      (result)
  );

  always_ff @(posedge gclk[1]) begin
    y <= result;
  end

endmodule
