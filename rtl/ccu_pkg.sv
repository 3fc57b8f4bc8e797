package ccu_pkg;

  localparam int SLOT_W = 6;
  localparam int WAY_W = 6;
  localparam int WAYS = 64;
  localparam int BANKS = 4;

  // descriptor fields
  localparam int DESC_CENTER_X = 0;
  localparam int DESC_CENTER_Y = 32;
  localparam int DESC_CENTER_Z = 64;
  localparam int DESC_RADIUS = 96;
  localparam int DESC_AXIS_X = 128;
  localparam int DESC_AXIS_Y = 136;
  localparam int DESC_AXIS_Z = 144;
  localparam int DESC_CUTOFF = 152;
  localparam int DESC_ID = 160;
  localparam int DESC_SLOT = 192;
  localparam int DESC_FRAME_START = 200;

  // constants of one bank, as the datapath uses them
  typedef struct packed {
    logic [3:0] pyr_hlog;
    logic [3:0] pyr_wlog;
    logic [15:0] pyr_handle;
    logic [19:0] scale_y;
    logic [19:0] scale_x;
    logic [19:0] znear;
    logic [8:0][19:0] rot;
    logic [31:0] cam_z;
    logic [31:0] cam_y;
    logic [31:0] cam_x;
  } consts_t;

  // cluster identity carried beside the datapath
  typedef struct packed {
    logic marker;
    logic frame_start;
    logic bank;
    logic [SLOT_W-1:0] slot;
    logic [31:0] id;
  } meta_t;

  // texel of one bank inside the tile cache
  typedef struct packed {
    logic [1:0] lane;
    logic [1:0] word;
    logic [WAY_W-1:0] way;
  } texel_ref_t;

  // in-flight buffer entry, 128 bits
  typedef struct packed {
    logic [29:0] reserved;
    texel_ref_t [BANKS-1:0] texel;
    logic [15:0] depth;
    logic keep;
    logic marker;
    logic frame_start;
    logic bank;
    logic [SLOT_W-1:0] slot;
    logic [31:0] id;
  } entry_t;

endpackage
