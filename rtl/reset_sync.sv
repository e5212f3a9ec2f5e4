// Reset synchronizer that turns a raw active-low reset into a synchronous one.
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst
);

  logic meta;

  // The raw reset is sampled as data. Assertion takes two edges, like release.
  always_ff @(posedge clk) begin
    meta <= ~arst_n;
    rst  <= meta;
  end

endmodule
