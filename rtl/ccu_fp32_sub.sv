module ccu_fp32_sub (
  input  logic [1:0]  gclk,
  input  logic [31:0] p,
  input  logic [31:0] q,
  output logic [19:0] y
);

  // infinity and NaN read as the largest finite magnitude, denormals as zero
  logic [30:0] p_magnitude;
  logic [30:0] q_magnitude;

  always_comb begin
    p_magnitude = p[30:0];
    q_magnitude = q[30:0];
    if (p[30:23] == 8'd0) begin
      p_magnitude = '0;
    end else if (p[30:23] == 8'd255) begin
      p_magnitude = {8'd254, 23'h7fffff};
    end
    if (q[30:23] == 8'd0) begin
      q_magnitude = '0;
    end else if (q[30:23] == 8'd255) begin
      q_magnitude = {8'd254, 23'h7fffff};
    end
  end

  // order by magnitude
  logic p_larger;
  logic [30:0] larger_magnitude;
  logic [30:0] smaller_magnitude;
  logic larger_sign;

  assign p_larger = p_magnitude >= q_magnitude;
  assign larger_magnitude = p_larger ? p_magnitude : q_magnitude;
  assign smaller_magnitude = p_larger ? q_magnitude : p_magnitude;
  assign larger_sign = p_larger ? p[31] : !q[31];

  // align the smaller operand, keeping guard, round and sticky bits
  logic [23:0] larger_significand;
  logic [23:0] smaller_significand;
  logic [7:0] distance;
  logic [26:0] shifted;
  logic [26:0] lost;
  logic [26:0] aligned;

  assign larger_significand = {larger_magnitude[30:23] != 8'd0, larger_magnitude[22:0]};
  assign smaller_significand = {smaller_magnitude[30:23] != 8'd0, smaller_magnitude[22:0]};
  assign distance = larger_magnitude[30:23] - smaller_magnitude[30:23];

  always_comb begin
    if (distance > 8'd26) begin
      shifted = '0;
      lost = {smaller_significand, 3'b000};
    end else begin
      shifted = {smaller_significand, 3'b000} >> distance;
      lost = {smaller_significand, 3'b000} << (5'd27 - distance[4:0]);
    end
    aligned = {shifted[26:1], shifted[0] || lost != 27'd0};
  end

  // add or subtract
  logic [27:0] sum;

  assign sum = p[31] != q[31] ? {1'b0, larger_significand, 3'b000} + {1'b0, aligned}
                              : {1'b0, larger_significand, 3'b000} - {1'b0, aligned};

  logic sign_q;
  logic [7:0] exponent_q;
  logic [27:0] sum_q;

  always_ff @(posedge gclk[0]) begin
    sign_q <= larger_sign;
    exponent_q <= larger_magnitude[30:23];
    sum_q <= sum;
  end

  // normalize
  logic [4:0] leading_zeros;
  logic [26:0] normalized;
  logic signed [9:0] exponent;

  always_comb begin
    leading_zeros = 5'd27;
    for (int i = 0; i < 28; i++) begin
      if (sum_q[i]) begin
        leading_zeros = 5'(27 - i);
      end
    end
  end

  assign normalized = 27'(sum_q << leading_zeros);
  assign exponent = $signed({2'b00, exponent_q}) + 10'sd1 - $signed({5'd0, leading_zeros});

  // round to the 20-bit format
  logic [19:0] result;

  ccu_fp_round u_round (
    .sign        (sign_q),
    .zero        (sum_q == 28'd0),
    .exponent    (exponent),
    .fraction    (normalized[26:16]),
    .round_up    (normalized[15] && (normalized[14:0] != 15'd0 || normalized[16])),
    .result      (result)
  );

  always_ff @(posedge gclk[1]) begin
    y <= result;
  end

endmodule
