// Plain-overwrite simulation model of the 256 x 128 single-port SRAM macro.
module fakeram_256x128 #(
  parameter int BITS               = 128,
  parameter int WORD_DEPTH         = 256,
  parameter int ADDR_WIDTH         = 8,
  parameter bit corrupt_mem_on_X_p = 1
) (
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  logic [BITS-1:0] mem [WORD_DEPTH];

  // IDLE EDGES
  // The block gates every SRAM clock with the access enable, so an edge with the enable low
  // is a design fault (the clock power is charged on every edge).
  always @(posedge clk) begin
    if (ce_in === 1'b0) $fatal(1, "%m: clock edge with ce_in low");
  end

  // An unknown write enable or address spoils the whole array, as in the kit's model.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
        for (int i = 0; i < WORD_DEPTH; i++) begin
          mem[i] <= 'x;
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
