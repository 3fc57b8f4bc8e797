module ccu
  import ccu_pkg::*;
#(
  parameter int DRAW_SLOTS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [255:0] desc_data,

  output logic         tile_req_valid,
  input  logic         tile_req_ready,
  output logic [39:0]  tile_req_data,

  input  logic         tile_fill_valid,
  output logic         tile_fill_ready,
  input  logic [255:0] tile_fill_data,

  output logic         disp_valid,
  input  logic         disp_ready,
  output logic [63:0]  disp_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // reset synchronizers
  logic rst_sync_n;
  logic prst_sync_n;
  logic rst;
  logic prst;

  ccu_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  ccu_sync u_prst_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (prst_sync_n)
  );

  // test mode takes each reset straight from its pin
  ccu_reset_select u_rst_select (
    .test_mode (test_mode),
    .pin_n     (rst_n),
    .sync_n    (rst_sync_n),
    .rst       (rst)
  );

  ccu_reset_select u_prst_select (
    .test_mode (test_mode),
    .pin_n     (presetn),
    .sync_n    (prst_sync_n),
    .rst       (prst)
  );

  // unit interconnect
  consts_t [1:0] consts;
  logic [1:0][DRAW_SLOTS-1:0][15:0] capacity;
  logic shadow_committed;
  logic active_bank;

  logic desc_ready_q;
  logic frame_swap;
  logic frame_nocommit;
  logic drop_range;
  logic enter_valid;
  logic enter_bank;

  logic stall;
  logic in_valid;
  meta_t in_meta;
  logic [2:0][31:0] in_center;
  logic [31:0] in_radius;
  logic [2:0][7:0] in_axis;
  logic [7:0] in_cutoff;

  logic dp_valid;
  meta_t dp_meta;
  logic dp_cone_cull;
  logic dp_keep;
  logic [3:0] dp_level;
  logic [11:0] dp_tx;
  logic [11:0] dp_ty;
  logic [15:0] dp_depth;

  logic tile_req_valid_q;
  logic tile_fill_ready_q;
  logic fifo_push;
  entry_t fifo_entry;
  logic fifo_full;
  logic [WAYS-1:0] way_pending;
  logic release_valid;
  texel_ref_t [BANKS-1:0] release_ref;
  logic bank_we;
  logic [7:0] bank_waddr;
  logic [BANKS-1:0][63:0] bank_wdata;
  logic drop_valid;
  logic drop_bank;
  logic fill_stray;

  logic head_valid;
  entry_t head_entry;
  logic pop;
  logic [1:0] fifo_ram_ce;
  logic [1:0] fifo_ram_we;
  logic [1:0][7:0] fifo_ram_addr;
  logic [1:0][127:0] fifo_ram_wdata;
  logic [1:0][127:0] fifo_ram_rdata;

  logic [BANKS-1:0] tile_ram_ce;
  logic [BANKS-1:0] tile_ram_we;
  logic [BANKS-1:0][7:0] tile_ram_addr;
  logic [BANKS-1:0][63:0] tile_ram_wdata;
  logic [BANKS-1:0][63:0] tile_ram_rdata;

  logic res_valid;
  meta_t res_meta;
  logic res_survive;
  logic res_ready;
  logic depth_culled;

  logic disp_valid_q;
  logic [DRAW_SLOTS-1:0][15:0] counts;
  logic [DRAW_SLOTS-1:0][15:0] snapshot;
  logic exit_valid;
  logic exit_bank;
  logic drop_full;
  logic appended;
  logic frame_seen;

  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_resp;
  logic [31:0] reg_rdata;
  logic reg_slverr;

  logic apb_pready_q;
  logic apb_pslverr_q;
  logic apb_req;
  logic apb_req_write;
  logic [11:0] apb_req_addr;
  logic [31:0] apb_req_wdata;
  logic apb_done;
  logic [31:0] apb_done_rdata;
  logic apb_done_slverr;

  // handshake outputs close with the synchronized reset. They take it from
  // the synchronizers themselves, not the test-mode select, so a reset pin
  // never reaches an output combinationally.
  assign desc_ready = desc_ready_q && rst_sync_n;
  assign tile_req_valid = tile_req_valid_q && rst_sync_n;
  assign tile_fill_ready = tile_fill_ready_q && rst_sync_n;
  assign disp_valid = disp_valid_q && rst_sync_n;
  assign apb_pready = apb_pready_q && prst_sync_n;
  assign apb_pslverr = apb_pslverr_q && prst_sync_n;

  ccu_intake #(
    .DRAW_SLOTS (DRAW_SLOTS)
  ) u_intake (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .desc_ready_q     (desc_ready_q),
    .stall            (stall),
    .shadow_committed (shadow_committed),
    .active_bank      (active_bank),
    .frame_swap       (frame_swap),
    .frame_nocommit   (frame_nocommit),
    .drop_range       (drop_range),
    .enter_valid      (enter_valid),
    .enter_bank       (enter_bank),
    .out_valid        (in_valid),
    .out_meta         (in_meta),
    .out_center       (in_center),
    .out_radius       (in_radius),
    .out_axis         (in_axis),
    .out_cutoff       (in_cutoff)
  );

  ccu_datapath u_datapath (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stall        (stall),
    .consts       (consts),
    .in_valid     (in_valid),
    .in_meta      (in_meta),
    .in_center    (in_center),
    .in_radius    (in_radius),
    .in_axis      (in_axis),
    .in_cutoff    (in_cutoff),
    .out_valid    (dp_valid),
    .out_meta     (dp_meta),
    .out_cone_cull(dp_cone_cull),
    .out_keep     (dp_keep),
    .out_level    (dp_level),
    .out_tx       (dp_tx),
    .out_ty       (dp_ty),
    .out_depth    (dp_depth)
  );

  ccu_tile_tags u_tile_tags (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .consts            (consts),
    .dp_valid          (dp_valid),
    .dp_meta           (dp_meta),
    .dp_cone_cull      (dp_cone_cull),
    .dp_keep           (dp_keep),
    .dp_level          (dp_level),
    .dp_tx             (dp_tx),
    .dp_ty             (dp_ty),
    .dp_depth          (dp_depth),
    .stall             (stall),
    .tile_req_valid_q  (tile_req_valid_q),
    .tile_req_ready    (tile_req_ready),
    .tile_req_data     (tile_req_data),
    .tile_fill_valid   (tile_fill_valid),
    .tile_fill_data    (tile_fill_data),
    .tile_fill_ready_q (tile_fill_ready_q),
    .fifo_push         (fifo_push),
    .fifo_entry        (fifo_entry),
    .fifo_full         (fifo_full),
    .way_pending       (way_pending),
    .release_valid     (release_valid),
    .release_ref       (release_ref),
    .bank_we           (bank_we),
    .bank_waddr        (bank_waddr),
    .bank_wdata        (bank_wdata),
    .drop_valid        (drop_valid),
    .drop_bank         (drop_bank),
    .fill_stray        (fill_stray)
  );

  ccu_inflight u_inflight (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (fifo_push),
    .push_entry (fifo_entry),
    .full       (fifo_full),
    .head_valid (head_valid),
    .head_entry (head_entry),
    .pop        (pop),
    .ram_ce     (fifo_ram_ce),
    .ram_we     (fifo_ram_we),
    .ram_addr   (fifo_ram_addr),
    .ram_wdata  (fifo_ram_wdata),
    .ram_rdata  (fifo_ram_rdata)
  );

  ccu_depth_test u_depth_test (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_entry    (head_entry),
    .pop           (pop),
    .way_pending   (way_pending),
    .release_valid (release_valid),
    .release_ref   (release_ref),
    .bank_we       (bank_we),
    .bank_waddr    (bank_waddr),
    .bank_wdata    (bank_wdata),
    .ram_ce        (tile_ram_ce),
    .ram_we        (tile_ram_we),
    .ram_addr      (tile_ram_addr),
    .ram_wdata     (tile_ram_wdata),
    .ram_rdata     (tile_ram_rdata),
    .res_valid     (res_valid),
    .res_meta      (res_meta),
    .res_survive   (res_survive),
    .res_ready     (res_ready),
    .depth_culled  (depth_culled)
  );

  ccu_append #(
    .DRAW_SLOTS (DRAW_SLOTS)
  ) u_append (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .res_valid    (res_valid),
    .res_meta     (res_meta),
    .res_survive  (res_survive),
    .res_ready    (res_ready),
    .capacity     (capacity),
    .disp_valid_q (disp_valid_q),
    .disp_ready   (disp_ready),
    .disp_data    (disp_data),
    .counts       (counts),
    .snapshot     (snapshot),
    .exit_valid   (exit_valid),
    .exit_bank    (exit_bank),
    .drop_full    (drop_full),
    .appended     (appended),
    .frame_seen   (frame_seen)
  );

  ccu_regs #(
    .DRAW_SLOTS (DRAW_SLOTS)
  ) u_regs (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_resp         (reg_resp),
    .reg_rdata        (reg_rdata),
    .reg_slverr       (reg_slverr),
    .consts           (consts),
    .capacity         (capacity),
    .shadow_committed (shadow_committed),
    .active_bank      (active_bank),
    .frame_swap       (frame_swap),
    .frame_nocommit   (frame_nocommit),
    .drop_range       (drop_range),
    .enter_valid      (enter_valid),
    .enter_bank       (enter_bank),
    .drop_valid       (drop_valid),
    .drop_bank        (drop_bank),
    .exit_valid       (exit_valid),
    .exit_bank        (exit_bank),
    .fill_stray       (fill_stray),
    .depth_culled     (depth_culled),
    .drop_full        (drop_full),
    .appended         (appended),
    .frame_seen       (frame_seen),
    .counts           (counts),
    .snapshot         (snapshot)
  );

  ccu_apb u_apb (
    .pclk            (pclk),
    .prst            (prst),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready_q),
    .apb_pslverr     (apb_pslverr_q),
    .req             (apb_req),
    .req_write       (apb_req_write),
    .req_addr        (apb_req_addr),
    .req_wdata       (apb_req_wdata),
    .done            (apb_done),
    .done_rdata      (apb_done_rdata),
    .done_slverr     (apb_done_slverr)
  );

  ccu_cdc_bridge u_cdc_bridge (
    .pclk        (pclk),
    .prst        (prst),
    .req         (apb_req),
    .req_write   (apb_req_write),
    .req_addr    (apb_req_addr),
    .req_wdata   (apb_req_wdata),
    .done        (apb_done),
    .done_rdata  (apb_done_rdata),
    .done_slverr (apb_done_slverr),
    .clk         (clk),
    .rst         (rst),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_resp    (reg_resp),
    .reg_rdata   (reg_rdata),
    .reg_slverr  (reg_slverr)
  );

  // tile banks, one per texel parity
  ccu_sram_256x64 u_tile_bank0 (
    .clk   (clk),
    .ce    (tile_ram_ce[0]),
    .we    (tile_ram_we[0]),
    .addr  (tile_ram_addr[0]),
    .wdata (tile_ram_wdata[0]),
    .rdata (tile_ram_rdata[0])
  );

  ccu_sram_256x64 u_tile_bank1 (
    .clk   (clk),
    .ce    (tile_ram_ce[1]),
    .we    (tile_ram_we[1]),
    .addr  (tile_ram_addr[1]),
    .wdata (tile_ram_wdata[1]),
    .rdata (tile_ram_rdata[1])
  );

  ccu_sram_256x64 u_tile_bank2 (
    .clk   (clk),
    .ce    (tile_ram_ce[2]),
    .we    (tile_ram_we[2]),
    .addr  (tile_ram_addr[2]),
    .wdata (tile_ram_wdata[2]),
    .rdata (tile_ram_rdata[2])
  );

  ccu_sram_256x64 u_tile_bank3 (
    .clk   (clk),
    .ce    (tile_ram_ce[3]),
    .we    (tile_ram_we[3]),
    .addr  (tile_ram_addr[3]),
    .wdata (tile_ram_wdata[3]),
    .rdata (tile_ram_rdata[3])
  );

  // in-flight buffer, even and odd entries
  ccu_sram_256x128 u_inflight0 (
    .clk   (clk),
    .ce    (fifo_ram_ce[0]),
    .we    (fifo_ram_we[0]),
    .addr  (fifo_ram_addr[0]),
    .wdata (fifo_ram_wdata[0]),
    .rdata (fifo_ram_rdata[0])
  );

  ccu_sram_256x128 u_inflight1 (
    .clk   (clk),
    .ce    (fifo_ram_ce[1]),
    .we    (fifo_ram_we[1]),
    .addr  (fifo_ram_addr[1]),
    .wdata (fifo_ram_wdata[1]),
    .rdata (fifo_ram_rdata[1])
  );

endmodule
