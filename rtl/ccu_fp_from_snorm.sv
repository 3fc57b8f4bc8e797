module ccu_fp_from_snorm (
  input  logic [7:0]  k,
  output logic [19:0] y
);

  // -128 reads as -127
  logic [6:0] magnitude;
  logic [2:0] top;

  assign magnitude = k[7] ? (k == 8'h80 ? 7'd127 : 7'(-k)) : k[6:0];

  always_comb begin
    top = 3'd0;
    for (int i = 0; i < 7; i++) begin
      if (magnitude[i]) begin
        top = 3'(i);
      end
    end
  end

  assign y = magnitude == 7'd0 ? 20'd0
                               : {k[7], 8'd127 + {5'd0, top}, 11'({magnitude, 11'd0} >> top)};

endmodule
