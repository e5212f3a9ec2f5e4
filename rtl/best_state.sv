// Search for the state with the smallest path metric, two compare levels a cycle.
module best_state (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              search,         // metrics final in this cycle
  input  logic [63:0][11:0] metric,
  input  logic              take,
  output logic              found,
  output logic [5:0]        state
);

  // The later candidate wins only if its modulo metric is strictly smaller, so ties go to
  // the lower state number.
  function automatic logic smaller(input logic [11:0] candidate, input logic [11:0] incumbent);
    logic [11:0] difference;
    difference = candidate - incumbent;
    return difference[11];
  endfunction

  logic              stage_clk;
  logic              first_valid;
  logic              second_valid;
  logic [15:0][11:0] first_metric;
  logic [15:0][1:0]  first_index;
  logic [3:0][11:0]  second_metric;
  logic [3:0][3:0]   second_index;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (search | first_valid | rst),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  // FIRST STAGE, 64 TO 16
  logic [15:0][11:0] first_metric_next;
  logic [15:0][1:0]  first_index_next;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      logic [11:0] low_metric;
      logic [11:0] high_metric;
      logic        low_pick;
      logic        high_pick;

      low_pick    = smaller(metric[4 * group + 1], metric[4 * group]);
      high_pick   = smaller(metric[4 * group + 3], metric[4 * group + 2]);
      low_metric  = low_pick ? metric[4 * group + 1] : metric[4 * group];
      high_metric = high_pick ? metric[4 * group + 3] : metric[4 * group + 2];

      if (smaller(high_metric, low_metric)) begin
        first_metric_next[group] = high_metric;
        first_index_next[group]  = {1'b1, high_pick};
      end else begin
        first_metric_next[group] = low_metric;
        first_index_next[group]  = {1'b0, low_pick};
      end
    end
  end

  // SECOND STAGE, 16 TO 4
  logic [3:0][11:0] second_metric_next;
  logic [3:0][3:0]  second_index_next;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      logic [11:0] low_metric;
      logic [11:0] high_metric;
      logic [2:0]  low_index;
      logic [2:0]  high_index;
      logic        low_pick;
      logic        high_pick;

      low_pick    = smaller(first_metric[4 * group + 1], first_metric[4 * group]);
      high_pick   = smaller(first_metric[4 * group + 3], first_metric[4 * group + 2]);
      low_metric  = low_pick ? first_metric[4 * group + 1] : first_metric[4 * group];
      high_metric = high_pick ? first_metric[4 * group + 3] : first_metric[4 * group + 2];
      low_index   = low_pick ? {1'b1, first_index[4 * group + 1]} : {1'b0, first_index[4 * group]};
      high_index  = high_pick ? {1'b1, first_index[4 * group + 3]} : {1'b0, first_index[4 * group + 2]};

      if (smaller(high_metric, low_metric)) begin
        second_metric_next[group] = high_metric;
        second_index_next[group]  = {1'b1, high_index};
      end else begin
        second_metric_next[group] = low_metric;
        second_index_next[group]  = {1'b0, low_index};
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    first_metric  <= first_metric_next;
    first_index   <= first_index_next;
    second_metric <= second_metric_next;
    second_index  <= second_index_next;
  end

  // THIRD STAGE, 4 TO 1
  logic [11:0] low_metric;
  logic [11:0] high_metric;
  logic [4:0]  low_index;
  logic [4:0]  high_index;
  logic        low_pick;
  logic        high_pick;

  assign low_pick    = smaller(second_metric[1], second_metric[0]);
  assign high_pick   = smaller(second_metric[3], second_metric[2]);
  assign low_metric  = low_pick ? second_metric[1] : second_metric[0];
  assign high_metric = high_pick ? second_metric[3] : second_metric[2];
  assign low_index   = low_pick ? {1'b1, second_index[1]} : {1'b0, second_index[0]};
  assign high_index  = high_pick ? {1'b1, second_index[3]} : {1'b0, second_index[2]};

  always_ff @(posedge clk) begin
    if (second_valid) begin
      state <= smaller(high_metric, low_metric) ? {1'b1, high_index} : {1'b0, low_index};
    end
  end

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
      found        <= 1'b0;
    end else begin
      first_valid  <= search;
      second_valid <= first_valid;
      found        <= second_valid | (found & ~take);
    end
  end

endmodule
