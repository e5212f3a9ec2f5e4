// APB slave that forwards every access to the core clock domain.
module apb_regs (
  input  logic        pclk,
  input  logic        prst,

  // APB
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // CORE SIDE
  input  logic        core_rst,
  output logic        xfer_req,
  output logic        xfer_write,
  output logic [9:0]  xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata,
  input  logic        xfer_err
);

  logic ack_seen;
  logic core_in_reset;
  logic access;
  logic start;
  logic finish;
  logic refuse;

  // CROSSINGS FROM CLK
  synchronizer u_ack_sync (
    .clk (pclk),
    .d   (xfer_ack),
    .q   (ack_seen)
  );

  synchronizer u_core_rst_sync (
    .clk (pclk),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  // ACCESS PHASE
  // A new request waits until the acknowledge of the previous one has fallen, which
  // also covers an acknowledge left high by an APB reset in mid-transfer.
  assign access = apb_sel & apb_enable & ~apb_ready;
  assign start  = access & ~xfer_req & ~ack_seen & ~core_in_reset;
  assign finish = xfer_req & (ack_seen | core_in_reset);
  assign refuse = access & ~xfer_req & core_in_reset;

  // HANDSHAKE
  always_ff @(posedge pclk) begin
    if (prst) begin
      xfer_req   <= 1'b0;
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
    end else begin
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;

      if (start) begin
        xfer_req <= 1'b1;
      end

      // A core reset ends a waiting or new access with an error and drops the request.
      if (finish) begin
        xfer_req   <= 1'b0;
        apb_ready  <= 1'b1;
        apb_slverr <= core_in_reset | xfer_err;
      end else if (refuse) begin
        apb_ready  <= 1'b1;
        apb_slverr <= 1'b1;
      end
    end
  end

  // HELD REQUEST
  always_ff @(posedge pclk) begin
    if (start) begin
      xfer_write <= apb_write;
      xfer_addr  <= apb_addr[11:2];
      xfer_wdata <= apb_wdata;
    end
  end

  // READ DATA
  always_ff @(posedge pclk) begin
    if (finish | refuse) begin
      apb_rdata <= core_in_reset ? 32'd0 : xfer_rdata;
    end
  end

endmodule
