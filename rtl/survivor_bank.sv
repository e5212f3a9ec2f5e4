// Survivor bank of one DCI size on a 256 x 64 single-port SRAM.
module survivor_bank (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,                 // trellis step
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // CLOCK GATE
  // The macro's view charges its clock power on every edge, enabled or not, so the clock
  // runs only in cycles that access it.
  logic ram_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (1'b0),
    .gclk        (ram_clk)
  );

  // K is at most 64, so only the lowest quarter of the array is used.
  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in ({2'b00, addr}),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
