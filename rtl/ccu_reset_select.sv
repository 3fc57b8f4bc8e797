module ccu_reset_select (
  input  logic test_mode,
  input  logic pin_n,
  input  logic sync_n,
  output logic rst
);

  logic pin_reset;

  assign pin_reset = test_mode && !pin_n;
  assign rst = pin_reset || (!test_mode && !sync_n);

endmodule
