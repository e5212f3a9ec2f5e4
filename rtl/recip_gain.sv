// Leading-one position and reciprocal gain of the combiner's denominator.
module recip_gain (
  input  logic [21:0] denominator,
  output logic [4:0]  exponent,
  output logic [10:0] gain
);

  // round(32768 / (32 + m)) for m = 0 to 31, 1024 down to 520
  function automatic logic [31:0][10:0] recip_table();
    logic [31:0][10:0] table_value;

    for (int m = 0; m < 32; m++) begin
      table_value[m] = 11'((65536 + 32 + m) / (64 + 2 * m));
    end
    return table_value;
  endfunction

  localparam logic [31:0][10:0] RECIP = recip_table();

  // LEADING ONE
  logic [21:0] above;
  logic [21:0] leading;

  always_comb begin
    for (int k = 0; k < 22; k++) begin
      above[k] = |(denominator >> (k + 1));
    end
  end

  assign leading = denominator & ~above;

  // EXPONENT AND MANTISSA
  // A zero denominator selects no bit and gives exponent 0 and mantissa 0, as 1 does.
  logic [26:0] padded;
  logic [4:0]  mantissa;

  assign padded = {denominator, 5'b0};

  always_comb begin
    exponent = '0;
    mantissa = '0;
    for (int k = 0; k < 22; k++) begin
      exponent = exponent | ({5{leading[k]}} & 5'(k));
      mantissa = mantissa | ({5{leading[k]}} & padded[k+4 -: 5]);
    end
  end

  // RECIPROCAL TABLE
  assign gain = RECIP[mantissa];

endmodule
