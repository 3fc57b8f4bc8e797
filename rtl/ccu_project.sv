module ccu_project
  import ccu_pkg::*;
(
  input  logic [18:0]      gclk,
  input  consts_t [1:0]    consts,
  input  logic [18:0]      bank,
  input  logic [2:0][19:0] v,
  input  logic [19:0]      rw,
  output logic [1:0][19:0] lower,
  output logic [1:0][19:0] upper,
  output logic             near_keep,
  output logic [19:0]      depth_scaled
);

  localparam logic [19:0] NEAR_MARGIN = 20'h3f802;
  localparam logic [19:0] DEPTH_MARGIN = 20'h3f804;

  // zn = vz - rw, zs = vz + rw
  logic [19:0] vz;
  logic [19:0] zn;
  logic [19:0] zs;

  ccu_delay #(
    .WIDTH (20),
    .DEPTH (1)
  ) u_vz_delay (
    .gclk (gclk[0]),
    .d    (v[2]),
    .q    (vz)
  );

  ccu_fp_add u_zn (
    .gclk (gclk[2:1]),
    .a    (vz),
    .b    ({!rw[19], rw[18:0]}),
    .y    (zn)
  );

  ccu_fp_add u_zs (
    .gclk (gclk[2:1]),
    .a    (vz),
    .b    (rw),
    .y    (zs)
  );

  // near plane
  logic [19:0] near_threshold;
  logic zn_less;
  logic near_keep_early;

  ccu_fp_mul u_near_threshold (
    .gclk (gclk[2:1]),
    .a    (consts[bank[1]].znear),
    .b    (NEAR_MARGIN),
    .y    (near_threshold)
  );

  ccu_fp_less u_near (
    .a    (zn),
    .b    (near_threshold),
    .less (zn_less)
  );

  always_ff @(posedge gclk[3]) begin
    near_keep_early <= zn_less;
  end

  ccu_delay #(
    .WIDTH (1),
    .DEPTH (15)
  ) u_near_keep_delay (
    .gclk (gclk[18:4]),
    .d    (near_keep_early),
    .q    (near_keep)
  );

  // nearest depth, widened, before the scale to UNORM16
  logic [19:0] zn_inverse;
  logic [19:0] w;
  logic [19:0] w_widened;

  ccu_fp_recip u_zn_inverse (
    .gclk (gclk[5:3]),
    .x    (zn),
    .y    (zn_inverse)
  );

  ccu_fp_mul u_w (
    .gclk (gclk[7:6]),
    .a    (consts[bank[6]].znear),
    .b    (zn_inverse),
    .y    (w)
  );

  ccu_fp_mul u_w_widened (
    .gclk (gclk[9:8]),
    .a    (w),
    .b    (DEPTH_MARGIN),
    .y    (w_widened)
  );

  ccu_delay #(
    .WIDTH (20),
    .DEPTH (9)
  ) u_depth_delay (
    .gclk (gclk[18:10]),
    .d    (w_widened),
    .q    (depth_scaled)
  );

  // c = zn zs and its reciprocal
  logic [19:0] c;
  logic [19:0] c_inverse;
  logic [19:0] c_inverse_late;

  ccu_fp_mul u_c (
    .gclk (gclk[4:3]),
    .a    (zn),
    .b    (zs),
    .y    (c)
  );

  ccu_fp_recip u_c_inverse (
    .gclk (gclk[7:5]),
    .x    (c),
    .y    (c_inverse)
  );

  ccu_delay #(
    .WIDTH (20),
    .DEPTH (4)
  ) u_c_inverse_delay (
    .gclk (gclk[11:8]),
    .d    (c_inverse),
    .q    (c_inverse_late)
  );

  logic [19:0] rw_late;

  ccu_delay #(
    .WIDTH (20),
    .DEPTH (9)
  ) u_rw_delay (
    .gclk (gclk[9:1]),
    .d    (rw),
    .q    (rw_late)
  );

  // tangent bounds, x then y
  for (genvar i = 0; i < 2; i++) begin : g_axis
    logic [19:0] scale;
    logic [19:0] h_square;
    logic [19:0] h_square_late;
    logic [19:0] t_square;
    logic [19:0] t;
    logic [19:0] p;
    logic [19:0] p_late;
    logic [19:0] q;
    logic [19:0] n_lower;
    logic [19:0] n_upper;
    logic [19:0] cs;
    logic [19:0] bound_lower;
    logic [19:0] bound_upper;
    logic [19:0] bound_lower_late;
    logic [19:0] bound_upper_late;
    logic [18:0] magnitude;
    logic [19:0] margin_value;
    logic [19:0] margin;

    assign scale = i == 0 ? consts[bank[12]].scale_x : consts[bank[12]].scale_y;

    // t = sqrt(vh^2 + c)
    ccu_fp_mul u_h_square (
      .gclk (gclk[1:0]),
      .a    (v[i]),
      .b    (v[i]),
      .y    (h_square)
    );

    ccu_delay #(
      .WIDTH (20),
      .DEPTH (3)
    ) u_h_square_delay (
      .gclk (gclk[4:2]),
      .d    (h_square),
      .q    (h_square_late)
    );

    ccu_fp_add u_t_square (
      .gclk (gclk[6:5]),
      .a    (h_square_late),
      .b    (c),
      .y    (t_square)
    );

    ccu_fp_sqrt u_t (
      .gclk (gclk[9:7]),
      .x    (t_square),
      .y    (t)
    );

    // p = vh vz, q = t rw
    ccu_fp_mul u_p (
      .gclk (gclk[1:0]),
      .a    (v[i]),
      .b    (v[2]),
      .y    (p)
    );

    ccu_delay #(
      .WIDTH (20),
      .DEPTH (10)
    ) u_p_delay (
      .gclk (gclk[11:2]),
      .d    (p),
      .q    (p_late)
    );

    ccu_fp_mul u_q (
      .gclk (gclk[11:10]),
      .a    (t),
      .b    (rw_late),
      .y    (q)
    );

    // numerators over c, times the scale
    ccu_fp_add u_n_lower (
      .gclk (gclk[13:12]),
      .a    (p_late),
      .b    ({!q[19], q[18:0]}),
      .y    (n_lower)
    );

    ccu_fp_add u_n_upper (
      .gclk (gclk[13:12]),
      .a    (p_late),
      .b    (q),
      .y    (n_upper)
    );

    ccu_fp_mul u_cs (
      .gclk (gclk[13:12]),
      .a    (c_inverse_late),
      .b    (scale),
      .y    (cs)
    );

    ccu_fp_mul u_bound_lower (
      .gclk (gclk[15:14]),
      .a    (n_lower),
      .b    (cs),
      .y    (bound_lower)
    );

    ccu_fp_mul u_bound_upper (
      .gclk (gclk[15:14]),
      .a    (n_upper),
      .b    (cs),
      .y    (bound_upper)
    );

    // widen both bounds by 2^-8 of the larger magnitude
    assign magnitude = bound_lower[18:0] >= bound_upper[18:0] ? bound_lower[18:0] : bound_upper[18:0];

    ccu_fp_scale #(
      .DOWN (8)
    ) u_margin (
      .x ({1'b0, magnitude}),
      .y (margin_value)
    );

    always_ff @(posedge gclk[16]) begin
      margin <= margin_value;
      bound_lower_late <= bound_lower;
      bound_upper_late <= bound_upper;
    end

    ccu_fp_add u_lower (
      .gclk (gclk[18:17]),
      .a    (bound_lower_late),
      .b    ({!margin[19], margin[18:0]}),
      .y    (lower[i])
    );

    ccu_fp_add u_upper (
      .gclk (gclk[18:17]),
      .a    (bound_upper_late),
      .b    (margin),
      .y    (upper[i])
    );
  end

endmodule
