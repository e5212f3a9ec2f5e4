// Sum of Booth-recoded products, left in carry-save form.
module booth_sum #(
  parameter int TERMS             = 4,
  parameter int MULTIPLICAND_BITS = 10,
  parameter int DIGITS            = 5,
  parameter int WIDTH             = 23
) (
  input  logic [TERMS-1:0][MULTIPLICAND_BITS-1:0] multiplicand,
  input  logic [TERMS-1:0][DIGITS-1:0]     one,
  input  logic [TERMS-1:0][DIGITS-1:0]     two,
  input  logic [TERMS-1:0][DIGITS-1:0]     negative,
  input  logic [TERMS-1:0]                 subtract,
  output logic [1:0][WIDTH-1:0]            sums
);

  // Each term has one row per digit. The negation bit of digit i sits in row i+1 at
  // column 2i. The last digit's bit gets a row of its own, except in term 0, which
  // puts it into the constant row because that row is zero below MULTIPLICAND_BITS.
  localparam int ROWS = DIGITS * TERMS + TERMS;

  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;

    total = '0;
    for (int term = 0; term < TERMS; term++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        total = total - (WIDTH'(1) << (MULTIPLICAND_BITS + 2 * digit));
      end
    end
    return total;
  endfunction

  logic [ROWS-1:0][WIDTH-1:0] rows;

  // PARTIAL PRODUCTS
  always_comb begin
    rows = '0;
    for (int term = 0; term < TERMS; term++) begin
      logic [DIGITS-1:0] flip;

      for (int digit = 0; digit < DIGITS; digit++) begin
        logic [MULTIPLICAND_BITS:0] partial;

        flip[digit] = negative[term][digit] ^ subtract[term];
        if (one[term][digit]) begin
          partial = {multiplicand[term][MULTIPLICAND_BITS-1], multiplicand[term]};
        end else if (two[term][digit]) begin
          partial = {multiplicand[term], 1'b0};
        end else begin
          partial = '0;
        end
        partial = partial ^ {(MULTIPLICAND_BITS + 1){flip[digit]}};

        // Sign extension: the top bit is inverted and the constant row takes -2^top.
        rows[DIGITS*term+digit] =
          WIDTH'({~partial[MULTIPLICAND_BITS], partial[MULTIPLICAND_BITS-1:0]}) << (2 * digit);
        if (digit > 0) begin
          rows[DIGITS*term+digit][2*digit-2] = flip[digit-1];
        end
      end

      if (term > 0) begin
        rows[DIGITS*TERMS+term-1][2*DIGITS-2] = flip[DIGITS-1];
      end else begin
        rows[ROWS-1][2*DIGITS-2] = flip[DIGITS-1];
      end
    end
    rows[ROWS-1] = rows[ROWS-1] | sign_constant();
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
