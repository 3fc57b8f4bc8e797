module ccu_shift_queue #(
  parameter type item_t = logic [7:0],
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  item_t            push_data,
  input  logic             pop,
  output logic [DEPTH-1:0] valid,
  output item_t            head
);

  item_t [DEPTH-1:0] data;
  item_t [DEPTH-1:0] data_behind;
  logic [DEPTH-1:0] shifted_valid;
  logic [DEPTH-1:0] load_push;

  assign head = data[0];

  // entries move toward the head on pop, a push lands behind the last one
  for (genvar i = 0; i < DEPTH - 1; i++) begin : g_behind
    assign data_behind[i] = data[i+1];
  end

  assign data_behind[DEPTH-1] = data[DEPTH-1];
  assign shifted_valid = pop ? valid >> 1 : valid;
  assign load_push = push ? ~shifted_valid & {shifted_valid[DEPTH-2:0], 1'b1} : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= shifted_valid | load_push;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (load_push[i]) begin
        data[i] <= push_data;
      end else if (pop) begin
        data[i] <= data_behind[i];
      end
    end
  end

  no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0) push |-> !valid[DEPTH-1] || pop);
  no_underflow : assert property (@(posedge clk) disable iff (rst !== 1'b0) pop |-> valid[0]);

endmodule
