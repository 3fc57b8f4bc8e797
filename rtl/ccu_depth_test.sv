module ccu_depth_test
  import ccu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   head_valid,
  input  entry_t                 head_entry,
  output logic                   pop,
  input  logic [WAYS-1:0]        way_pending,
  output logic                   release_valid,
  output texel_ref_t [BANKS-1:0] release_ref,
  input  logic                   bank_we,
  input  logic [7:0]             bank_waddr,
  input  logic [BANKS-1:0][63:0] bank_wdata,
  output logic [BANKS-1:0]       ram_ce,
  output logic [BANKS-1:0]       ram_we,
  output logic [BANKS-1:0][7:0]  ram_addr,
  output logic [BANKS-1:0][63:0] ram_wdata,
  input  logic [BANKS-1:0][63:0] ram_rdata,
  output logic                   res_valid,
  output meta_t                  res_meta,
  output logic                   res_survive,
  input  logic                   res_ready,
  output logic                   depth_culled
);

  localparam int RESULTS = 3;

  // head readiness
  logic skip;
  logic [BANKS-1:0] texel_pending;
  logic ways_ready;
  logic [RESULTS-1:0] result_valid;
  logic compare_valid;
  logic credit;
  logic issue;
  logic read;

  assign skip = head_entry.keep || head_entry.marker;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      texel_pending[b] = way_pending[head_entry.texel[b].way];
    end
  end

  assign ways_ready = texel_pending == '0;

  // a result slot is held for every entry past this stage
  assign credit = !result_valid[RESULTS-1] && !(result_valid[RESULTS-2] && compare_valid);

  // fills own the banks in their cycle
  assign issue = head_valid && credit && (skip || (ways_ready && !bank_we));
  assign read = issue && !skip;
  assign pop = issue;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      ram_ce[b] = bank_we || read;
      ram_we[b] = bank_we;
      ram_addr[b] = bank_we ? bank_waddr : {head_entry.texel[b].way, head_entry.texel[b].word};
      ram_wdata[b] = bank_wdata[b];
    end
  end

  // compare stage
  logic compare_clock;
  logic compare_read;
  logic compare_keep;
  meta_t compare_meta;
  logic [15:0] compare_depth;
  texel_ref_t [BANKS-1:0] compare_ref;

  ccu_clock_gate u_compare_gate (
    .clk     (clk),
    .en      (issue),
    .test_en (scan_en),
    .gclk    (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    compare_keep <= head_entry.keep;
    compare_meta.marker <= head_entry.marker;
    compare_meta.frame_start <= head_entry.frame_start;
    compare_meta.bank <= head_entry.bank;
    compare_meta.slot <= head_entry.slot;
    compare_meta.id <= head_entry.id;
    compare_depth <= head_entry.depth;
    compare_ref <= head_entry.texel;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      compare_read <= 1'b0;
    end else begin
      compare_valid <= issue;
      compare_read <= read;
    end
  end

  assign release_valid = compare_valid && compare_read;
  assign release_ref = compare_ref;

  // the four compares run side by side straight off the bank outputs, which
  // keeps the minimum out of the path behind the sram access
  logic [BANKS-1:0][15:0] texel;
  logic [BANKS-1:0] behind;
  logic culled;
  logic survive;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      texel[b] = ram_rdata[b][16*compare_ref[b].lane +: 16];
      behind[b] = compare_depth < texel[b];
    end
  end

  assign culled = compare_read && behind == '1;

  always_comb begin
    if (compare_meta.marker) begin
      survive = 1'b0;
    end else if (compare_keep) begin
      survive = 1'b1;
    end else begin
      survive = !culled;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      depth_culled <= 1'b0;
    end else begin
      depth_culled <= compare_valid && culled && !compare_meta.frame_start;
    end
  end

  // results in order to the append unit
  typedef struct packed {
    meta_t meta;
    logic survive;
  } result_t;

  result_t result_head;

  ccu_shift_queue #(
    .item_t (result_t),
    .DEPTH  (RESULTS)
  ) u_results (
    .clk       (clk),
    .rst       (rst),
    .push      (compare_valid),
    .push_data ({compare_meta, survive}),
    .pop       (res_valid && res_ready),
    .valid     (result_valid),
    .head      (result_head)
  );

  assign res_valid = result_valid[0];
  assign res_meta = result_head.meta;
  assign res_survive = result_head.survive;

endmodule
