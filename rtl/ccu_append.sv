module ccu_append
  import ccu_pkg::*;
#(
  parameter int DRAW_SLOTS = 32
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  input  logic                               res_valid,
  input  meta_t                              res_meta,
  input  logic                               res_survive,
  output logic                               res_ready,

  input  logic [1:0][DRAW_SLOTS-1:0][15:0]   capacity,

  output logic                               disp_valid_q,
  input  logic                               disp_ready,
  output logic [63:0]                        disp_data,

  output logic [DRAW_SLOTS-1:0][15:0]        counts,
  output logic [DRAW_SLOTS-1:0][15:0]        snapshot,
  output logic                               exit_valid,
  output logic                               exit_bank,
  output logic                               drop_full,
  output logic                               appended,
  output logic                               frame_seen
);

  typedef struct packed {
    logic survive;
    meta_t meta;
  } result_t;

  typedef struct packed {
    logic [15:0] position;
    logic [SLOT_W-1:0] slot;
    logic [31:0] id;
  } dispatch_t;

  // input buffer
  result_t [1:0] in_entry;
  logic in_write_ptr;
  logic in_read_ptr;
  logic [1:0] in_fill;
  logic [1:0] in_fill_next;
  logic in_push;
  logic in_pop;
  result_t head;
  logic head_valid;

  assign in_push = res_valid && res_ready;
  assign in_fill_next = in_fill + {1'b0, in_push} - {1'b0, in_pop};
  assign head_valid = in_fill != 2'd0;
  assign head = in_entry[in_read_ptr];

  always_ff @(posedge clk) begin
    if (in_push) begin
      in_entry[in_write_ptr] <= '{survive: res_survive, meta: res_meta};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_write_ptr <= 1'b0;
      in_read_ptr <= 1'b0;
      in_fill <= 2'd0;
      res_ready <= 1'b1;
    end else begin
      in_write_ptr <= in_write_ptr ^ in_push;
      in_read_ptr <= in_read_ptr ^ in_pop;
      in_fill <= in_fill_next;
      res_ready <= in_fill_next != 2'd2;
    end
  end

  // slot decode and capacity of the cluster's bank
  logic [DRAW_SLOTS-1:0] head_onehot;
  logic [15:0] head_capacity;

  always_comb begin
    head_capacity = '0;
    for (int s = 0; s < DRAW_SLOTS; s++) begin
      head_onehot[s] = head.meta.slot == SLOT_W'(s);
      head_capacity = head_capacity | ({16{head_onehot[s]}} & capacity[head.meta.bank][s]);
    end
  end

  // append stage
  logic stage_valid;
  logic [DRAW_SLOTS-1:0] stage_target;
  logic [DRAW_SLOTS-1:0] stage_select;
  logic [15:0] stage_capacity;
  logic stage_append;
  logic stage_frame;
  logic stage_bank;
  logic [SLOT_W-1:0] stage_slot;
  logic [31:0] stage_id;
  logic stage_fire;
  logic out_room;

  assign stage_fire = stage_valid && (out_room || !stage_append);
  assign in_pop = head_valid && (!stage_valid || stage_fire);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (!stage_valid || stage_fire) begin
      stage_valid <= head_valid;
    end
  end

  // a frame start reads no count, so its position and capacity check see 0
  always_ff @(posedge clk) begin
    if (in_pop) begin
      stage_target <= head_onehot;
      stage_select <= head.meta.frame_start ? '0 : head_onehot;
      stage_capacity <= head_capacity;
      stage_append <= head.survive && !head.meta.marker;
      stage_frame <= head.meta.frame_start;
      stage_bank <= head.meta.bank;
      stage_slot <= head.meta.slot;
      stage_id <= head.meta.id;
    end
  end

  // slot table loop
  logic [15:0] count_read;
  logic full;
  logic increment;
  logic [15:0] count_next;
  logic [DRAW_SLOTS-1:0] count_clk;
  logic snapshot_clk;

  always_comb begin
    count_read = '0;
    for (int s = 0; s < DRAW_SLOTS; s++) begin
      count_read = count_read | ({16{stage_select[s]}} & counts[s]);
    end
  end

  assign full = count_read == stage_capacity;
  assign increment = stage_append && !full;
  assign count_next = increment ? count_read + 16'd1 : count_read;

  for (genvar s = 0; s < DRAW_SLOTS; s++) begin : g_slot
    ccu_clock_gate u_count_gate (
      .clk     (clk),
      .en      (rst || (stage_fire && (stage_frame || (stage_target[s] && stage_append)))),
      .test_en (scan_en),
      .gclk    (count_clk[s])
    );

    logic [15:0] count;

    always_ff @(posedge count_clk[s]) begin
      if (rst || !stage_target[s]) begin
        count <= '0;
      end else begin
        count <= count_next;
      end
    end

    assign counts[s] = count;
  end

  ccu_clock_gate u_snapshot_gate (
    .clk     (clk),
    .en      (rst || (stage_fire && stage_frame)),
    .test_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (rst) begin
      snapshot <= '0;
    end else begin
      snapshot <= counts;
    end
  end

  // events
  assign exit_valid = stage_fire;
  assign exit_bank = stage_bank;
  assign frame_seen = stage_fire && stage_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      appended <= 1'b0;
      drop_full <= 1'b0;
    end else begin
      appended <= stage_fire && increment;
      drop_full <= stage_fire && stage_append && full;
    end
  end

  // output register at the pins with one skid entry behind it
  dispatch_t out_main;
  dispatch_t out_spare;
  logic spare_valid;
  logic out_push;
  logic out_pop;
  logic write_main;
  logic write_spare;
  logic main_valid_next;
  logic spare_valid_next;

  assign out_push = stage_fire && increment;
  assign out_pop = disp_valid_q && disp_ready;
  assign write_main = !disp_valid_q || (out_pop && !spare_valid);
  assign write_spare = disp_valid_q && !out_pop && !spare_valid;
  assign main_valid_next = (disp_valid_q && !out_pop) || spare_valid || out_push;
  assign spare_valid_next = (spare_valid && !out_pop) || (out_push && disp_valid_q && !out_pop);

  // the free register is written for every survivor, and becomes valid only when the slot had room
  always_ff @(posedge clk) begin
    if (out_pop && spare_valid) begin
      out_main <= out_spare;
    end else if (stage_fire && stage_append && write_main) begin
      out_main <= '{position: count_read, slot: stage_slot, id: stage_id};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_fire && stage_append && write_spare) begin
      out_spare <= '{position: count_read, slot: stage_slot, id: stage_id};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      disp_valid_q <= 1'b0;
      spare_valid <= 1'b0;
      out_room <= 1'b1;
    end else begin
      disp_valid_q <= main_valid_next;
      spare_valid <= spare_valid_next;
      out_room <= !spare_valid_next;
    end
  end

  assign disp_data = {8'd0, out_main.position, {(8 - SLOT_W){1'b0}}, out_main.slot, out_main.id};

endmodule
