module ccu_fp_recip (
  input  logic [2:0]  gclk,
  input  logic [19:0] x,
  output logic [19:0] y
);

  // 1/x at 65 points of [1, 2], in units of 2^-16
  function automatic logic [16:0] table_point(int i);
    return 17'((4194304 + (64 + i) / 2) / (64 + i));
  endfunction

  logic [16:0] base_table [64];
  logic [9:0] slope_table [64];

  for (genvar i = 0; i < 64; i++) begin : g_table
    assign base_table[i] = table_point(i);
    assign slope_table[i] = 10'(table_point(i) - table_point(i + 1));
  end

  // interpolate an estimate within half a result ulp
  logic [9:0] step;
  logic [10:0] estimate;

  assign step = 10'(({5'd0, slope_table[x[10:5]]} * x[4:0]) >> 5);
  assign estimate = 11'((base_table[x[10:5]] - {7'd0, step}) >> 4);

  logic sign_q;
  logic zero_q;
  logic [7:0] exponent_q;
  logic [10:0] fraction_q;
  logic [10:0] estimate_q;

  always_ff @(posedge gclk[0]) begin
    sign_q <= x[19];
    zero_q <= x[18:11] == 8'd0;
    exponent_q <= x[18:11];
    fraction_q <= x[10:0];
    estimate_q <= estimate;
  end

  // round up when x times the midpoint above the estimate is below 1
  logic round_up;

  assign round_up = {1'b1, fraction_q} * {1'b1, estimate_q, 1'b1} < 25'd16777216;

  logic sign_qq;
  logic zero_qq;
  logic [7:0] exponent_qq;
  logic exact_qq;
  logic [10:0] estimate_qq;
  logic round_up_qq;

  always_ff @(posedge gclk[1]) begin
    sign_qq <= sign_q;
    zero_qq <= zero_q;
    exponent_qq <= exponent_q;
    exact_qq <= fraction_q == 11'd0;
    estimate_qq <= estimate_q;
    round_up_qq <= round_up;
  end

  // 1/0 gets exponent 255, so that the rounding saturates it
  logic signed [9:0] exponent;
  logic [19:0] result;

  always_comb begin
    if (zero_qq) begin
      exponent = 10'sd255;
    end else if (exact_qq) begin
      exponent = 10'sd254 - $signed({2'b00, exponent_qq});
    end else begin
      exponent = 10'sd253 - $signed({2'b00, exponent_qq});
    end
  end

  ccu_fp_round u_round (
    .sign        (sign_qq && !zero_qq),
    .zero        (1'b0),
    .exponent    (exponent),
    .fraction    (exact_qq ? 11'd0 : estimate_qq),
    .round_up    (round_up_qq && !exact_qq),
    .result      (result)
  );

  always_ff @(posedge gclk[2]) begin
    y <= result;
  end

endmodule
