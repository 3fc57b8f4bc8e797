module ccu_regs
  import ccu_pkg::*;
#(
  parameter int DRAW_SLOTS = 32
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  input  logic                             reg_req,
  input  logic                             reg_write,
  input  logic [11:0]                      reg_addr,
  input  logic [31:0]                      reg_wdata,
  output logic                             reg_resp,
  output logic [31:0]                      reg_rdata,
  output logic                             reg_slverr,

  output consts_t [1:0]                    consts,
  output logic [1:0][DRAW_SLOTS-1:0][15:0] capacity,
  output logic                             shadow_committed,
  output logic                             active_bank,

  input  logic                             frame_swap,
  input  logic                             frame_nocommit,
  input  logic                             drop_range,
  input  logic                             enter_valid,
  input  logic                             enter_bank,
  input  logic                             drop_valid,
  input  logic                             drop_bank,
  input  logic                             exit_valid,
  input  logic                             exit_bank,
  input  logic                             fill_stray,
  input  logic                             depth_culled,
  input  logic                             drop_full,
  input  logic                             appended,
  input  logic                             frame_seen,

  input  logic [DRAW_SLOTS-1:0][15:0]      counts,
  input  logic [DRAW_SLOTS-1:0][15:0]      snapshot
);

  localparam logic [15:0] ID_CODE = 16'hcc01;
  localparam int INFLIGHT_W = 11;

  localparam logic [3:0] CONST_CAM_X = 4'd0;
  localparam logic [3:0] CONST_CAM_Y = 4'd1;
  localparam logic [3:0] CONST_CAM_Z = 4'd2;
  localparam logic [3:0] CONST_ROT = 4'd3;
  localparam logic [3:0] CONST_ZNEAR = 4'd12;
  localparam logic [3:0] CONST_SCALE_X = 4'd13;
  localparam logic [3:0] CONST_SCALE_Y = 4'd14;
  localparam logic [3:0] CONST_PYRAMID = 4'd15;

  // address decode
  logic [9:0] word;
  logic [6:0] index;
  logic [3:0] const_index;
  logic [2:0] counter_index;
  logic index_mapped;
  logic is_id;
  logic is_status;
  logic is_commit;
  logic is_counter;
  logic is_const;
  logic is_capacity;
  logic is_count;
  logic is_snapshot;
  logic mapped;

  assign word = reg_addr[11:2];
  assign index = word[6:0];
  assign const_index = word[3:0];
  assign counter_index = 3'(word - 10'd4);
  assign index_mapped = index < 7'(DRAW_SLOTS);

  assign is_id = word == 10'h000;
  assign is_status = word == 10'h001;
  assign is_commit = word == 10'h002;
  assign is_counter = word >= 10'h004 && word <= 10'h00b;
  assign is_const = word[9:4] == 6'h04;
  assign is_capacity = word[9:7] == 3'd1 && index_mapped;
  assign is_count = word[9:7] == 3'd2 && index_mapped;
  assign is_snapshot = word[9:7] == 3'd3 && index_mapped;
  assign mapped = is_id || is_status || is_commit || is_counter || is_const || is_capacity || is_count || is_snapshot;

  // shadow bank state
  logic shadow_bank;
  logic [1:0][INFLIGHT_W-1:0] inflight;
  logic shadow_busy;
  logic shadow_free;
  logic shadow_access;
  logic refused;
  logic error;
  logic commit_write;
  logic [1:0] const_write;
  logic [1:0] capacity_write;

  assign shadow_bank = !active_bank;
  assign shadow_busy = inflight[shadow_bank] != '0;
  assign shadow_free = !shadow_committed && !shadow_busy;
  assign shadow_access = is_const || is_capacity;
  assign refused = reg_write && shadow_access && !shadow_free;
  assign error = !mapped || refused;

  assign commit_write = reg_req && reg_write && is_commit && reg_wdata[0];

  for (genvar b = 0; b < 2; b++) begin : g_write
    assign const_write[b] = reg_req && reg_write && is_const && shadow_free && shadow_bank == b;
    assign capacity_write[b] = reg_req && reg_write && is_capacity && shadow_free && shadow_bank == b;
  end

  // a commit written in the cycle of a swap locks the new shadow bank
  always_ff @(posedge clk) begin
    if (rst) begin
      active_bank <= 1'b0;
      shadow_committed <= 1'b0;
    end else begin
      active_bank <= active_bank ^ frame_swap;
      if (commit_write) begin
        shadow_committed <= 1'b1;
      end else if (frame_swap) begin
        shadow_committed <= 1'b0;
      end
    end
  end

  // clusters in flight per bank
  for (genvar b = 0; b < 2; b++) begin : g_inflight
    logic up;
    logic down_tag;
    logic down_exit;

    assign up = enter_valid && enter_bank == b;
    assign down_tag = drop_valid && drop_bank == b;
    assign down_exit = exit_valid && exit_bank == b;

    always_ff @(posedge clk) begin
      if (rst) begin
        inflight[b] <= '0;
      end else begin
        inflight[b] <= inflight[b] + INFLIGHT_W'(up) - INFLIGHT_W'(down_tag) - INFLIGHT_W'(down_exit);
      end
    end
  end

  // rounding of written constants to the 20-bit format
  logic [19:0] rounded;

  assign rounded = round_fp20(reg_wdata);

  // infinity and nan saturate like an overflow, and zero and denormals become +0
  function automatic logic [19:0] round_fp20(logic [31:0] value);
    logic [30:0] magnitude;
    logic round_up;
    logic [18:0] sum;
    magnitude = value[30:23] == 8'd255 ? {8'd254, 23'h7fffff} : value[30:0];
    round_up = magnitude[11] && (magnitude[10:0] != 11'd0 || magnitude[12]);
    sum = magnitude[30:12] + {18'd0, round_up};
    if (magnitude[30:23] == 8'd0) begin
      return '0;
    end else if (sum[18:11] == 8'd255) begin
      return {value[31], 8'd254, 11'h7ff};
    end
    return {value[31], sum};
  endfunction

  // constant banks, one clock gate per register
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [15:0] const_clk;
    logic [2:0][31:0] camera;
    logic [8:0][19:0] rotation;
    logic [2:0][19:0] scalar;
    logic [23:0] pyramid;

    for (genvar k = 0; k < 16; k++) begin : g_gate
      ccu_clock_gate u_const_gate (
        .clk     (clk),
        .en      (rst || (const_write[b] && const_index == k)),
        .test_en (scan_en),
        .gclk    (const_clk[k])
      );
    end

    for (genvar k = 0; k < 3; k++) begin : g_camera
      logic [31:0] value;

      always_ff @(posedge const_clk[CONST_CAM_X + k]) begin
        if (rst) begin
          value <= '0;
        end else begin
          value <= reg_wdata;
        end
      end

      assign camera[k] = value;
    end

    for (genvar k = 0; k < 9; k++) begin : g_rotation
      logic [19:0] value;

      always_ff @(posedge const_clk[CONST_ROT + k]) begin
        if (rst) begin
          value <= '0;
        end else begin
          value <= rounded;
        end
      end

      assign rotation[k] = value;
    end

    for (genvar k = 0; k < 3; k++) begin : g_scalar
      logic [19:0] value;

      always_ff @(posedge const_clk[CONST_ZNEAR + k]) begin
        if (rst) begin
          value <= '0;
        end else begin
          value <= rounded;
        end
      end

      assign scalar[k] = value;
    end

    always_ff @(posedge const_clk[CONST_PYRAMID]) begin
      if (rst) begin
        pyramid <= '0;
      end else begin
        pyramid <= {clamp_log(reg_wdata[23:20]), clamp_log(reg_wdata[19:16]), reg_wdata[15:0]};
      end
    end

    assign consts[b].cam_x = camera[0];
    assign consts[b].cam_y = camera[1];
    assign consts[b].cam_z = camera[2];
    assign consts[b].rot = rotation;
    assign consts[b].znear = scalar[0];
    assign consts[b].scale_x = scalar[1];
    assign consts[b].scale_y = scalar[2];
    assign consts[b].pyr_hlog = pyramid[23:20];
    assign consts[b].pyr_wlog = pyramid[19:16];
    assign consts[b].pyr_handle = pyramid[15:0];

    for (genvar s = 0; s < DRAW_SLOTS; s++) begin : g_capacity
      logic capacity_clk;
      logic [15:0] value;

      ccu_clock_gate u_capacity_gate (
        .clk     (clk),
        .en      (rst || (capacity_write[b] && index == s)),
        .test_en (scan_en),
        .gclk    (capacity_clk)
      );

      always_ff @(posedge capacity_clk) begin
        if (rst) begin
          value <= '0;
        end else begin
          value <= reg_wdata[15:0];
        end
      end

      assign capacity[b][s] = value;
    end
  end

  function automatic logic [3:0] clamp_log(logic [3:0] value);
    if (value == 4'd0) begin
      return 4'd1;
    end else if (value > 4'd12) begin
      return 4'd12;
    end
    return value;
  endfunction

  // event counters
  logic [7:0] event_pulse;
  logic [7:0] counter_clk;
  logic [7:0][31:0] counter;

  assign event_pulse = {frame_seen, appended, depth_culled, drop_valid, frame_nocommit, fill_stray, drop_full, drop_range};

  for (genvar k = 0; k < 8; k++) begin : g_counter
    ccu_clock_gate u_counter_gate (
      .clk     (clk),
      .en      (rst || event_pulse[k]),
      .test_en (scan_en),
      .gclk    (counter_clk[k])
    );

    logic [31:0] total;

    always_ff @(posedge counter_clk[k]) begin
      if (rst) begin
        total <= '0;
      end else begin
        total <= total + 32'd1;
      end
    end

    assign counter[k] = total;
  end

  // read data
  consts_t shadow;
  logic [31:0] read_value;

  assign shadow = consts[shadow_bank];

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = {ID_CODE, 8'd0, 8'(DRAW_SLOTS)};
    end else if (is_status) begin
      read_value = {28'd0, shadow_free, shadow_busy, shadow_committed, active_bank};
    end else if (is_counter) begin
      read_value = counter[counter_index];
    end else if (is_const) begin
      case (const_index)
        CONST_CAM_X: read_value = shadow.cam_x;
        CONST_CAM_Y: read_value = shadow.cam_y;
        CONST_CAM_Z: read_value = shadow.cam_z;
        CONST_ZNEAR: read_value = {shadow.znear, 12'd0};
        CONST_SCALE_X: read_value = {shadow.scale_x, 12'd0};
        CONST_SCALE_Y: read_value = {shadow.scale_y, 12'd0};
        CONST_PYRAMID: read_value = {8'd0, shadow.pyr_hlog, shadow.pyr_wlog, shadow.pyr_handle};
        default: read_value = {shadow.rot[const_index - CONST_ROT], 12'd0};
      endcase
    end else if (is_capacity) begin
      read_value = {16'd0, capacity[shadow_bank][index]};
    end else if (is_count) begin
      read_value = {16'd0, counts[index]};
    end else if (is_snapshot) begin
      read_value = {16'd0, snapshot[index]};
    end
  end

  // response one cycle after the request
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_resp <= 1'b0;
    end else begin
      reg_resp <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      reg_slverr <= error;
      reg_rdata <= error || reg_write ? '0 : read_value;
    end
  end

endmodule
