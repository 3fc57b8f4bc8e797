module ccu_datapath
  import ccu_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             stall,
  input  consts_t [1:0]    consts,
  input  logic             in_valid,
  input  meta_t            in_meta,
  input  logic [2:0][31:0] in_center,
  input  logic [31:0]      in_radius,
  input  logic [2:0][7:0]  in_axis,
  input  logic [7:0]       in_cutoff,
  output logic             out_valid,
  output meta_t            out_meta,
  output logic             out_cone_cull,
  output logic             out_keep,
  output logic [3:0]       out_level,
  output logic [11:0]      out_tx,
  output logic [11:0]      out_ty,
  output logic [15:0]      out_depth
);

  localparam int STAGES = 32;

  // valid bits move whenever the pipeline is not stalled, and the gate also opens in reset
  // so that a stall held through reset cannot leave stale valid bits
  logic valid_clk;
  logic [STAGES:0] valid;

  ccu_clock_gate u_valid_gate (
    .clk     (clk),
    .en      (!stall || rst),
    .test_en (scan_en),
    .gclk    (valid_clk)
  );

  assign valid[0] = in_valid;

  always_ff @(posedge valid_clk) begin
    if (rst) begin
      valid[STAGES:1] <= '0;
    end else begin
      valid[STAGES:1] <= valid[STAGES-1:0];
    end
  end

  assign out_valid = valid[STAGES];

  // each stage loads only when a cluster enters it
  logic [STAGES:1] gclk;

  for (genvar k = 1; k <= STAGES; k++) begin : g_gate
    ccu_clock_gate u_gate (
      .clk     (clk),
      .en      (valid[k-1] && !stall),
      .test_en (scan_en),
      .gclk    (gclk[k])
    );
  end

  // cluster identity and the bank of each stage
  logic [STAGES-1:0] bank;

  for (genvar k = 1; k <= STAGES; k++) begin : g_meta
    meta_t meta;

    if (k == 1) begin : g_first
      always_ff @(posedge gclk[k]) begin
        meta <= in_meta;
      end
    end else begin : g_next
      always_ff @(posedge gclk[k]) begin
        meta <= g_meta[k - 1].meta;
      end
    end

    if (k < STAGES) begin : g_bank
      assign bank[k] = meta.bank;
    end
  end

  assign bank[0] = in_meta.bank;
  assign out_meta = g_meta[STAGES].meta;

  // camera subtraction, stages 1 and 2
  logic [2:0][19:0] d;
  logic [19:0] r;

  ccu_camera_sub u_camera_sub (
    .gclk   (gclk[2:1]),
    .consts (consts),
    .bank   (bank[0]),
    .center (in_center),
    .radius (in_radius),
    .d      (d),
    .r      (r)
  );

  // cone test and widened radius, stages 1 to 16
  logic [19:0] rw;
  logic cone_cull;

  ccu_cone u_cone (
    .gclk   (gclk[16:1]),
    .axis   (in_axis),
    .cutoff (in_cutoff),
    .d      (d),
    .r      (r),
    .rw     (rw),
    .cull   (cone_cull)
  );

  ccu_delay #(
    .WIDTH (1),
    .DEPTH (STAGES - 16)
  ) u_cone_cull_delay (
    .gclk (gclk[STAGES:17]),
    .d    (cone_cull),
    .q    (out_cone_cull)
  );

  // view transform, stages 3 to 8
  logic [2:0][19:0] v;

  ccu_view u_view (
    .gclk   (gclk[8:3]),
    .consts (consts),
    .bank   (bank[2]),
    .d      (d),
    .v      (v)
  );

  // near plane, depth and tangent bounds, stages 9 to 27
  logic [1:0][19:0] lower;
  logic [1:0][19:0] upper;
  logic near_keep;
  logic [19:0] depth_scaled;

  ccu_project u_project (
    .gclk         (gclk[27:9]),
    .consts       (consts),
    .bank         (bank[26:8]),
    .v            (v),
    .rw           (rw),
    .lower        (lower),
    .upper        (upper),
    .near_keep    (near_keep),
    .depth_scaled (depth_scaled)
  );

  // texel rectangle, level, footprint and depth, stages 28 to 32
  ccu_rect u_rect (
    .gclk         (gclk[32:28]),
    .consts       (consts),
    .bank         (bank[31:27]),
    .lower        (lower),
    .upper        (upper),
    .near_keep    (near_keep),
    .depth_scaled (depth_scaled),
    .keep         (out_keep),
    .level        (out_level),
    .tx           (out_tx),
    .ty           (out_ty),
    .depth        (out_depth)
  );

endmodule
