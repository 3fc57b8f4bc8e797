module ccu_tile_tags
  import ccu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  consts_t [1:0]          consts,
  input  logic                   dp_valid,
  input  meta_t                  dp_meta,
  input  logic                   dp_cone_cull,
  input  logic                   dp_keep,
  input  logic [3:0]             dp_level,
  input  logic [11:0]            dp_tx,
  input  logic [11:0]            dp_ty,
  input  logic [15:0]            dp_depth,
  output logic                   stall,
  output logic                   tile_req_valid_q,
  input  logic                   tile_req_ready,
  output logic [39:0]            tile_req_data,
  input  logic                   tile_fill_valid,
  input  logic [255:0]           tile_fill_data,
  output logic                   tile_fill_ready_q,
  output logic                   fifo_push,
  output entry_t                 fifo_entry,
  input  logic                   fifo_full,
  output logic [WAYS-1:0]        way_pending,
  input  logic                   release_valid,
  input  texel_ref_t [BANKS-1:0] release_ref,
  output logic                   bank_we,
  output logic [7:0]             bank_waddr,
  output logic [BANKS-1:0][63:0] bank_wdata,
  output logic                   drop_valid,
  output logic                   drop_bank,
  output logic                   fill_stray
);

  localparam int SETS = 4;
  localparam int SET_WAYS = 16;
  localparam int MISS_DEPTH = 4;
  localparam int OPEN_LIMIT = 16;
  localparam int OPEN_W = 5;
  localparam int REF_W = 10;

  typedef struct packed {
    logic [15:0] handle;
    logic [3:0] level;
    logic [8:0] row;
    logic [8:0] column;
  } tag_t;

  typedef struct packed {
    meta_t meta;
    logic cone_cull;
    logic keep;
    logic [15:0] depth;
    logic [15:0] handle;
    logic [3:0] level;
    logic [11:0] tx;
    logic [11:0] ty;
    logic [9:0] column_next;
    logic [9:0] row_next;
  } cluster_t;

  function automatic logic [3:0] first_set_bit(input logic [SET_WAYS-1:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = SET_WAYS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] encode_one_hot(input logic [SET_WAYS-1:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < SET_WAYS; i++) begin
      if (bits[i]) begin
        index = index | 4'(i);
      end
    end
    return index;
  endfunction

  // skid entry
  cluster_t incoming;

  always_comb begin
    incoming.meta = dp_meta;
    incoming.cone_cull = dp_cone_cull;
    incoming.keep = dp_keep;
    incoming.depth = dp_depth;
    incoming.handle = consts[dp_meta.bank].pyr_handle;
    incoming.level = dp_level;
    incoming.tx = dp_tx;
    incoming.ty = dp_ty;
    incoming.column_next = 10'(dp_tx[11:3]) + 10'(&dp_tx[2:0]);
    incoming.row_next = 10'(dp_ty[11:3]) + 10'(&dp_ty[2:0]);
  end

  // skid buffer
  cluster_t skid_head;
  cluster_t skid_next;
  logic [1:0] skid_valid;
  logic skid_push;
  logic skid_pop;
  logic [1:0] skid_count_next;

  assign skid_push = dp_valid && !stall;

  always_comb begin
    skid_count_next = 2'(skid_valid[0]) + 2'(skid_valid[1]) + 2'(skid_push) - 2'(skid_pop);
  end

  // stall is the second entry's valid bit, so the cluster already on its way
  // when it rises still has a place
  assign stall = skid_valid[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= '0;
    end else begin
      skid_valid[0] <= skid_count_next != 2'd0;
      skid_valid[1] <= skid_count_next == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop && skid_valid[1]) begin
      skid_head <= skid_next;
    end else if (skid_push && (skid_pop || !skid_valid[0])) begin
      skid_head <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push && (skid_pop ? skid_valid[1] : skid_valid[0])) begin
      skid_next <= incoming;
    end
  end

  // tag state
  tag_t [WAYS-1:0] tag;
  logic [WAYS-1:0] lookup_valid;
  logic [WAYS-1:0] pending;
  logic [WAYS-1:0][REF_W-1:0] ref_count;
  logic [SETS-1:0][3:0] replace_pointer;
  logic frame_cleared;

  assign way_pending = pending;

  // tag stage
  cluster_t head;
  logic head_valid;
  logic clear_now;
  logic [WAYS-1:0] visible;
  logic [SETS-1:0][SET_WAYS-1:0] hit_vector;
  logic [SETS-1:0] hit;
  logic [SETS-1:0][3:0] hit_index;
  logic [SETS-1:0] miss;

  assign head = skid_head;
  assign head_valid = skid_valid[0];

  // footprint decode
  logic head_marker;
  logic head_drop;
  logic head_keep;
  logic head_lookup;
  logic [9:0] column;
  logic [9:0] row;
  logic [SETS-1:0] needed;
  logic [SETS-1:0][9:0] set_column;
  logic [SETS-1:0][9:0] set_row;
  logic [3:0] x_low_next;
  logic [3:0] y_low_next;
  logic [1:0][3:0] texel_x;
  logic [1:0][3:0] texel_y;

  assign head_marker = head.meta.marker || (head.cone_cull && head.meta.frame_start);
  assign head_drop = head.cone_cull && !head_marker;
  assign head_keep = head.keep && !head.cone_cull && !head_marker;
  assign head_lookup = !head.keep && !head.cone_cull && !head_marker;
  assign column = {1'b0, head.tx[11:3]};
  assign row = {1'b0, head.ty[11:3]};
  assign x_low_next = head.tx[3:0] + 4'd1;
  assign y_low_next = head.ty[3:0] + 4'd1;

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      needed[s] = (column[0] == s[0] || head.column_next[0] == s[0]) && (row[0] == s[1] || head.row_next[0] == s[1]);
      set_column[s] = (column[0] == s[0]) ? column : head.column_next;
      set_row[s] = (row[0] == s[1]) ? row : head.row_next;
    end
    for (int p = 0; p < 2; p++) begin
      texel_x[p] = (head.tx[0] == p[0]) ? head.tx[3:0] : x_low_next;
      texel_y[p] = (head.ty[0] == p[0]) ? head.ty[3:0] : y_low_next;
    end
  end

  // lookup
  assign clear_now = head_valid && head.meta.frame_start && !frame_cleared;
  assign visible = clear_now ? '0 : lookup_valid;

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      for (int i = 0; i < SET_WAYS; i++) begin
        hit_vector[s][i] = visible[s*SET_WAYS+i] && tag[s*SET_WAYS+i] == {head.handle, head.level, set_row[s][9:1], set_column[s][9:1]};
      end
      hit[s] = |hit_vector[s];
      hit_index[s] = encode_one_hot(hit_vector[s]);
      miss[s] = head_lookup && needed[s] && !hit[s];
    end
  end

  // victim choice
  logic [WAYS-1:0] evictable;
  logic [SETS-1:0][SET_WAYS-1:0] candidates;
  logic [SETS-1:0][SET_WAYS-1:0] candidates_ahead;
  logic [SETS-1:0] victim_found;
  logic [SETS-1:0][3:0] victim_index;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      evictable[w] = !pending[w] && ref_count[w] == '0;
    end

    for (int s = 0; s < SETS; s++) begin
      // empty ways go first, then round robin from the pointer
      if (|(evictable[s*SET_WAYS +: SET_WAYS] & ~lookup_valid[s*SET_WAYS +: SET_WAYS])) begin
        candidates[s] = evictable[s*SET_WAYS +: SET_WAYS] & ~lookup_valid[s*SET_WAYS +: SET_WAYS];
      end else begin
        candidates[s] = evictable[s*SET_WAYS +: SET_WAYS];
      end
      candidates_ahead[s] = candidates[s] & (16'hffff << replace_pointer[s]);
      victim_found[s] = |candidates[s];
      if (|candidates_ahead[s]) begin
        victim_index[s] = first_set_bit(candidates_ahead[s]);
      end else begin
        victim_index[s] = first_set_bit(candidates[s]);
      end
    end
  end

  // one miss is allocated per cycle
  logic [1:0] miss_set;
  logic miss_any;
  logic miss_several;
  logic [MISS_DEPTH-1:0] miss_queue_valid;
  logic [OPEN_W-1:0] open_count;
  logic request_room;
  logic allocate;
  logic [WAY_W-1:0] victim_way;
  logic [WAYS-1:0] victim_one_hot;
  logic lookup_done;
  logic done;

  always_comb begin
    miss_set = 2'd0;
    for (int s = SETS - 1; s >= 0; s--) begin
      if (miss[s]) begin
        miss_set = 2'(s);
      end
    end
  end

  assign miss_any = |miss;
  assign miss_several = (miss & (miss - 4'd1)) != '0;
  assign request_room = !miss_queue_valid[MISS_DEPTH-1] && open_count != OPEN_W'(OPEN_LIMIT);
  assign allocate = head_valid && miss_any && victim_found[miss_set] && request_room;
  assign victim_way = {miss_set, victim_index[miss_set]};
  assign victim_one_hot = allocate ? (WAYS'(1) << victim_way) : '0;
  assign lookup_done = !miss_any || (!miss_several && allocate);
  assign done = head_valid && (head_drop || (!fifo_full && (!head_lookup || lookup_done)));
  assign skid_pop = done;

  // way of each set for the entry
  logic [SETS-1:0][3:0] set_way;
  logic [WAYS-1:0] referenced;

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      set_way[s] = hit[s] ? hit_index[s] : victim_index[s];
    end
    for (int w = 0; w < WAYS; w++) begin
      referenced[w] = done && head_lookup && needed[w/SET_WAYS] && set_way[w/SET_WAYS] == 4'(w % SET_WAYS);
    end
  end

  // tag write
  tag_t new_tag;

  assign new_tag = {head.handle, head.level, set_row[miss_set][9:1], set_column[miss_set][9:1]};

  for (genvar w = 0; w < WAYS; w++) begin : g_tag
    logic tag_clock;
    tag_t stored;

    ccu_clock_gate u_tag_gate (
      .clk     (clk),
      .en      (victim_one_hot[w]),
      .test_en (scan_en),
      .gclk    (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      stored <= new_tag;
    end

    assign tag[w] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= '0;
      frame_cleared <= 1'b0;
      replace_pointer <= '0;
    end else begin
      if (clear_now) begin
        lookup_valid <= victim_one_hot;
      end else begin
        lookup_valid <= lookup_valid | victim_one_hot;
      end
      frame_cleared <= (frame_cleared || clear_now) && !done;
      if (allocate) begin
        replace_pointer[miss_set] <= victim_index[miss_set] + 4'd1;
      end
    end
  end

  // reference counts
  logic [WAYS-1:0] released;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      released[w] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (release_valid && release_ref[b].way == WAY_W'(w)) begin
          released[w] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_count <= '0;
    end else begin
      for (int w = 0; w < WAYS; w++) begin
        if (referenced[w] && !released[w]) begin
          ref_count[w] <= ref_count[w] + REF_W'(1);
        end else if (released[w] && !referenced[w]) begin
          ref_count[w] <= ref_count[w] - REF_W'(1);
        end
      end
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_ref_check
    no_count_underflow : assert property (@(posedge clk) disable iff (rst !== 1'b0) released[w] |-> ref_count[w] != '0 || referenced[w]);
  end

  // output to the in-flight buffer
  logic [1:0][1:0] entry_word;
  logic [1:0][1:0] entry_lane;
  logic [1:0] entry_row_bit;
  logic [1:0] entry_column_bit;
  logic [SETS-1:0][3:0] entry_set_way;
  logic [15:0] entry_depth;
  logic entry_keep;
  meta_t entry_meta;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_push <= 1'b0;
      drop_valid <= 1'b0;
    end else begin
      fifo_push <= done && !head_drop;
      drop_valid <= done && head_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      for (int p = 0; p < 2; p++) begin
        entry_word[p] <= texel_y[p][2:1];
        entry_lane[p] <= texel_x[p][2:1];
        entry_row_bit[p] <= texel_y[p][3];
        entry_column_bit[p] <= texel_x[p][3];
      end
      entry_set_way <= set_way;
      entry_depth <= head.depth;
      entry_keep <= head_keep;
      entry_meta.marker <= head_marker;
      entry_meta.frame_start <= head.meta.frame_start;
      entry_meta.bank <= head.meta.bank;
      entry_meta.slot <= head.meta.slot;
      entry_meta.id <= head.meta.id;
    end
  end

  always_comb begin
    fifo_entry = '0;
    for (int b = 0; b < BANKS; b++) begin
      fifo_entry.texel[b].way = {entry_row_bit[b/2], entry_column_bit[b%2], entry_set_way[{entry_row_bit[b/2], entry_column_bit[b%2]}]};
      fifo_entry.texel[b].word = entry_word[b/2];
      fifo_entry.texel[b].lane = entry_lane[b%2];
    end
    fifo_entry.depth = entry_depth;
    fifo_entry.keep = entry_keep;
    fifo_entry.marker = entry_meta.marker;
    fifo_entry.frame_start = entry_meta.frame_start;
    fifo_entry.bank = entry_meta.bank;
    fifo_entry.slot = entry_meta.slot;
    fifo_entry.id = entry_meta.id;
  end

  assign drop_bank = entry_meta.bank;

  // miss queue
  typedef struct packed {
    logic [WAY_W-1:0] way;
    logic [39:0] request;
  } miss_t;

  miss_t miss_entry;
  miss_t miss_head;
  logic request_sent;

  assign miss_entry.way = victim_way;
  assign miss_entry.request = {head.handle, head.level, set_row[miss_set], set_column[miss_set]};
  assign request_sent = tile_req_valid_q && tile_req_ready;

  ccu_shift_queue #(
    .item_t (miss_t),
    .DEPTH  (MISS_DEPTH)
  ) u_miss_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (allocate),
    .push_data (miss_entry),
    .pop       (request_sent),
    .valid     (miss_queue_valid),
    .head      (miss_head)
  );

  assign tile_req_valid_q = miss_queue_valid[0];
  assign tile_req_data = miss_head.request;

  // requests at the l1, in order
  logic [OPEN_LIMIT-1:0] sent_valid;
  logic [WAY_W-1:0] fill_way;
  logic fill_last;

  ccu_shift_queue #(
    .item_t (logic [WAY_W-1:0]),
    .DEPTH  (OPEN_LIMIT)
  ) u_sent_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (request_sent),
    .push_data (miss_head.way),
    .pop       (fill_last),
    .valid     (sent_valid),
    .head      (fill_way)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      open_count <= '0;
    end else if (allocate && !fill_last) begin
      open_count <= open_count + 1'b1;
    end else if (fill_last && !allocate) begin
      open_count <= open_count - 1'b1;
    end
  end

  // fill register at the notch
  logic fill_valid_q;
  logic [255:0] fill_data_q;
  logic fill_clock;
  logic [1:0] fill_beat;
  logic fill_write;

  ccu_clock_gate u_fill_gate (
    .clk     (clk),
    .en      (tile_fill_valid),
    .test_en (scan_en),
    .gclk    (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_data_q <= tile_fill_data;
  end

  // the top closes ready with the synchronized reset, so a register here
  // would only hold ready low for one cycle after release
  assign tile_fill_ready_q = 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= tile_fill_valid;
    end
  end

  assign fill_write = fill_valid_q && sent_valid[0];
  assign fill_last = fill_write && fill_beat == 2'd3;
  assign fill_stray = fill_valid_q && !sent_valid[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_beat <= '0;
    end else if (fill_write) begin
      fill_beat <= fill_beat + 2'd1;
    end
  end

  // beat k holds rows 2k and 2k+1, each bank takes one texel parity
  assign bank_we = fill_write;
  assign bank_waddr = {fill_way, fill_beat};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < 4; l++) begin
        bank_wdata[b][16*l +: 16] = fill_data_q[16*(8*(b/2) + 2*l + b%2) +: 16];
      end
    end
  end

  // pending from allocation to the fourth beat
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      for (int w = 0; w < WAYS; w++) begin
        if (victim_one_hot[w]) begin
          pending[w] <= 1'b1;
        end else if (fill_last && fill_way == WAY_W'(w)) begin
          pending[w] <= 1'b0;
        end
      end
    end
  end

  no_skid_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0) skid_push |-> !skid_valid[1] || skid_pop);
  no_open_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0) request_sent |-> !sent_valid[OPEN_LIMIT-1]);

endmodule
