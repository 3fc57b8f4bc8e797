module ccu_cdc_bridge (
  input  logic        pclk,
  input  logic        prst,
  input  logic        req,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        done,
  output logic [31:0] done_rdata,
  output logic        done_slverr,

  input  logic        clk,
  input  logic        rst,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_resp,
  input  logic [31:0] reg_rdata,
  input  logic        reg_slverr
);

  logic request;
  logic release_wait;
  logic ack;
  logic ack_pclk;
  logic request_clk;
  logic core_reset_pclk;
  logic apb_reset_clk;
  logic [31:0] resp_rdata;
  logic resp_slverr;

  // resets of the other side
  ccu_sync u_core_reset_sync (
    .clk (pclk),
    .d   (rst),
    .q   (core_reset_pclk)
  );

  ccu_sync u_apb_reset_sync (
    .clk (clk),
    .d   (prst),
    .q   (apb_reset_clk)
  );

  // handshake
  ccu_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_clk)
  );

  ccu_sync u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_pclk)
  );

  // apb side of the handshake
  always_ff @(posedge pclk) begin
    if (prst || core_reset_pclk) begin
      request <= 1'b0;
      release_wait <= 1'b0;
    end else if (request) begin
      if (ack_pclk) begin
        request <= 1'b0;
        release_wait <= 1'b1;
      end
    end else if (release_wait) begin
      if (!ack_pclk) begin
        release_wait <= 1'b0;
      end
    end else if (req && !ack_pclk) begin
      request <= 1'b1;
    end
  end

  // the answer registers on the core side are stable from before the acknowledge rises
  assign done = (request && ack_pclk) || (req && core_reset_pclk);
  assign done_slverr = core_reset_pclk || resp_slverr;
  assign done_rdata = core_reset_pclk ? '0 : resp_rdata;

  // core side
  logic waiting;
  logic start;

  assign start = request_clk && !waiting && !ack;

  always_ff @(posedge clk) begin
    if (rst || apb_reset_clk) begin
      reg_req <= 1'b0;
      waiting <= 1'b0;
      ack <= 1'b0;
    end else begin
      reg_req <= start;
      if (start) begin
        waiting <= 1'b1;
      end else if (waiting && reg_resp) begin
        waiting <= 1'b0;
        ack <= 1'b1;
      end else if (ack && !request_clk) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      reg_write <= req_write;
      reg_addr <= req_addr;
      reg_wdata <= req_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (waiting && reg_resp) begin
      resp_rdata <= reg_rdata;
      resp_slverr <= reg_slverr;
    end
  end

endmodule
