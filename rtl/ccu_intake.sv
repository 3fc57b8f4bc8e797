module ccu_intake
  import ccu_pkg::*;
#(
  parameter int DRAW_SLOTS = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             desc_valid,
  input  logic [255:0]     desc_data,
  output logic             desc_ready_q,

  input  logic             stall,
  input  logic             shadow_committed,
  input  logic             active_bank,
  output logic             frame_swap,
  output logic             frame_nocommit,
  output logic             drop_range,
  output logic             enter_valid,
  output logic             enter_bank,

  output logic             out_valid,
  output meta_t            out_meta,
  output logic [2:0][31:0] out_center,
  output logic [31:0]      out_radius,
  output logic [2:0][7:0]  out_axis,
  output logic [7:0]       out_cutoff
);

  // reserved bits above the frame-start flag are not stored
  localparam int STORED_W = DESC_FRAME_START + 1;

  logic [1:0][STORED_W-1:0] entry;
  logic [1:0] entry_clk;
  logic write_ptr;
  logic read_ptr;
  logic [1:0] fill;
  logic [1:0] fill_next;

  logic push;
  logic pop;
  logic head_valid;
  logic [STORED_W-1:0] head;
  logic [7:0] head_slot;
  logic head_frame;
  logic head_out_of_range;
  logic advance;
  logic drop;
  logic load;
  logic out_clk;

  // skid buffer at the pins
  assign push = desc_valid && desc_ready_q;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    ccu_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (push && write_ptr == i),
      .test_en (scan_en),
      .gclk    (entry_clk[i])
    );

    logic [STORED_W-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= desc_data[STORED_W-1:0];
    end

    assign entry[i] = stored;
  end

  assign fill_next = fill + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      fill <= 2'd0;
      desc_ready_q <= 1'b1;
    end else begin
      write_ptr <= write_ptr ^ push;
      read_ptr <= read_ptr ^ pop;
      fill <= fill_next;
      desc_ready_q <= fill_next != 2'd2;
    end
  end

  // decode and slot range check
  assign head_valid = fill != 2'd0;
  assign head = entry[read_ptr];
  assign head_slot = head[DESC_SLOT +: 8];
  assign head_frame = head[DESC_FRAME_START];
  assign head_out_of_range = head_slot >= 8'(DRAW_SLOTS);

  assign advance = !out_valid || !stall;
  assign drop = head_valid && head_out_of_range && !head_frame;
  assign load = head_valid && !drop && advance;
  assign pop = drop || load;

  // bank choice
  assign frame_swap = load && head_frame && shadow_committed;
  assign frame_nocommit = load && head_frame && !shadow_committed;
  assign drop_range = drop;
  assign enter_valid = load;
  assign enter_bank = active_bank ^ frame_swap;

  // datapath inputs
  ccu_clock_gate u_out_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_meta.marker <= head_out_of_range;
    out_meta.frame_start <= head_frame;
    out_meta.bank <= enter_bank;
    out_meta.slot <= head_out_of_range ? '0 : head_slot[SLOT_W-1:0];
    out_meta.id <= head[DESC_ID +: 32];
    out_center[0] <= head[DESC_CENTER_X +: 32];
    out_center[1] <= head[DESC_CENTER_Y +: 32];
    out_center[2] <= head[DESC_CENTER_Z +: 32];
    out_radius <= head[DESC_RADIUS +: 32];
    out_axis[0] <= head[DESC_AXIS_X +: 8];
    out_axis[1] <= head[DESC_AXIS_Y +: 8];
    out_axis[2] <= head[DESC_AXIS_Z +: 8];
    out_cutoff <= head[DESC_CUTOFF +: 8];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= load;
    end
  end

endmodule
