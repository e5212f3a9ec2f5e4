// Tail-biting Viterbi decoder for the two DCI sizes of each candidate.
module viterbi
  import rpdcch_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [6:0]       k0,
  input  logic [6:0]       k1,
  input  logic             wo_start,
  input  cand_tag_t        wo_tag,
  output logic             vit_free,
  output logic [1:0]       sb_ren,
  output logic [1:0][4:0]  sb_raddr,
  input  logic [1:0][45:0] sb_rdata,
  output logic             dec_valid,
  input  logic             dec_ready,
  output logic [63:0]      dec_bits,
  output logic [6:0]       dec_k,
  output logic             dec_size,
  output cand_tag_t        dec_tag
);

  // Code bits of the transition into state next_state from predecessor bit branch, bit j
  // for generator j (133, 171, 165 octal).
  function automatic logic [2:0] code_bits(input int next_state, input int branch);
    logic [6:0] window;
    window       = 7'(2 * next_state + branch);
    code_bits[0] = ^(window & 7'o133);
    code_bits[1] = ^(window & 7'o171);
    code_bits[2] = ^(window & 7'o165);
  endfunction

  // JOB SEQUENCE
  // A size keeps its survivor bank, K and tag until crc_check has taken the job's result,
  // so the next job of that size waits for the hand-over as well as for the traceback.
  cand_tag_t       cand_tag;                // candidate being written out
  logic [1:0]      job_pending;             // per size
  logic [1:0]      bank_busy;               // job running or its result not yet taken
  logic [1:0][6:0] job_k;
  cand_tag_t [1:0] job_tag;
  logic            job_load;
  logic            job_load_size;
  logic [6:0]      job_load_k;
  logic [1:0]      job_pending_next;
  logic            reading_next;

  logic            rd_on;
  logic            rd_size;
  logic            rd_pass;                 // second pass
  logic [5:0]      rd_t;
  logic [5:0]      rd_t_last;               // K - 1
  logic [4:0]      rd_addr;
  logic [4:0]      rd_wrap_addr;            // word of step 32, 64 - K
  logic            rd_final;

  assign rd_final      = rd_on & rd_pass & (rd_t == rd_t_last);
  assign job_load_size = job_pending[1];
  assign job_load      = (~rd_on | rd_final) & |(job_pending & ~bank_busy);
  assign job_load_k    = job_load_size ? k1 : k0;

  always_comb begin
    job_pending_next = job_pending;
    if (job_load) begin
      job_pending_next[job_load_size] = 1'b0;
      job_pending_next[1]            = ~job_load_size;
    end
    if (wo_start) begin
      job_pending_next[0] = 1'b1;
    end
    reading_next = job_load | (rd_on & ~rd_final);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_pending <= '0;
      bank_busy   <= '0;
      rd_on       <= 1'b0;
      vit_free    <= 1'b1;
    end else begin
      job_pending <= job_pending_next;
      rd_on       <= reading_next;
      vit_free    <= ~(|job_pending_next | reading_next);
      if (dec_valid & dec_ready) begin
        bank_busy[dec_size] <= 1'b0;
      end
      if (job_load) begin
        bank_busy[job_load_size] <= 1'b1;
      end
    end
  end

  // SOFT BUFFER READS
  // Step t reads row 1 of word t for t < 32 and row 0 of word t + 32 - K after that.
  always_ff @(posedge clk) begin
    if (wo_start) begin
      cand_tag <= wo_tag;
    end
    if (job_load) begin
      rd_size                <= job_load_size;
      rd_pass                <= 1'b0;
      rd_t                   <= '0;
      rd_addr                <= '0;
      rd_t_last              <= 6'(job_load_k - 7'd1);
      rd_wrap_addr           <= 5'(7'd64 - job_load_k);
      job_k[job_load_size]   <= job_load_k;
      job_tag[job_load_size] <= cand_tag;
    end else if (rd_on) begin
      if (rd_t == rd_t_last) begin
        rd_pass <= 1'b1;
        rd_t    <= '0;
        rd_addr <= '0;
      end else begin
        rd_t    <= rd_t + 6'd1;
        rd_addr <= (rd_t == 6'd31) ? rd_wrap_addr : rd_addr + 5'd1;
      end
    end
  end

  assign sb_ren[0]   = rd_on & ~rd_size;
  assign sb_ren[1]   = rd_on & rd_size;
  assign sb_raddr[0] = rd_addr;
  assign sb_raddr[1] = rd_addr;

  // STEP PIPELINE
  logic       fetch_valid;
  logic       fetch_size;
  logic       fetch_row;
  logic       fetch_first;
  logic       fetch_pass;
  logic       fetch_last;
  logic [5:0] fetch_t;
  logic       branch_valid;
  logic       branch_size;
  logic       branch_first;
  logic       branch_pass;
  logic       branch_last;
  logic [5:0] branch_t;
  logic       acs_valid;
  logic       acs_size;
  logic       acs_first;
  logic       acs_pass;
  logic       acs_last;
  logic [5:0] acs_t;
  logic       write_enable;
  logic       write_size;
  logic [5:0] write_t;
  logic       search;
  logic       search_size;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid  <= 1'b0;
      branch_valid <= 1'b0;
      acs_valid    <= 1'b0;
      write_enable <= 1'b0;
      search       <= 1'b0;
    end else begin
      fetch_valid  <= rd_on;
      branch_valid <= fetch_valid;
      acs_valid    <= branch_valid;
      write_enable <= acs_valid & acs_pass;
      search       <= acs_valid & acs_last;
    end
  end

  always_ff @(posedge clk) begin
    fetch_size   <= rd_size;
    fetch_row    <= ~rd_t[5];
    fetch_first  <= ~rd_pass & (rd_t == 6'd0);
    fetch_pass   <= rd_pass;
    fetch_last   <= rd_final;
    fetch_t      <= rd_t;
    branch_size  <= fetch_size;
    branch_first <= fetch_first;
    branch_pass  <= fetch_pass;
    branch_last  <= fetch_last;
    branch_t     <= fetch_t;
    acs_size     <= branch_size;
    acs_first    <= branch_first;
    acs_pass     <= branch_pass;
    acs_last     <= branch_last;
    acs_t        <= branch_t;
    write_size   <= acs_size;
    write_t      <= acs_t;
    if (search) begin
      search_size <= write_size;
    end
  end

  // SOFT VALUES
  logic [45:0]     fetch_word;
  logic [2:0][6:0] soft_value;              // streams 0 to 2

  assign fetch_word = sb_rdata[fetch_size];

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      soft_value <= fetch_row ? fetch_word[41:21] : fetch_word[20:0];
    end
  end

  // BRANCH METRICS
  // The metric difference of the two branches into a state, pattern p against its
  // complement, is the sum of the soft values with the signs of p, so it needs no
  // magnitudes.
  logic [2:0][5:0] magnitude;
  logic [7:0][7:0] branch_metric_next;
  logic [7:0][8:0] branch_diff_next;
  logic [7:0][7:0] branch_metric;
  logic [7:0][8:0] branch_diff;

  for (genvar j = 0; j < 3; j++) begin : g_magnitude
    assign magnitude[j] = soft_value[j][6] ? 6'(-soft_value[j]) : soft_value[j][5:0];
  end

  for (genvar pattern = 0; pattern < 8; pattern++) begin : g_pattern
    localparam logic [2:0] CODE = 3'(pattern);

    logic [2:0][7:0] distance;
    logic [2:0][8:0] term;

    for (genvar j = 0; j < 3; j++) begin : g_stream
      assign distance[j] = (CODE[j] != soft_value[j][6]) ? 8'(magnitude[j]) : 8'd0;
      assign term[j]     = CODE[j] ? -9'(signed'(soft_value[j])) : 9'(signed'(soft_value[j]));
    end

    assign branch_metric_next[pattern] = distance[0] + distance[1] + distance[2];
    assign branch_diff_next[pattern]   = term[0] + term[1] + term[2];
  end

  always_ff @(posedge clk) begin
    if (branch_valid) begin
      branch_metric <= branch_metric_next;
      branch_diff   <= branch_diff_next;
    end
  end

  // ADD-COMPARE-SELECT
  // The predecessors of state s are 2 (s mod 32) and 2 (s mod 32) + 1.
  logic              acs_clk;
  logic [63:0][11:0] metric;
  logic [63:0][11:0] metric_next;
  logic [63:0]       decision_next;
  logic [63:0]       decision;

  clock_gate u_acs_gate (
    .clk         (clk),
    .enable      (acs_valid | rst),
    .test_enable (scan_en),
    .gclk        (acs_clk)
  );

  for (genvar s = 0; s < 64; s++) begin : g_acs
    localparam logic [2:0] PATTERN0 = code_bits(s, 0);
    localparam logic [2:0] PATTERN1 = code_bits(s, 1);

    acs_unit u_acs_unit (
      .metric0     (metric[2 * (s % 32)]),
      .metric1     (metric[2 * (s % 32) + 1]),
      .branch0     (branch_metric[PATTERN0]),
      .branch1     (branch_metric[PATTERN1]),
      .branch_diff (branch_diff[PATTERN0]),
      .first       (acs_first),
      .metric_next (metric_next[s]),
      .decision    (decision_next[s])
    );
  end

  always_ff @(posedge acs_clk) begin
    metric   <= metric_next;
    decision <= decision_next;
  end

  // SURVIVOR BANKS
  logic            trace_read;
  logic            trace_bank;
  logic [5:0]      trace_addr;
  logic [1:0][63:0] bank_data;

  for (genvar size = 0; size < 2; size++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = write_enable & (write_size == 1'(size));
    assign bank_read  = trace_read & (trace_bank == 1'(size));

    survivor_bank u_survivor_bank (
      .clk   (clk),
      .ce    (bank_write | bank_read),
      .we    (bank_write),
      .addr  (bank_write ? write_t : trace_addr),
      .wdata (decision),
      .rdata (bank_data[size])
    );
  end

  // BEST STATE
  logic       best_found;
  logic [5:0] best;
  logic       trace_start;
  logic       trace_busy;

  assign trace_start = best_found & ~trace_busy;

  best_state u_best_state (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .search  (search),
    .metric  (metric),
    .take    (trace_start),
    .found   (best_found),
    .state   (best)
  );

  // TRACEBACK
  traceback u_traceback (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (trace_start),
    .start_state (best),
    .start_size  (search_size),
    .start_k     (job_k[search_size]),
    .busy        (trace_busy),
    .bank_read   (trace_read),
    .bank        (trace_bank),
    .bank_addr   (trace_addr),
    .bank_data   (bank_data),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_bits    (dec_bits),
    .dec_size    (dec_size)
  );

  assign dec_k   = job_k[dec_size];
  assign dec_tag = job_tag[dec_size];

endmodule
