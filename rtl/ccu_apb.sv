module ccu_apb (
  input  logic        pclk,
  input  logic        prst,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        done,
  input  logic [31:0] done_rdata,
  input  logic        done_slverr
);

  logic setup;
  logic finish;

  // an access phase with no request behind it began while the reset was
  // still being released, so it starts its request there
  assign setup = apb_psel && !req && !apb_pready;
  assign finish = req && done;

  // request held for the crossing
  always_ff @(posedge pclk) begin
    if (setup) begin
      req_write <= apb_pwrite;
      req_addr <= apb_paddr;
      req_wdata <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      req <= 1'b0;
    end else if (setup) begin
      req <= 1'b1;
    end else if (finish) begin
      req <= 1'b0;
    end
  end

  // completion
  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= finish;
      apb_pslverr <= finish && done_slverr;
      apb_prdata <= finish && !done_slverr ? done_rdata : '0;
    end
  end

endmodule
