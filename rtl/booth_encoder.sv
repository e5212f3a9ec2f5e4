// Radix-4 Booth digits of a two's complement value.
module booth_encoder #(
  parameter int BITS = 10
) (
  input  logic [BITS-1:0]   value,
  output logic [BITS/2-1:0] one,            // digit magnitude 1
  output logic [BITS/2-1:0] two,            // digit magnitude 2
  output logic [BITS/2-1:0] negative
);

  logic [BITS:0] bits;

  assign bits = {value, 1'b0};

  for (genvar digit = 0; digit < BITS / 2; digit++) begin : g_digit
    logic low;
    logic middle;
    logic high;

    assign low    = bits[2*digit];
    assign middle = bits[2*digit+1];
    assign high   = bits[2*digit+2];

    assign one[digit]      = middle ^ low;
    assign two[digit]      = (high & ~middle & ~low) | (~high & middle & low);
    assign negative[digit] = high;
  end

endmodule
