// Accumulator array of the rate dematcher for one DCI size.
module dematcher_array (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic [6:0]      k,
  input  logic            cand_start,
  input  logic            llr_valid,
  input  logic [3:0][5:0] llr,
  input  logic            read_valid,       // read and clear one word
  input  logic [4:0]      read_column,
  output logic [41:0]     word
);

  // The column permutation of the interleaver (1, 17, 9, 25, ..., 30) is the
  // bit reversal of the pair index with the low bit inverted.
  function automatic logic [4:0] column_of(input logic [4:0] pair);
    column_of = {pair[0], pair[1], pair[2], pair[3], ~pair[4]};
  endfunction

  function automatic logic [4:0] pair_of(input logic [4:0] column);
    pair_of = {~column[0], column[1], column[2], column[3], column[4]};
  endfunction

  // Field 64s + k holds interleaver output position k of stream s, so the
  // fields run in bit collection order and a beat's four positions are
  // consecutive live fields. Bank k mod 8 and row k / 8 split them so that
  // any eight consecutive fields are in different banks.
  logic [6:0] field [192];

  // POINTER
  // Row 0 of pair q is a dummy when its column is below 64 - K. Row 1 never is.
  logic [31:0] live_start;

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      live_start[q] = 7'(column_of(5'(q))) + k >= 7'd64;
    end
  end

  logic        pointer_clk;
  logic [4:0]  pair;                        // pair of the next position
  logic [1:0]  stream;
  logic        row;                         // next position is in row 1
  logic [31:0] live;                        // live[i]: row 0 of pair + i is used

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (cand_start | llr_valid | rst),
    .test_enable (scan_en),
    .gclk        (pointer_clk)
  );

  // WINDOW
  // A beat's positions lie within offsets 0 to 7 from field 2 x pair, and the
  // next beat starts at offset 4 to 9.
  logic [9:0] offset_live;
  logic [7:0] take;
  logic [7:0] lane_low;
  logic [7:0] lane_high;
  logic [3:0] next_offset;
  logic [3:0] count;

  always_comb begin
    offset_live = {1'b1, live[4], 1'b1, live[3], 1'b1, live[2], 1'b1, live[1], 1'b1, ~row};
    take        = '0;
    lane_low    = '0;
    lane_high   = '0;
    next_offset = '0;
    count       = '0;
    for (int o = 0; o < 10; o++) begin
      if (offset_live[o]) begin
        if (count == 4'd4) begin
          next_offset = 4'(o);
        end
        if (o < 8) begin
          take[o]      = count < 4'd4;
          lane_low[o]  = count[0];
          lane_high[o] = count[1];
        end
        count = count + 4'd1;
      end
    end
  end

  logic [2:0]  advance;
  logic [5:0]  pair_sum;
  logic [31:0] live_next;

  assign advance   = next_offset[3:1];
  assign pair_sum  = {1'b0, pair} + {3'b0, advance};
  assign live_next = 32'({live, live} >> advance);

  always_ff @(posedge pointer_clk) begin
    if (cand_start) begin
      pair   <= '0;
      stream <= '0;
      row    <= ~live_start[0];
      live   <= live_start;
    end else begin
      pair   <= pair_sum[4:0];
      row    <= next_offset[0];
      live   <= live_next;
      if (pair_sum[5]) begin
        stream <= stream == 2'd2 ? 2'd0 : stream + 2'd1;
      end
    end
  end

  // BANK ROWS
  // Banks below the window's first bank take their field from the next row.
  logic [4:0] place_row;
  logic [1:0] place_bank;
  logic [4:0] place_next_row;
  logic [4:0] add_row;
  logic [1:0] add_bank;
  logic [4:0] add_next_row;

  always_ff @(posedge clk) begin
    place_row  <= {stream, pair[4:2]};
    place_bank <= pair[1:0];
    add_row    <= place_row;
    add_bank   <= place_bank;
  end

  assign place_next_row = place_row == 5'd23 ? 5'd0 : place_row + 5'd1;
  assign add_next_row   = add_row == 5'd23 ? 5'd0 : add_row + 5'd1;

  logic [4:0] read_pair;

  assign read_pair = pair_of(read_column);

  // BANKS
  logic [6:0] bank_value [3][8];
  logic [6:0] write_data [8];
  logic [4:0] write_row [8];
  logic [7:0] add_valid;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [2:0]        offset;
    logic [1:0]        lane;
    logic              place_valid;
    logic [5:0]        place_value;
    logic [4:0]        read_row;
    logic [2:0]        select_row;
    logic [5:0]        add_value;
    logic [6:0]        add_old;
    logic signed [7:0] old_wide;
    logic signed [7:0] value_wide;
    logic signed [7:0] sum;

    // Beat lane
    assign offset = 3'(b) - {pair[1:0], 1'b0};
    assign lane   = {lane_high[offset], lane_low[offset]};

    always_ff @(posedge clk) begin
      if (rst) begin
        place_valid <= 1'b0;
      end else begin
        place_valid <= llr_valid & take[offset];
      end
    end

    always_ff @(posedge clk) begin
      place_value <= llr[lane];
    end

    // Old value or write-out read
    assign read_row   = b / 2 < place_bank ? place_next_row : place_row;
    assign select_row = read_valid ? read_pair[4:2] : read_row[2:0];

    // Written as a one-hot AND-OR, which synthesizes smaller than an indexed
    // multiplexer here.
    logic [7:0] row_hot;

    always_comb begin
      for (int j = 0; j < 8; j++) begin
        row_hot[j] = select_row == 3'(j);
      end
    end

    for (genvar s = 0; s < 3; s++) begin : g_read
      always_comb begin
        bank_value[s][b] = '0;
        for (int j = 0; j < 8; j++) begin
          bank_value[s][b] = bank_value[s][b] | ({7{row_hot[j]}} & field[64 * s + 8 * j + b]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        add_valid[b] <= 1'b0;
      end else begin
        add_valid[b] <= place_valid;
      end
    end

    always_ff @(posedge clk) begin
      case (read_row[4:3])
        2'd0:    add_old <= bank_value[0][b];
        2'd1:    add_old <= bank_value[1][b];
        default: add_old <= bank_value[2][b];
      endcase
      add_value <= place_value;
    end

    // Add and saturate
    assign old_wide     = {add_old[6], add_old};
    assign value_wide   = {{2{add_value[5]}}, add_value};
    assign sum          = old_wide + value_wide;
    assign write_row[b] = b / 2 < add_bank ? add_next_row : add_row;

    always_comb begin
      if (!add_valid[b]) begin
        write_data[b] = '0;
      end else if (sum > 8'sd63) begin
        write_data[b] = 7'h3f;
      end else if (sum < -8'sd63) begin
        write_data[b] = 7'h41;
      end else begin
        write_data[b] = sum[6:0];
      end
    end
  end

  // FIELDS
  // Each field has its own clock gate, so it needs no hold multiplexer. A
  // gate opens for a write, for the clear after the field's word is read and
  // during reset. Its bank's write data is zero in the last two cases.
  for (genvar s = 0; s < 3; s++) begin : g_stream
    for (genvar j = 0; j < 8; j++) begin : g_row
      for (genvar b = 0; b < 8; b++) begin : g_field
        logic       field_clk;
        logic       field_write;
        logic       field_clear;
        logic [6:0] value;

        assign field_write = add_valid[b] && write_row[b] == 5'(8 * s + j);
        assign field_clear = read_valid && read_pair == 5'(4 * j + b / 2);

        clock_gate u_field_gate (
          .clk         (clk),
          .enable      (field_write | field_clear | rst),
          .test_enable (scan_en),
          .gclk        (field_clk)
        );

        always_ff @(posedge field_clk) begin
          value <= write_data[b];
        end

        assign field[64 * s + 8 * j + b] = value;
      end
    end
  end

  // WORD OUT
  logic       word_clk;
  logic [2:0] low_bank;

  assign low_bank = {read_pair[1:0], 1'b0};

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_valid | rst),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word[6:0]   <= bank_value[0][low_bank];
    word[13:7]  <= bank_value[1][low_bank];
    word[20:14] <= bank_value[2][low_bank];
    word[27:21] <= bank_value[0][low_bank + 3'd1];
    word[34:28] <= bank_value[1][low_bank + 3'd1];
    word[41:35] <= bank_value[2][low_bank + 3'd1];
  end

endmodule
