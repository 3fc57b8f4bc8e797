module ccu_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic [DEPTH-1:0] gclk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar k = 0; k < DEPTH; k++) begin : g_stage
    logic [WIDTH-1:0] value;

    if (k == 0) begin : g_first
      always_ff @(posedge gclk[k]) begin
        value <= d;
      end
    end else begin : g_next
      always_ff @(posedge gclk[k]) begin
        value <= g_stage[k - 1].value;
      end
    end
  end

  assign q = g_stage[DEPTH - 1].value;

endmodule
