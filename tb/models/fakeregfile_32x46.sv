// Plain-overwrite simulation model of the 32 x 46 two-port register file macro.
module fakeregfile_32x46 #(
  parameter int BITS               = 46,
  parameter int WORD_DEPTH         = 32,
  parameter int ADDR_WIDTH         = 5,
  parameter bit corrupt_mem_on_X_p = 1
) (
  output logic [BITS-1:0]       rdata_out,
  input  logic [ADDR_WIDTH-1:0] raddr_in,
  input  logic                  ren_in,
  input  logic [BITS-1:0]       wdata_in,
  input  logic [ADDR_WIDTH-1:0] waddr_in,
  input  logic                  wen_in,
  input  logic [BITS-1:0]       wmask_in,
  input  logic                  rclk,
  input  logic                  wclk
);

  logic [BITS-1:0] mem [WORD_DEPTH];

  // IDLE EDGES
  // The block gates each port's clock with its enable, so an edge with the enable low is a
  // design fault (the clock power is charged on every edge).
  always @(posedge wclk) begin
    if (wen_in === 1'b0) $fatal(1, "%m: write clock edge with wen_in low");
  end

  always @(posedge rclk) begin
    if (ren_in === 1'b0) $fatal(1, "%m: read clock edge with ren_in low");
  end

  // WRITE PORT
  // Only the bits with their mask bit set are written.
  always_ff @(posedge wclk) begin
    if (corrupt_mem_on_X_p && ((^wen_in === 1'bx) || (^waddr_in === 1'bx))) begin
      for (int i = 0; i < WORD_DEPTH; i++) begin
        mem[i] <= 'x;
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // READ PORT
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
