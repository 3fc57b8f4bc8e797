module ccu_fp_round (
  input  logic              sign,
  input  logic              zero,
  input  logic signed [9:0] exponent,
  input  logic [10:0]       fraction,
  input  logic              round_up,
  output logic [19:0]       result
);

  logic carry;
  logic [10:0] rounded;
  logic signed [9:0] exponent_rounded;

  assign {carry, rounded} = {1'b0, fraction} + {11'd0, round_up};
  assign exponent_rounded = exponent + {9'd0, carry};

  // flush below 2^-126, saturate above the largest finite value
  always_comb begin
    if (zero || exponent_rounded < 10'sd1) begin
      result = '0;
    end else if (exponent_rounded > 10'sd254) begin
      result = {sign, 8'd254, 11'h7ff};
    end else begin
      result = {sign, exponent_rounded[7:0], rounded};
    end
  end

endmodule
