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
  logic [BITS-1:0] word;                 // word of the last read
  int unsigned     reads = 0;            // read clock edges so far

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      word <= mem[raddr_in];
    end else begin
      word <= 'x;
    end
    reads <= reads + 1;
  end

  // READ DATA
  // As in the single-port models, the word is good from the read to the next rising clk edge
  // and is inverted half a cycle after that edge unless another read came, because the gated
  // read clock gives no idle edge.
  int unsigned     expired = 0;          // read whose word is no longer held
  realtime         rise_time = 0.0;

  always @(posedge rclk) begin
    rise_time = $realtime;
  end

  always @(negedge rclk) begin : expiry
    int unsigned held;
    realtime     high;
    held = reads;
    high = $realtime - rise_time;
    #(1.5 * high);
    if (reads == held)
      expired = held;
  end

  assign rdata_out = (expired != reads) ? word : ~word;

endmodule
