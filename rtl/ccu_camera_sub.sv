module ccu_camera_sub
  import ccu_pkg::*;
(
  input  logic [1:0]       gclk,
  input  consts_t [1:0]    consts,
  input  logic             bank,
  input  logic [2:0][31:0] center,
  input  logic [31:0]      radius,
  output logic [2:0][19:0] d,
  output logic [19:0]      r
);

  // center relative to the camera
  ccu_fp32_sub u_dx (
    .gclk (gclk),
    .p    (center[0]),
    .q    (consts[bank].cam_x),
    .y    (d[0])
  );

  ccu_fp32_sub u_dy (
    .gclk (gclk),
    .p    (center[1]),
    .q    (consts[bank].cam_y),
    .y    (d[1])
  );

  ccu_fp32_sub u_dz (
    .gclk (gclk),
    .p    (center[2]),
    .q    (consts[bank].cam_z),
    .y    (d[2])
  );

  // radius, sign cleared
  logic [19:0] r_rounded;

  ccu_fp32_round u_r (
    .gclk (gclk[0]),
    .x    ({1'b0, radius[30:0]}),
    .y    (r_rounded)
  );

  ccu_delay #(
    .WIDTH (20),
    .DEPTH (1)
  ) u_r_delay (
    .gclk (gclk[1]),
    .d    (r_rounded),
    .q    (r)
  );

endmodule
