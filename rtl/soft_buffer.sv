// Soft buffer of one DCI size, a 32-word two-port register file.
module soft_buffer (
  input  logic        clk,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata
);

  // CLOCK GATE
  // The macro's view charges its clock power on every edge, enabled or not, so each port's
  // clock runs only in cycles that use the port.
  logic write_clk;
  logic read_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (1'b0),
    .gclk        (write_clk)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (1'b0),
    .gclk        (read_clk)
  );

  fakeregfile_32x46 u_ram (
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
