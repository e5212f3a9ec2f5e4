// MMSE combiner that turns paired data REs into descrambled 6-bit LLRs.
module combiner
  import rpdcch_pkg::*;
#(
  parameter int MULTIPLIERS = 8           // complex products a cycle, 4 or 8
)
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  work_set_t       work,

  // READS
  input  logic            rd_issue,
  input  logic [1:0]      rd_mask,
  input  logic            rd_last,
  input  logic [127:0]    tone_rd_data,
  input  logic [255:0]    est_rd_data,

  // CANDIDATE
  input  logic            cand_start,
  input  logic [4:0]      slot_number,
  input  logic [10:0]     gold_offset,

  // LLRS
  output logic            llr_valid,
  output logic [3:0][5:0] llr,
  output logic            llr_last
);

  // One RE after operand rounding: tone[antenna][I/Q], est[antenna][port][I/Q].
  typedef struct packed {
    logic [1:0][1:0][9:0]      tone;
    logic [1:0][1:0][1:0][9:0] est;
  } resource_t;

  // (x + 2^(shift-1)) >> shift, saturated to -512..511. The rounding increment can
  // only carry 511 into 512, so the range check looks at x alone.
  function automatic logic [9:0] round_operand(input logic [15:0] value, input logic [2:0] shift);
    logic [9:0] window;
    logic [5:0] differs;
    logic       round;

    window  = 10'($signed(value) >>> shift);
    differs = (value[14:9] ^ {6{value[15]}}) & (6'h3F << shift);
    round   = (shift != 3'd0) & value[4'(shift - 3'd1)];
    if (differs != '0) begin
      return value[15] ? 10'h200 : 10'h1FF;
    end else if ((window == 10'h1FF) && round) begin
      return 10'h1FF;
    end
    return window + 10'(round);
  endfunction

  // Rounding (v + 2^(shift-1)) >> shift is done as ((2v >> shift) + 1) >> 1, which
  // also holds for shift 0. Descrambling inverts 2v >> shift before the increment,
  // which negates the rounded value exactly, and the clamp is symmetric. A product
  // whose bits above the 7-bit window differ from its sign saturates.
  function automatic logic [5:0] scale_llr(input logic [32:0] product, input logic [4:0] shift,
                                           input logic flip);
    logic [6:0]        window;
    logic [26:0]       differs;
    logic signed [7:0] rounded;

    window  = 7'($signed({product, 1'b0}) >>> shift) ^ {7{flip}};
    differs = (product[31:5] ^ {27{product[32]}}) & (27'h7FFFFFF << shift);
    rounded = ($signed({window[6], window}) + 8'sd1) >>> 1;
    if (differs != '0) begin
      return (product[32] ^ flip) ? 6'h21 : 6'h1F;
    end else if (rounded > 8'sd31) begin
      return 6'h1F;
    end else if (rounded < -8'sd31) begin
      return 6'h21;
    end
    return rounded[5:0];
  endfunction

  // CLOCK GATE
  logic gclk;
  logic active;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // READ DELAY
  logic [2:1]      read_valid;
  logic [2:1][1:0] read_mask;
  logic [2:1]      read_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[1], rd_issue};
    end
  end

  always_ff @(posedge clk) begin
    read_mask <= {read_mask[1], rd_mask};
    read_last <= {read_last[1], rd_last};
  end

  // OPERAND SHIFTS
  // Each group of operand rounders has its own copy of the shift fields, because the
  // working-set registers fan out to all 24 rounders and their buffer tree took 170 ps of
  // the read cycle (R14). The working set only changes between searches, so a copy one
  // cycle late is never seen.
  logic [1:0][1:0][2:0] tone_shift;       // [re][antenna]
  logic [1:0][1:0][2:0] est_shift;

  always_ff @(posedge clk) begin
    for (int re = 0; re < 2; re++) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        tone_shift[re][antenna] <= work.tone_shift;
        est_shift[re][antenna]  <= work.est_shift;
      end
    end
  end

  // OPERAND ROUNDING
  resource_t [1:0] word;

  always_comb begin
    for (int re = 0; re < 2; re++) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        for (int part = 0; part < 2; part++) begin
          word[re].tone[antenna][part] =
            round_operand(tone_rd_data[64*re+32*antenna+16*part +: 16], tone_shift[re][antenna]);
          for (int port = 0; port < 2; port++) begin
            word[re].est[antenna][port][part] =
              round_operand(est_rd_data[128*re+64*antenna+32*port+16*part +: 16], est_shift[re][antenna]);
          end
          // One-layer mode ignores port 1, so its products and power drop out.
          if (work.dmrs) begin
            word[re].est[antenna][1][part] = '0;
          end
        end
      end
    end
  end

  // RE PAIRING
  // A data RE left over from a word waits in pending for the first data RE of the
  // next read. Each candidate has an even number of data REs, so none is left at its end.
  // Every read reloads pending, since a load that is not needed is never used.
  resource_t pending;
  logic      pending_valid;
  logic      single;
  logic      pair_ready;
  resource_t pair_a;
  resource_t pair_b;
  logic      pair_valid;
  logic      pair_last;

  assign single     = read_mask[2][0] ^ read_mask[2][1];
  assign pair_ready = read_valid[2] & (pending_valid | ~single);
  assign pair_a     = pending_valid ? pending : word[0];
  assign pair_b     = (pending_valid & read_mask[2][0]) ? word[0] : word[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      pair_valid    <= 1'b0;
    end else begin
      pending_valid <= pending_valid ^ (read_valid[2] & single);
      pair_valid    <= pair_ready;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_valid[2]) begin
      pending <= read_mask[2][1] ? word[1] : word[0];
    end
  end

  always_ff @(posedge clk) begin
    pair_last <= read_last[2];
  end

  // OPERANDS
  // Tones are registered as Booth digits, which keeps the encoders out of the
  // product stage.
  logic [1:0][1:0][1:0][4:0]       tone_one_next;      // [a/b][antenna][I/Q]
  logic [1:0][1:0][1:0][4:0]       tone_two_next;
  logic [1:0][1:0][1:0][4:0]       tone_negative_next;
  logic [1:0][1:0][1:0][4:0]       tone_one;
  logic [1:0][1:0][1:0][4:0]       tone_two;
  logic [1:0][1:0][1:0][4:0]       tone_negative;
  logic [1:0][1:0][1:0][1:0][9:0] pair_estimates;     // [a/b][antenna][port][I/Q]

  for (genvar re = 0; re < 2; re++) begin : g_re
    for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
      for (genvar part = 0; part < 2; part++) begin : g_part
        booth_encoder #(
          .BITS (10)
        ) u_tone_booth (
          .value    (re == 0 ? pair_a.tone[antenna][part] : pair_b.tone[antenna][part]),
          .one      (tone_one_next[re][antenna][part]),
          .two      (tone_two_next[re][antenna][part]),
          .negative (tone_negative_next[re][antenna][part])
        );
      end
    end
  end

  always_ff @(posedge gclk) begin
    tone_one       <= tone_one_next;
    tone_two       <= tone_two_next;
    tone_negative  <= tone_negative_next;
    pair_estimates <= {pair_b.est, pair_a.est};
  end

  // PRODUCTS AND POWER
  // Per antenna r the eight complex products are conj(h(r,0,a)) y(r,a) and
  // h(r,1,b) conj(y(r,b)) into z0, conj(h(r,0,b)) y(r,b) and -h(r,1,a) conj(y(r,a))
  // into z1. Each lands in the tree of its antenna as four real products.
  logic [3:0][1:0][3:0][9:0]       term_multiplicand; // [output][antenna][term]
  logic [3:0][1:0][3:0][4:0]       term_one;
  logic [3:0][1:0][3:0][4:0]       term_two;
  logic [3:0][1:0][3:0][4:0]       term_negative;
  logic [3:0][1:0][3:0]            term_subtract;

  always_comb begin
    for (int product = 0; product < MULTIPLIERS; product++) begin
      int   kind;
      int   antenna;
      int   re;
      int   port;
      logic minus;
      logic conj_tone;

      kind      = product / 2;
      antenna   = product % 2;
      re        = (kind == 1 || kind == 2) ? 1 : 0;
      port      = (kind == 1 || kind == 3) ? 1 : 0;
      conj_tone = (kind == 1 || kind == 3);
      minus     = (kind == 3);

      // Re += hr yr + hi yi and Im += hr yi - hi yr, with Im negated for h conj(y).
      for (int term = 0; term < 4; term++) begin
        int estimate_part;
        int tone_part;
        int imaginary;
        int index;
        int position;

        estimate_part = term % 2;
        imaginary     = term / 2;
        tone_part     = estimate_part ^ imaginary;
        index         = 2 * (kind / 2) + imaginary;
        position      = 2 * (kind % 2) + estimate_part;

        term_multiplicand[index][antenna][position] = pair_estimates[re][antenna][port][estimate_part];
        term_one[index][antenna][position]          = tone_one[re][antenna][tone_part];
        term_two[index][antenna][position]          = tone_two[re][antenna][tone_part];
        term_negative[index][antenna][position]     = tone_negative[re][antenna][tone_part];
        term_subtract[index][antenna][position]     =
          minus ^ ((imaginary == 1) && (conj_tone ^ (estimate_part == 1)));
      end
    end
  end

  logic [3:0][1:0][1:0][22:0] product_sums;
  logic [3:0][1:0][22:0]      power_sums;
  logic [3:0][1:0][1:0][22:0] product_rows;
  logic [3:0][1:0][22:0]      power_rows;
  logic [3:0][3:0][9:0]       power_values;       // [group][term]
  logic                       product_valid;
  logic                       product_last;

  for (genvar index = 0; index < 4; index++) begin : g_output
    for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
      booth_sum #(
        .TERMS             (4),
        .MULTIPLICAND_BITS (10),
        .DIGITS            (5),
        .WIDTH             (23)
      ) u_products (
        .multiplicand (term_multiplicand[index][antenna]),
        .one          (term_one[index][antenna]),
        .two          (term_two[index][antenna]),
        .negative     (term_negative[index][antenna]),
        .subtract     (term_subtract[index][antenna]),
        .sums         (product_sums[index][antenna])
      );
    end
  end

  assign power_values = pair_estimates;

  for (genvar group = 0; group < 4; group++) begin : g_power
    square_sum #(
      .TERMS (4),
      .BITS  (10),
      .WIDTH (23)
    ) u_squares (
      .value (power_values[group]),
      .sums  (power_sums[group])
    );
  end

  always_ff @(posedge gclk) begin
    product_rows <= product_sums;
    power_rows   <= power_sums;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_last <= pair_last;
  end

  // SUMS
  logic [3:0][22:0] z;
  logic [1:0][22:0] power_pair;
  logic [22:0]      power_total;
  logic [21:0]      denominator;
  logic             sum_valid;
  logic             sum_last;

  // NOISE enters doubled, so that one shift gives (sum of squares >> 1) + NOISE.
  csa_tree #(
    .ROWS  (9),
    .WIDTH (23)
  ) u_power_tree (
    .rows ({power_rows, {1'b0, work.noise, 1'b0}}),
    .sums (power_pair)
  );

  assign power_total = power_pair[0] + power_pair[1];

  always_ff @(posedge gclk) begin
    for (int index = 0; index < 4; index++) begin
      z[index] <= product_rows[index][0][0] + product_rows[index][0][1]
                + product_rows[index][1][0] + product_rows[index][1][1];
    end
    denominator <= power_total[22:1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_last <= product_last;
  end

  // GAIN
  logic [4:0]       exponent_next;
  logic [10:0]      gain_next;
  logic [4:0]       exponent;
  logic [10:0]      gain;
  logic [3:0][22:0] z_held;
  logic             scale_valid;
  logic             scale_last;

  recip_gain u_recip_gain (
    .denominator (denominator),
    .exponent    (exponent_next),
    .gain        (gain_next)
  );

  always_ff @(posedge gclk) begin
    exponent <= exponent_next;
    gain     <= gain_next;
    z_held   <= z;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    scale_last <= sum_last;
  end

  // GAIN PRODUCTS
  // The product is added up a cycle after its partial products are reduced, because
  // Booth selection, reduction and a 33-bit carry chain do not fit in one cycle.
  logic [5:0]            gain_one;
  logic [5:0]            gain_two;
  logic [5:0]            gain_negative;
  logic [3:0][1:0][32:0] scaled_sums;
  logic [3:0][1:0][32:0] scaled_rows;
  logic signed [5:0]     shift_signed;
  logic [4:0]            row_shift;
  logic                  rows_valid;
  logic                  rows_last;

  booth_encoder #(
    .BITS (12)
  ) u_gain_booth (
    .value    ({1'b0, gain}),
    .one      (gain_one),
    .two      (gain_two),
    .negative (gain_negative)
  );

  for (genvar index = 0; index < 4; index++) begin : g_gain
    booth_sum #(
      .TERMS             (1),
      .MULTIPLICAND_BITS (23),
      .DIGITS            (6),
      .WIDTH             (33)
    ) u_gain_product (
      .multiplicand (z_held[index]),
      .one          (gain_one),
      .two          (gain_two),
      .negative     (gain_negative),
      .subtract     (1'b0),
      .sums         (scaled_sums[index])
    );
  end

  assign shift_signed = $signed({1'b0, exponent}) + 6'sd10 - $signed({2'b0, work.llr_gain});

  always_ff @(posedge gclk) begin
    scaled_rows <= scaled_sums;
    row_shift   <= shift_signed[5] ? 5'd0 : shift_signed[4:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_valid <= 1'b0;
    end else begin
      rows_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    rows_last <= scale_last;
  end

  // GAIN PRODUCT SUMS
  logic [3:0][32:0] scaled;
  logic [4:0]       shift;
  logic             scaled_valid;
  logic             scaled_last;

  always_ff @(posedge gclk) begin
    for (int index = 0; index < 4; index++) begin
      scaled[index] <= scaled_rows[index][0] + scaled_rows[index][1];
    end
    shift <= row_shift;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= rows_valid;
    end
  end

  always_ff @(posedge clk) begin
    scaled_last <= rows_last;
  end

  // DESCRAMBLING
  logic [3:0] gold_bits;
  logic       gold_busy;

  gold_sequence u_gold_sequence (
    .clk    (gclk),
    .rst    (rst),
    .load   (cand_start),
    .c_init ({slot_number[4:1], work.cell_id}),
    .offset (gold_offset),
    .step   (scaled_valid),
    .bits   (gold_bits),
    .busy   (gold_busy)
  );

  always_ff @(posedge gclk) begin
    for (int index = 0; index < 4; index++) begin
      llr[index] <= scale_llr(scaled[index], shift, gold_bits[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      llr_valid <= 1'b0;
      llr_last  <= 1'b0;
    end else begin
      llr_valid <= scaled_valid;
      llr_last  <= scaled_valid & scaled_last;
    end
  end

  assign active = read_valid[2] | pair_valid | product_valid | sum_valid | scale_valid
                | rows_valid | scaled_valid | cand_start | gold_busy;

endmodule
