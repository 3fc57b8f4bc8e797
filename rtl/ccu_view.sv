module ccu_view
  import ccu_pkg::*;
(
  input  logic [5:0]       gclk,
  input  consts_t [1:0]    consts,
  input  logic             bank,
  input  logic [2:0][19:0] d,
  output logic [2:0][19:0] v
);

  for (genvar i = 0; i < 3; i++) begin : g_row
    logic [2:0][19:0] product;
    logic [19:0] partial;
    logic [19:0] last_product;

    // row i of the rotation times d
    for (genvar j = 0; j < 3; j++) begin : g_column
      ccu_fp_mul u_product (
        .gclk (gclk[1:0]),
        .a    (consts[bank].rot[3 * i + j]),
        .b    (d[j]),
        .y    (product[j])
      );
    end

    // (p0 + p1) + p2
    ccu_fp_add u_partial (
      .gclk (gclk[3:2]),
      .a    (product[0]),
      .b    (product[1]),
      .y    (partial)
    );

    ccu_delay #(
      .WIDTH (20),
      .DEPTH (2)
    ) u_last_delay (
      .gclk (gclk[3:2]),
      .d    (product[2]),
      .q    (last_product)
    );

    ccu_fp_add u_sum (
      .gclk (gclk[5:4]),
      .a    (partial),
      .b    (last_product),
      .y    (v[i])
    );
  end

endmodule
