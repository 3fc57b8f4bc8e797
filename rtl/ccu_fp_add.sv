module ccu_fp_add (
  input  logic [1:0]  gclk,
  input  logic [19:0] a,
  input  logic [19:0] b,
  output logic [19:0] y
);

  // order by magnitude
  logic [18:0] a_magnitude;
  logic [18:0] b_magnitude;
  logic a_larger;
  logic [19:0] larger;
  logic [18:0] smaller_magnitude;

  assign a_magnitude = a[18:11] == 8'd0 ? 19'd0 : a[18:0];
  assign b_magnitude = b[18:11] == 8'd0 ? 19'd0 : b[18:0];
  assign a_larger = a_magnitude >= b_magnitude;
  assign larger = a_larger ? {a[19], a_magnitude} : {b[19], b_magnitude};
  assign smaller_magnitude = a_larger ? b_magnitude : a_magnitude;

  // align the smaller operand, keeping guard, round and sticky bits
  logic [11:0] larger_significand;
  logic [11:0] smaller_significand;
  logic [7:0] distance;
  logic [14:0] shifted;
  logic [14:0] lost;
  logic [14:0] aligned;

  assign larger_significand = {larger[18:11] != 8'd0, larger[10:0]};
  assign smaller_significand = {smaller_magnitude[18:11] != 8'd0, smaller_magnitude[10:0]};
  assign distance = larger[18:11] - smaller_magnitude[18:11];

  always_comb begin
    if (distance > 8'd14) begin
      shifted = '0;
      lost = {smaller_significand, 3'b000};
    end else begin
      shifted = {smaller_significand, 3'b000} >> distance;
      lost = {smaller_significand, 3'b000} << (5'd15 - distance[4:0]);
    end
    aligned = {shifted[14:1], shifted[0] || lost != 15'd0};
  end

  // add or subtract
  logic [15:0] sum;

  assign sum = a[19] == b[19] ? {1'b0, larger_significand, 3'b000} + {1'b0, aligned}
                              : {1'b0, larger_significand, 3'b000} - {1'b0, aligned};

  logic sign_q;
  logic [7:0] exponent_q;
  logic [15:0] sum_q;

  always_ff @(posedge gclk[0]) begin
    sign_q <= larger[19];
    exponent_q <= larger[18:11];
    sum_q <= sum;
  end

  // normalize
  logic [3:0] leading_zeros;
  logic [14:0] normalized;
  logic signed [9:0] exponent;

  always_comb begin
    leading_zeros = 4'd15;
    for (int i = 0; i < 16; i++) begin
      if (sum_q[i]) begin
        leading_zeros = 4'(15 - i);
      end
    end
  end

  assign normalized = 15'(sum_q << leading_zeros);
  assign exponent = $signed({2'b00, exponent_q}) + 10'sd1 - $signed({6'd0, leading_zeros});

  // round
  logic [19:0] result;

  ccu_fp_round u_round (
    .sign        (sign_q),
    .zero        (sum_q == 16'd0),
    .exponent    (exponent),
    .fraction    (normalized[14:4]),
    .round_up    (normalized[3] && (normalized[2:0] != 3'd0 || normalized[4])),
    .result      (result)
  );

  always_ff @(posedge gclk[1]) begin
    y <= result;
  end

endmodule
