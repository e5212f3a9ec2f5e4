// Plain-overwrite simulation model of the 64 x 256 single-port SRAM macro.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [64];

  // IDLE EDGES
  // The block gates every SRAM clock with the access enable, so an edge with the enable low
  // is a design fault (the clock power is charged on every edge).
  always @(posedge clk) begin
    if (ce_in === 1'b0) $fatal(1, "%m: clock edge with ce_in low");
  end

  // An unknown write enable or address spoils the whole array.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int i = 0; i < 64; i++) begin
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
