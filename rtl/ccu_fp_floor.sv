module ccu_fp_floor (
  input  logic [19:0]        x,
  output logic signed [13:0] y
);

  logic signed [9:0] power;
  logic [11:0] significand;
  logic [12:0] magnitude;
  logic inexact;

  assign power = $signed({2'b00, x[18:11]}) - 10'sd127;
  assign significand = {1'b1, x[10:0]};

  // magnitudes of 2^12 and more saturate, beyond every level size
  always_comb begin
    if (x[18:11] == 8'd0) begin
      magnitude = '0;
      inexact = 1'b0;
    end else if (power > 10'sd11) begin
      magnitude = 13'd4096;
      inexact = 1'b0;
    end else if (power < 10'sd0) begin
      magnitude = '0;
      inexact = 1'b1;
    end else begin
      magnitude = {1'b0, significand >> (4'd11 - power[3:0])};
      inexact = 12'(significand << (power[3:0] + 4'd1)) != 12'd0;
    end
  end

  assign y = x[19] ? -$signed({1'b0, magnitude + {12'd0, inexact}}) : $signed({1'b0, magnitude});

endmodule
