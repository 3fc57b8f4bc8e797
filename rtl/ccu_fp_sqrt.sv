module ccu_fp_sqrt (
  input  logic [2:0]  gclk,
  input  logic [19:0] x,
  output logic [19:0] y
);

  // square root at 33 points of [1, 2] and of [2, 4], in units of 2^-15
  function automatic logic [16:0] table_point(longint odd, longint i);
    longint value;
    longint root;
    value = (32 + i) << (25 + odd);
    root = 0;
    for (int b = 16; b >= 0; b--) begin
      if ((root + (longint'(1) << b)) * (root + (longint'(1) << b)) <= value) begin
        root = root + (longint'(1) << b);
      end
    end
    if (root * root + root < value) begin
      root = root + 1;
    end
    return 17'(root);
  endfunction

  logic [16:0] base_table [64];
  logic [9:0] slope_table [64];

  for (genvar i = 0; i < 64; i++) begin : g_table
    assign base_table[i] = table_point(i / 32, i % 32);
    assign slope_table[i] = 10'(table_point(i / 32, i % 32 + 1) - table_point(i / 32, i % 32));
  end

  // an odd unbiased exponent moves one factor of two into the significand
  logic odd;
  logic [5:0] index;
  logic [9:0] step;
  logic [10:0] estimate;

  assign odd = !x[11];
  assign index = {odd, x[10:6]};
  assign step = 10'(({6'd0, slope_table[index]} * x[5:0]) >> 6);
  assign estimate = 11'((base_table[index] + {7'd0, step}) >> 4);

  logic zero_q;
  logic odd_q;
  logic [7:0] exponent_q;
  logic [10:0] fraction_q;
  logic [10:0] estimate_q;

  always_ff @(posedge gclk[0]) begin
    zero_q <= x[19] || x[18:11] == 8'd0;
    odd_q <= odd;
    exponent_q <= 8'(({1'b0, x[18:11]} + 9'd127) >> 1);
    fraction_q <= x[10:0];
    estimate_q <= estimate;
  end

  // round up when the midpoint above the estimate squares to less than the operand
  logic [25:0] scaled;
  logic round_up;

  assign scaled = odd_q ? {1'b1, fraction_q, 14'd0} : {1'b0, 1'b1, fraction_q, 13'd0};
  assign round_up = {1'b1, estimate_q, 1'b1} * {1'b1, estimate_q, 1'b1} < scaled;

  logic zero_qq;
  logic [7:0] exponent_qq;
  logic [10:0] estimate_qq;
  logic round_up_qq;

  always_ff @(posedge gclk[1]) begin
    zero_qq <= zero_q;
    exponent_qq <= exponent_q;
    estimate_qq <= estimate_q;
    round_up_qq <= round_up;
  end

  // negative inputs give zero
  logic [19:0] result;

  ccu_fp_round u_round (
    .sign        (1'b0),
    .zero        (zero_qq),
    .exponent    ($signed({2'b00, exponent_qq})),
    .fraction    (estimate_qq),
    .round_up    (round_up_qq),
    .result      (result)
  );

  always_ff @(posedge gclk[2]) begin
    y <= result;
  end

endmodule
