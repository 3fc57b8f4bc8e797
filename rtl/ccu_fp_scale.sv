module ccu_fp_scale #(
  parameter int DOWN = 8
) (
  input  logic [19:0] x,
  output logic [19:0] y
);

  logic signed [9:0] exponent;

  assign exponent = $signed({2'b00, x[18:11]}) - 10'(DOWN);

  // exact unless the result falls below 2^-126
  always_comb begin
    if (x[18:11] == 8'd0 || exponent < 10'sd1) begin
      y = '0;
    end else begin
      y = {x[19], exponent[7:0], x[10:0]};
    end
  end

endmodule
