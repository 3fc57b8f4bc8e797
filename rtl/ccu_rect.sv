module ccu_rect
  import ccu_pkg::*;
(
  input  logic [4:0]       gclk,
  input  consts_t [1:0]    consts,
  input  logic [4:0]       bank,
  input  logic [1:0][19:0] lower,
  input  logic [1:0][19:0] upper,
  input  logic             near_keep,
  input  logic [19:0]      depth_scaled,
  output logic             keep,
  output logic [3:0]       level,
  output logic [11:0]      tx,
  output logic [11:0]      ty,
  output logic [15:0]      depth
);

  // floor of each bound
  logic [1:0][13:0] lower_floor;
  logic [1:0][13:0] upper_floor;
  logic [1:0][13:0] lower_floor_q;
  logic [1:0][13:0] upper_floor_q;

  for (genvar i = 0; i < 2; i++) begin : g_floor
    ccu_fp_floor u_lower (
      .x (lower[i]),
      .y (lower_floor[i])
    );

    ccu_fp_floor u_upper (
      .x (upper[i]),
      .y (upper_floor[i])
    );
  end

  // depth as reverse-Z UNORM16, floor(y 2^16) + 1 clamped to 0..65535
  logic signed [9:0] depth_power;
  logic [15:0] depth_floor;
  logic [15:0] depth_value;

  assign depth_power = $signed({2'b00, depth_scaled[18:11]}) - 10'sd111;
  assign depth_floor = 16'(({15'd0, 1'b1, depth_scaled[10:0]} << depth_power[3:0]) >> 11);

  always_comb begin
    if (depth_scaled[18:11] == 8'd0) begin
      depth_value = 16'd1;
    end else if (depth_scaled[19]) begin
      depth_value = 16'd0;
    end else if (depth_power > 10'sd15) begin
      depth_value = 16'hffff;
    end else if (depth_power < 10'sd0) begin
      depth_value = 16'd1;
    end else if (depth_floor == 16'hffff) begin
      depth_value = 16'hffff;
    end else begin
      depth_value = depth_floor + 16'd1;
    end
  end

  always_ff @(posedge gclk[0]) begin
    lower_floor_q <= lower_floor;
    upper_floor_q <= upper_floor;
  end

  logic [15:0] depth_late;
  logic near_keep_late;

  ccu_delay #(
    .WIDTH (16),
    .DEPTH (4)
  ) u_depth_delay (
    .gclk (gclk[3:0]),
    .d    (depth_value),
    .q    (depth_late)
  );

  ccu_delay #(
    .WIDTH (1),
    .DEPTH (3)
  ) u_near_keep_delay (
    .gclk (gclk[2:0]),
    .d    (near_keep),
    .q    (near_keep_late)
  );

  // level-0 texels, clamped to the screen
  logic [1:0][3:0] size_log;
  logic [1:0][11:0] first_texel;
  logic [1:0][11:0] last_texel;

  assign size_log[0] = consts[bank[1]].pyr_wlog;
  assign size_log[1] = consts[bank[1]].pyr_hlog;

  for (genvar i = 0; i < 2; i++) begin : g_texel
    logic signed [14:0] half;
    logic signed [14:0] lower_offset;
    logic signed [14:0] upper_offset;
    logic [11:0] last;

    assign half = 15'sd1 <<< (size_log[i] - 4'd1);
    assign last = 12'((13'd1 << size_log[i]) - 13'd1);
    assign lower_offset = $signed({lower_floor_q[i][13], lower_floor_q[i]}) + half;
    assign upper_offset = $signed({upper_floor_q[i][13], upper_floor_q[i]}) + half;

    always_comb begin
      if (lower_offset < 15'sd0) begin
        first_texel[i] = '0;
      end else if (lower_offset > $signed({3'd0, last})) begin
        first_texel[i] = last;
      end else begin
        first_texel[i] = lower_offset[11:0];
      end
      if (upper_offset < 15'sd0) begin
        last_texel[i] = '0;
      end else if (upper_offset > $signed({3'd0, last})) begin
        last_texel[i] = last;
      end else begin
        last_texel[i] = upper_offset[11:0];
      end
    end
  end

  logic [1:0][11:0] first_texel_q;
  logic [1:0][11:0] last_texel_q;

  always_ff @(posedge gclk[1]) begin
    first_texel_q <= first_texel;
    last_texel_q <= last_texel;
  end

  // levels at which the rectangle spans at most two texels each way
  logic [3:0] usable_levels;
  logic [11:0] fit;

  assign usable_levels = consts[bank[2]].pyr_wlog < consts[bank[2]].pyr_hlog ? consts[bank[2]].pyr_wlog
                                                                              : consts[bank[2]].pyr_hlog;

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      fit[i] = 4'(i) < usable_levels
               && $signed({1'b0, last_texel_q[0] >> i}) - $signed({1'b0, first_texel_q[0] >> i}) <= 13'sd1
               && $signed({1'b0, last_texel_q[1] >> i}) - $signed({1'b0, first_texel_q[1] >> i}) <= 13'sd1;
    end
  end

  logic [11:0] fit_q;
  logic [1:0][11:0] corner_base;

  always_ff @(posedge gclk[2]) begin
    fit_q <= fit;
    corner_base <= first_texel_q;
  end

  // smallest fitting level and the footprint corner at that level
  logic [3:0] level_value;
  logic [1:0][11:0] corner;

  always_comb begin
    level_value = 4'd0;
    for (int i = 11; i >= 0; i--) begin
      if (fit_q[i]) begin
        level_value = 4'(i);
      end
    end
  end

  assign corner[0] = corner_base[0] >> level_value;
  assign corner[1] = corner_base[1] >> level_value;

  logic keep_q;
  logic [3:0] level_q;
  logic [1:0][11:0] corner_q;

  always_ff @(posedge gclk[3]) begin
    keep_q <= near_keep_late || fit_q == 12'd0;
    level_q <= level_value;
    corner_q <= corner;
  end

  // keep tx + 1 and ty + 1 inside the level
  logic [1:0][11:0] corner_limit;
  logic [1:0][11:0] corner_clamped;

  assign corner_limit[0] = 12'((13'd1 << (consts[bank[4]].pyr_wlog - level_q)) - 13'd2);
  assign corner_limit[1] = 12'((13'd1 << (consts[bank[4]].pyr_hlog - level_q)) - 13'd2);
  assign corner_clamped[0] = corner_q[0] > corner_limit[0] ? corner_limit[0] : corner_q[0];
  assign corner_clamped[1] = corner_q[1] > corner_limit[1] ? corner_limit[1] : corner_q[1];

  always_ff @(posedge gclk[4]) begin
    keep <= keep_q;
    level <= keep_q ? 4'd0 : level_q;
    tx <= keep_q ? 12'd0 : corner_clamped[0];
    ty <= keep_q ? 12'd0 : corner_clamped[1];
    depth <= keep_q ? 16'd0 : depth_late;
  end

endmodule
