// Plain-overwrite simulation model of the 256 x 64 single-port SRAM macro.
module fakeram_256x64 #(
  parameter int BITS               = 64,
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

  // ACCESS
  // An unknown write enable or address spoils the whole array, as in the kit's model.
  logic [BITS-1:0] word;                 // word at the address of the last access
  logic            word_read;            // the last access was a read
  int unsigned     access = 0;           // clock edges so far

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
        for (int i = 0; i < WORD_DEPTH; i++) begin
          mem[i] <= 'x;
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      word <= mem[addr_in];
    end else begin
      word <= 'x;
    end
    word_read <= (ce_in === 1'b1) && (we_in === 1'b0);
    access    <= access + 1;
  end

  // READ DATA
  // The macro's output is good from a read access to the next rising clk edge, and a write
  // access gives none. The kit's model drives X at the next idle edge, which the gated clock
  // never gives. The model therefore spoils the word 2.5 high phases after the access edge
  // (half a cycle after the next rising edge at an even duty cycle) unless another access
  // came. The spoiled word is inverted rather than X, because Verilator has two states and a
  // consumer that takes it late must pass a wrong value on to the results.
  int unsigned     expired = 0;          // access whose word is no longer held
  realtime         rise_time = 0.0;

  always @(posedge clk) begin
    rise_time = $realtime;
  end

  always @(negedge clk) begin : expiry
    int unsigned held;
    realtime     high;
    held = access;
    high = $realtime - rise_time;
    #(1.5 * high);
    if (access == held)
      expired = held;
  end

  assign rd_out = (word_read && expired != access) ? word : ~word;

endmodule
