module ccu_inflight
  import ccu_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              push,
  input  entry_t            push_entry,
  output logic              full,
  output logic              head_valid,
  output entry_t            head_entry,
  input  logic              pop,
  output logic [1:0]        ram_ce,
  output logic [1:0]        ram_we,
  output logic [1:0][7:0]   ram_addr,
  output logic [1:0][127:0] ram_wdata,
  input  logic [1:0][127:0] ram_rdata
);

  localparam int PREFETCH = 4;

  // the reserved field is neither stored nor carried
  typedef struct packed {
    texel_ref_t [BANKS-1:0] texel;
    logic [15:0] depth;
    logic keep;
    logic marker;
    logic frame_start;
    logic bank;
    logic [SLOT_W-1:0] slot;
    logic [31:0] id;
  } body_t;

  function automatic body_t body_of(input entry_t entry);
    body_t body;
    body.texel = entry.texel;
    body.depth = entry.depth;
    body.keep = entry.keep;
    body.marker = entry.marker;
    body.frame_start = entry.frame_start;
    body.bank = entry.bank;
    body.slot = entry.slot;
    body.id = entry.id;
    return body;
  endfunction

  function automatic entry_t entry_of(input body_t body);
    entry_t entry;
    entry = '0;
    entry.texel = body.texel;
    entry.depth = body.depth;
    entry.keep = body.keep;
    entry.marker = body.marker;
    entry.frame_start = body.frame_start;
    entry.bank = body.bank;
    entry.slot = body.slot;
    entry.id = body.id;
    return entry;
  endfunction

  // the tag stage pushes one cycle after it sees full low, so two entries
  // beyond the threshold must still fit in the gather register
  localparam logic [9:0] FULL_LEVEL = 10'd513;

  logic write_phase;
  logic [9:0] write_pointer;
  logic [9:0] read_pointer;
  logic [7:0] write_address_next;
  logic [7:0] read_address_next;
  logic [9:0] storage_count;
  logic [9:0] storage_room;
  logic [1:0] gather_count;
  logic [1:0] remaining;
  logic [1:0] write_count;
  logic [1:0] read_count;
  logic [2:0] prefetch_count;
  logic [2:0] prefetch_room;

  assign storage_count = write_pointer - read_pointer;
  assign storage_room = 10'd512 - storage_count;
  assign write_address_next = write_pointer[8:1] + 8'(write_pointer[0]);
  assign read_address_next = read_pointer[8:1] + 8'(read_pointer[0]);
  assign prefetch_room = 3'(PREFETCH) - prefetch_count;

  // write and read cycles alternate
  always_comb begin
    write_count = 2'd0;
    read_count = 2'd0;
    if (write_phase) begin
      if (gather_count == 2'd2 && storage_room == 10'd1) begin
        write_count = 2'd1;
      end else if (storage_room != 10'd0) begin
        write_count = gather_count;
      end
    end else begin
      if (storage_count >= 10'd2 && prefetch_room >= 3'd2) begin
        read_count = 2'd2;
      end else if (storage_count != 10'd0 && prefetch_room != 3'd0) begin
        read_count = 2'd1;
      end
    end
  end

  assign remaining = gather_count - write_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_phase <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      gather_count <= '0;
      full <= 1'b0;
    end else begin
      write_phase <= !write_phase;
      write_pointer <= write_pointer + 10'(write_count);
      read_pointer <= read_pointer + 10'(read_count);
      gather_count <= remaining + 2'(push);
      full <= storage_count + 10'(gather_count) + 10'(push) - 10'(read_count) >= FULL_LEVEL;
    end
  end

  // gather register
  body_t [1:0] gather;
  logic [1:0] gather_load;
  logic [1:0] gather_clock;
  logic gather_shift;

  assign gather_shift = gather_count == 2'd2 && write_count == 2'd1;
  assign gather_load[0] = gather_shift || (push && remaining == 2'd0);
  assign gather_load[1] = push && remaining == 2'd1;

  for (genvar g = 0; g < 2; g++) begin : g_gather
    body_t stored;

    ccu_clock_gate u_gate (
      .clk     (clk),
      .en      (gather_load[g]),
      .test_en (scan_en),
      .gclk    (gather_clock[g])
    );

    if (g == 0) begin : g_head
      always_ff @(posedge gather_clock[g]) begin
        stored <= gather_shift ? gather[1] : body_of(push_entry);
      end
    end else begin : g_tail
      always_ff @(posedge gather_clock[g]) begin
        stored <= body_of(push_entry);
      end
    end

    assign gather[g] = stored;
  end

  // entry n sits in sram n mod 2 at address n div 2
  logic [1:0] write_here;
  logic [1:0] read_here;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (write_pointer[0] == k[0]) begin
        write_here[k] = write_count != 2'd0;
        ram_wdata[k] = entry_of(gather[0]);
      end else begin
        write_here[k] = write_count == 2'd2;
        ram_wdata[k] = entry_of(gather[1]);
      end

      if (read_pointer[0] == k[0]) begin
        read_here[k] = read_count != 2'd0;
      end else begin
        read_here[k] = read_count == 2'd2;
      end

      if (write_phase) begin
        ram_addr[k] = (write_pointer[0] == k[0]) ? write_pointer[8:1] : write_address_next;
      end else begin
        ram_addr[k] = (read_pointer[0] == k[0]) ? read_pointer[8:1] : read_address_next;
      end

      ram_ce[k] = write_here[k] || read_here[k];
      ram_we[k] = write_here[k];
    end
  end

  // prefetch register
  logic [1:0] arriving;
  logic first_sram;
  logic [1:0] prefetch_write;
  logic [1:0] prefetch_read;
  body_t [PREFETCH-1:0] slot;
  logic [PREFETCH-1:0] slot_load;
  logic [PREFETCH-1:0] slot_second;
  logic [PREFETCH-1:0] slot_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      arriving <= '0;
      prefetch_write <= '0;
      prefetch_read <= '0;
      prefetch_count <= '0;
    end else begin
      arriving <= read_count;
      prefetch_write <= prefetch_write + arriving;
      prefetch_read <= prefetch_read + 2'(pop);
      prefetch_count <= prefetch_count + 3'(arriving) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    first_sram <= read_pointer[0];
  end

  for (genvar p = 0; p < PREFETCH; p++) begin : g_slot
    body_t stored;

    assign slot_second[p] = arriving == 2'd2 && 2'(p) == prefetch_write + 2'd1;
    assign slot_load[p] = slot_second[p] || (arriving != 2'd0 && 2'(p) == prefetch_write);

    ccu_clock_gate u_gate (
      .clk     (clk),
      .en      (slot_load[p]),
      .test_en (scan_en),
      .gclk    (slot_clock[p])
    );

    always_ff @(posedge slot_clock[p]) begin
      stored <= body_of(ram_rdata[first_sram ^ slot_second[p]]);
    end

    assign slot[p] = stored;
  end

  assign head_valid = prefetch_count != 3'd0;
  assign head_entry = entry_of(slot[prefetch_read]);

  no_gather_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0) 2'(remaining) + 3'(push) <= 3'd2);
  no_pop_when_empty : assert property (@(posedge clk) disable iff (rst !== 1'b0) pop |-> head_valid);
  no_prefetch_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0) prefetch_count <= 3'(PREFETCH));

endmodule
