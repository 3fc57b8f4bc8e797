module ccu_cone (
  input  logic [15:0]      gclk,
  input  logic [2:0][7:0]  axis,
  input  logic [7:0]       cutoff,
  input  logic [2:0][19:0] d,
  input  logic [19:0]      r,
  output logic [19:0]      rw,
  output logic             cull
);

  localparam logic [19:0] SEVEN_BITS = 20'h42fe0;

  // axis as integers
  logic [2:0][7:0] axis_late;
  logic [2:0][19:0] k_value;
  logic [2:0][19:0] k;

  ccu_delay #(
    .WIDTH (24),
    .DEPTH (1)
  ) u_axis_delay (
    .gclk (gclk[0]),
    .d    (axis),
    .q    (axis_late)
  );

  for (genvar i = 0; i < 3; i++) begin : g_axis
    ccu_fp_from_snorm u_convert (
      .k (axis_late[i]),
      .y (k_value[i])
    );
  end

  always_ff @(posedge gclk[1]) begin
    k <= k_value;
  end

  // extent of d and r
  logic [19:0] e_xy;
  logic [19:0] e_zr;
  logic [19:0] e;
  logic [19:0] g_value;
  logic [19:0] g;
  logic [19:0] r_late;

  ccu_fp_add u_e_xy (
    .gclk (gclk[3:2]),
    .a    ({1'b0, d[0][18:0]}),
    .b    ({1'b0, d[1][18:0]}),
    .y    (e_xy)
  );

  ccu_fp_add u_e_zr (
    .gclk (gclk[3:2]),
    .a    ({1'b0, d[2][18:0]}),
    .b    (r),
    .y    (e_zr)
  );

  ccu_fp_add u_e (
    .gclk (gclk[5:4]),
    .a    (e_xy),
    .b    (e_zr),
    .y    (e)
  );

  ccu_fp_scale #(
    .DOWN (8)
  ) u_g (
    .x (e),
    .y (g_value)
  );

  always_ff @(posedge gclk[6]) begin
    g <= g_value;
  end

  // widened radius
  ccu_delay #(
    .WIDTH (20),
    .DEPTH (5)
  ) u_r_delay (
    .gclk (gclk[6:2]),
    .d    (r),
    .q    (r_late)
  );

  ccu_fp_add u_rw (
    .gclk (gclk[8:7]),
    .a    (r_late),
    .b    (g),
    .y    (rw)
  );

  // s = dot(k, d)
  logic [2:0][19:0] kd;
  logic [19:0] kd_xy;
  logic [19:0] kd_z;
  logic [19:0] s;

  // integers up to 127 have six fraction bits
  for (genvar i = 0; i < 3; i++) begin : g_kd
    ccu_fp_mul #(
      .B_FRACTION_BITS (6)
    ) u_kd (
      .gclk (gclk[3:2]),
      .a    (d[i]),
      .b    (k[i]),
      .y    (kd[i])
    );
  end

  ccu_fp_add u_kd_xy (
    .gclk (gclk[5:4]),
    .a    (kd[0]),
    .b    (kd[1]),
    .y    (kd_xy)
  );

  ccu_delay #(
    .WIDTH (20),
    .DEPTH (2)
  ) u_kd_z_delay (
    .gclk (gclk[5:4]),
    .d    (kd[2]),
    .q    (kd_z)
  );

  ccu_fp_add u_s (
    .gclk (gclk[7:6]),
    .a    (kd_xy),
    .b    (kd_z),
    .y    (s)
  );

  // dd = dot(d, d)
  logic [2:0][19:0] square;
  logic [19:0] dd_xy;
  logic [19:0] square_z;
  logic [19:0] dd;

  for (genvar i = 0; i < 3; i++) begin : g_square
    ccu_fp_mul u_square (
      .gclk (gclk[3:2]),
      .a    (d[i]),
      .b    (d[i]),
      .y    (square[i])
    );
  end

  ccu_fp_add u_dd_xy (
    .gclk (gclk[5:4]),
    .a    (square[0]),
    .b    (square[1]),
    .y    (dd_xy)
  );

  ccu_delay #(
    .WIDTH (20),
    .DEPTH (2)
  ) u_square_z_delay (
    .gclk (gclk[5:4]),
    .d    (square[2]),
    .q    (square_z)
  );

  ccu_fp_add u_dd (
    .gclk (gclk[7:6]),
    .a    (dd_xy),
    .b    (square_z),
    .y    (dd)
  );

  // cutoff squared
  logic [7:0] cutoff_late;
  logic [19:0] kc_value;
  logic [19:0] kc;
  logic kc_negative;
  logic kc_zero;
  logic [19:0] kc_square;

  ccu_delay #(
    .WIDTH (8),
    .DEPTH (5)
  ) u_cutoff_delay (
    .gclk (gclk[4:0]),
    .d    (cutoff),
    .q    (cutoff_late)
  );

  ccu_fp_from_snorm u_kc (
    .k (cutoff_late),
    .y (kc_value)
  );

  always_ff @(posedge gclk[5]) begin
    kc <= kc_value;
    kc_negative <= cutoff_late[7];
    kc_zero <= cutoff_late == 8'd0;
  end

  ccu_fp_mul #(
    .B_FRACTION_BITS (6)
  ) u_kc_square (
    .gclk (gclk[7:6]),
    .a    (kc),
    .b    (kc),
    .y    (kc_square)
  );

  // cd = kc^2 dd
  logic [19:0] cd;

  ccu_fp_mul u_cd (
    .gclk (gclk[9:8]),
    .a    (kc_square),
    .b    (dd),
    .y    (cd)
  );

  // a = s - 127 rw
  logic [19:0] rw_scaled;
  logic [19:0] s_late;
  logic [19:0] a;

  ccu_fp_mul u_rw_scaled (
    .gclk (gclk[10:9]),
    .a    (rw),
    .b    (SEVEN_BITS),
    .y    (rw_scaled)
  );

  ccu_delay #(
    .WIDTH (20),
    .DEPTH (3)
  ) u_s_delay (
    .gclk (gclk[10:8]),
    .d    (s),
    .q    (s_late)
  );

  ccu_fp_add u_a (
    .gclk (gclk[12:11]),
    .a    (s_late),
    .b    ({!rw_scaled[19], rw_scaled[18:0]}),
    .y    (a)
  );

  // squared comparison
  logic [19:0] a_square;
  logic a_negative;
  logic [19:0] cd_late;
  logic [1:0] kc_sign_late;

  ccu_fp_mul u_a_square (
    .gclk (gclk[14:13]),
    .a    (a),
    .b    (a),
    .y    (a_square)
  );

  ccu_delay #(
    .WIDTH (1),
    .DEPTH (2)
  ) u_a_sign_delay (
    .gclk (gclk[14:13]),
    .d    (a[19]),
    .q    (a_negative)
  );

  ccu_delay #(
    .WIDTH (20),
    .DEPTH (5)
  ) u_cd_delay (
    .gclk (gclk[14:10]),
    .d    (cd),
    .q    (cd_late)
  );

  ccu_delay #(
    .WIDTH (2),
    .DEPTH (9)
  ) u_kc_sign_delay (
    .gclk (gclk[14:6]),
    .d    ({kc_negative, kc_zero}),
    .q    (kc_sign_late)
  );

  // both squares are non-negative, so their bits compare as integers
  always_ff @(posedge gclk[15]) begin
    if (a_negative) begin
      cull <= kc_sign_late[1] && a_square <= cd_late;
    end else begin
      cull <= kc_sign_late[1] || kc_sign_late[0] || a_square >= cd_late;
    end
  end

endmodule
