// Gold sequence generator of TS 36.211 section 7.2, four bits a step.
module gold_sequence (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,
  input  logic [12:0] c_init,
  input  logic [10:0] offset,               // a multiple of 72
  input  logic        step,
  output logic [3:0]  bits,
  output logic        busy                  // still jumping to the offset
);

  // Bit i of a state is x(n + i), so each state holds the next 31 bits of its sequence.
  function automatic logic [30:0] x1_advance(input logic [30:0] state, input int count);
    logic [30:0] next;

    next = state;
    for (int n = 0; n < count; n++) begin
      next = {next[3] ^ next[0], next[30:1]};
    end
    return next;
  endfunction

  function automatic logic [30:0] x2_advance(input logic [30:0] state, input int count);
    logic [30:0] next;

    next = state;
    for (int n = 0; n < count; n++) begin
      next = {next[3] ^ next[2] ^ next[1] ^ next[0], next[30:1]};
    end
    return next;
  endfunction

  // Columns of the 1600-step advance of x2, one for each bit of c_init.
  function automatic logic [12:0][30:0] x2_start_columns();
    logic [12:0][30:0] columns;

    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      columns[bit_index] = x2_advance(31'(1) << bit_index, 1600);
    end
    return columns;
  endfunction

  localparam logic [30:0]       X1_START = x1_advance(31'd1, 1600);
  localparam logic [12:0][30:0] X2_START = x2_start_columns();

  // START STATE
  logic [30:0] x2_start;

  always_comb begin
    x2_start = '0;
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      x2_start = x2_start ^ ({31{c_init[bit_index]}} & X2_START[bit_index]);
    end
  end

  // JUMPS OF 72 AND 144
  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x1_half;
  logic [30:0] x2_half;
  logic [30:0] x1_full;
  logic [30:0] x2_full;
  logic [10:0] remaining;
  logic        jump_full;

  assign x1_half   = x1_advance(x1, 72);
  assign x2_half   = x2_advance(x2, 72);
  assign x1_full   = x1_advance(x1_half, 72);
  assign x2_full   = x2_advance(x2_half, 72);

  // The largest REG offset (start CCE 15, 1080 bits) takes 8 jumps. The combiner
  // descrambles a candidate's first LLR at least 12 cycles after load, so the jumps
  // are done by then.
  assign jump_full = remaining >= 11'd144;
  assign busy      = remaining >= 11'd72;

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= '0;
    end else if (load) begin
      remaining <= offset;
    end else if (busy) begin
      remaining <= remaining - (jump_full ? 11'd144 : 11'd72);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      x1 <= X1_START;
      x2 <= x2_start;
    end else if (busy) begin
      x1 <= jump_full ? x1_full : x1_half;
      x2 <= jump_full ? x2_full : x2_half;
    end else if (step) begin
      x1 <= x1_advance(x1, 4);
      x2 <= x2_advance(x2, 4);
    end
  end

  assign bits = x1[3:0] ^ x2[3:0];

endmodule
