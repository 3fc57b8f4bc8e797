module ccu_fp_less (
  input  logic [19:0] a,
  input  logic [19:0] b,
  output logic        less
);

  // signed integers that order as the values do, with every zero at 0
  logic signed [19:0] a_key;
  logic signed [19:0] b_key;

  assign a_key = a[18:11] == 8'd0 ? 20'sd0 : a[19] ? -$signed({1'b0, a[18:0]}) : $signed({1'b0, a[18:0]});
  assign b_key = b[18:11] == 8'd0 ? 20'sd0 : b[19] ? -$signed({1'b0, b[18:0]}) : $signed({1'b0, b[18:0]});
  assign less = a_key < b_key;

endmodule
