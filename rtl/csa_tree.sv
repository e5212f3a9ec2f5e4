// Carry-save adder tree that reduces rows of equal width to a sum and a carry row.
module csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [1:0][WIDTH-1:0]      sums
);

  localparam int GROUPS = ROWS / 3;
  localparam int REST   = ROWS % 3;
  localparam int NEXT   = 2 * GROUPS + REST;

  // Every level works modulo 2^WIDTH, so the carry out of the top bit is dropped.
  if (ROWS == 1) begin : g_single
    assign sums[0] = rows[0];
    assign sums[1] = '0;
  end else if (ROWS == 2) begin : g_pair
    assign sums = rows;
  end else begin : g_level
    logic [NEXT-1:0][WIDTH-1:0] next;

    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = rows[3*group];
      assign b = rows[3*group+1];
      assign c = rows[3*group+2];

      assign next[2*group]   = a ^ b ^ c;
      assign next[2*group+1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
    end

    for (genvar row = 0; row < REST; row++) begin : g_pass
      assign next[2*GROUPS+row] = rows[3*GROUPS+row];
    end

    csa_tree #(
      .ROWS  (NEXT),
      .WIDTH (WIDTH)
    ) u_next (
      .rows (next),
      .sums (sums)
    );
  end

endmodule
