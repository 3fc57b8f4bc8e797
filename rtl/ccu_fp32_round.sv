module ccu_fp32_round (
  input  logic        gclk,
  input  logic [31:0] x,
  output logic [19:0] y
);

  // infinity and NaN read as the largest finite magnitude, denormals as zero
  logic [30:0] magnitude;

  assign magnitude = x[30:23] == 8'd255 ? {8'd254, 23'h7fffff} : x[30:0];

  logic [19:0] result;

  ccu_fp_round u_round (
    .sign        (x[31]),
    .zero        (magnitude[30:23] == 8'd0),
    .exponent    ($signed({2'b00, magnitude[30:23]})),
    .fraction    (magnitude[22:12]),
    .round_up    (magnitude[11] && (magnitude[10:0] != 11'd0 || magnitude[12])),
    .result      (result)
  );

  always_ff @(posedge gclk) begin
    y <= result;
  end

endmodule
