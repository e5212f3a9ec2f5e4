// Sum of squares of two's complement values, left in carry-save form.
module square_sum #(
  parameter int TERMS = 4,
  parameter int BITS  = 10,
  parameter int WIDTH = 23
) (
  input  logic [TERMS-1:0][BITS-1:0] value,
  output logic [1:0][WIDTH-1:0]      sums
);

  // Bit i of x contributes x_i at column 2i and x_i x_j at column i+j+1 (j > i). The
  // cross term with the sign bit has negative weight, so it is inverted and the
  // constant row takes 2^BITS - 2^(2 BITS - 1) per term. Row i ends at column
  // i + BITS, so rows i and i + FOLD never overlap and share one row.
  localparam int FOLD = BITS / 2 + 1;
  localparam int ROWS = FOLD * TERMS + 1;

  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;

    total = '0;
    for (int term = 0; term < TERMS; term++) begin
      total = total + (WIDTH'(1) << BITS) - (WIDTH'(1) << (2 * BITS - 1));
    end
    return total;
  endfunction

  logic [ROWS-1:0][WIDTH-1:0] rows;

  // PARTIAL PRODUCTS
  always_comb begin
    rows = '0;
    for (int term = 0; term < TERMS; term++) begin
      for (int i = 0; i < BITS; i++) begin
        int row;

        row = FOLD * term + (i % FOLD);
        rows[row][2*i] = value[term][i];
        for (int j = i + 1; j < BITS - 1; j++) begin
          rows[row][i+j+1] = value[term][i] & value[term][j];
        end
        if (i < BITS - 1) begin
          rows[row][i+BITS] = ~(value[term][i] & value[term][BITS-1]);
        end
      end
    end
    rows[ROWS-1] = sign_constant();
  end

  // REDUCTION
  csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows (rows),
    .sums (sums)
  );

endmodule
