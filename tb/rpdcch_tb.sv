`timescale 1ns / 1ps

// Self-checking top-level testbench of the R-PDCCH decoder.
module rpdcch_tb;

  // LIMITS
  localparam int MAX_APB     = 256;
  localparam int MAX_SLOTS   = 64;
  localparam int MAX_TONES   = 16384;
  localparam int MAX_BEATS   = 4096;
  localparam int MAX_RECORDS = 2048;
  localparam int MAX_SERIAL  = 1024;
  localparam int NO_SLOT     = 32'hFFFF;

  // SPECIFIED FIGURES
  localparam int  SLOT_BOUND    = 6000;
  localparam int  ESTIMATE_LAG  = 800;
  localparam int  PASS_LATENCY  = 2;
  localparam int  BUBBLE        = 3;       // ready may fall this long after slot_valid or a first word
  localparam int  HOLD_BOUND    = 400;     // one level-8 candidate's combining, rounded up
  localparam int  RESET_LOSS    = 3;       // edges after rst_n falls that still take transfers
  localparam int  RESET_WAKE    = 3;       // edges after rst_n rises with ready still low
  localparam real PCLK_NS       = 10.0;
  localparam real RST_NS        = 100.0;
  localparam real PRESET_NS     = 60.0;
  localparam int  APB_FREE_AFTER_RESET = 4;
  localparam int  BEATS_PER_PRB = 12;

  // BENCH TIMING
  localparam real APB_DRIVE_NS = 1.0;
  localparam int  APB_TIMEOUT  = 64;       // pclk cycles
  localparam int  SETTLE       = 64;       // a queued record shows this soon with res_ready high
  localparam int  START_SLACK  = 64;       // a free block starts a waiting search this soon
  localparam int  COMMIT_SLACK = 16;
  localparam int  NO_PROGRESS  = 40000;
  localparam int  PT_START     = 8;
  localparam int  PT_WINDOW    = 64;

  // PLAY MODES
  localparam int SPACED       = 0;         // each slot after the closing record of the one before
  localparam int OVERLAPPED   = 1;         // tones at once, estimates after that closing record
  localparam int BACK_TO_BACK = 2;         // everything as early as the slot rules allow

  // REGISTERS
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_COMMIT     = 12'h008;
  localparam logic [11:0] ADDR_REGION     = 12'h00C;
  localparam logic [11:0] ADDR_SIZES      = 12'h010;
  localparam logic [11:0] ADDR_SCALE      = 12'h014;
  localparam logic [11:0] ADDR_NOISE      = 12'h018;
  localparam logic [11:0] ADDR_RNTI0      = 12'h020;
  localparam logic [11:0] ADDR_CAND_COUNT = 12'h030;
  localparam logic [11:0] ADDR_CAND0      = 12'h040;
  localparam logic [11:0] ADDR_CAND1      = 12'h080;
  localparam logic [11:0] ADDR_STATUS     = 12'h100;
  localparam logic [11:0] ADDR_SLOTS      = 12'h104;
  localparam logic [11:0] ADDR_DCIS       = 12'h108;

  localparam logic [31:0] ID_VALUE       = 32'h5250_4443;
  localparam logic [31:0] STATUS_PENDING = 32'h1;
  localparam logic [31:0] STATUS_REFUSED = 32'h2;
  localparam logic [31:0] STATUS_BUSY    = 32'h4;
  localparam logic [31:0] STATUS_LOST    = 32'h8;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;

  logic         tone_valid = 1'b0;
  logic         tone_ready;
  logic         tone_first = 1'b0;
  logic [127:0] tone_data = '0;

  logic         est_valid = 1'b0;
  logic         est_ready;
  logic         est_first = 1'b0;
  logic [127:0] est_data = '0;

  logic         slot_valid = 1'b0;
  logic [4:0]   slot_number = '0;

  logic [255:0] pt_in_data = '0;
  logic [255:0] pt_out_data;

  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [63:0]  res_data;

  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [11:0]  apb_addr = '0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // The gate-level netlist has no parameters, so a combiner size is set only for an RTL build.
`ifdef COMBINER_MULTIPLIERS
  rpdcch #(
    .MULTIPLIERS (`COMBINER_MULTIPLIERS)
  ) dut (
`else
  rpdcch dut (
`endif
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .tone_valid  (tone_valid),
    .tone_ready  (tone_ready),
    .tone_first  (tone_first),
    .tone_data   (tone_data),
    .est_valid   (est_valid),
    .est_ready   (est_ready),
    .est_first   (est_first),
    .est_data    (est_data),
    .slot_valid  (slot_valid),
    .slot_number (slot_number),
    .pt_in_data  (pt_in_data),
    .pt_out_data (pt_out_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_addr    (apb_addr),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN CONTROL
  string       test_name = "workload";
  string       case_root = "tests/cases";
  int unsigned seed = 1;
  real         period_ns = 0.889;
  real         drive_ns = 0.111;           // players act this long after a rising clk edge
  real         source_ns = 0.222;          // sources drive this long after a rising clk edge
  real         pclk_phase_ns = 0.0;
  real         watchdog_us = 250.0;
  int          error_count = 0;
  int          max_errors = 8;
  int          slot_bound = SLOT_BOUND;
  bit          trace = 1'b0;

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL %s: %s at %0.3f ns", test_name, message, $realtime);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endtask

  task automatic fatal(input string message);
    $display("BENCH FAIL %s: %s at %0.3f ns", test_name, message, $realtime);
    $finish;
  endtask

  // A run whose own set-up went wrong proves nothing, so it stops.
  task automatic bench_check(input bit condition, input string message);
    if (!condition)
      fatal({"bench: ", message});
  endtask

  function automatic int unsigned name_hash(input string text);
    int unsigned value = 17;
    for (int i = 0; i < text.len(); i++)
      value = value * 31 + text[i];
    return value;
  endfunction

  // CLOCKS
  int clk_low_ps;
  int clk_high_ps;

  initial begin : clocks
    int period_ps;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("slot_bound=%d", slot_bound));
    trace = $test$plusargs("trace");
    seed = name_hash(test_name);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    period_ps = int'(period_ns * 1000.0);
    clk_high_ps = period_ps / 2;
    clk_low_ps = period_ps - clk_high_ps;
    drive_ns = (period_ps / 8) / 1000.0;
    source_ns = (period_ps / 4) / 1000.0;
    pclk_phase_ns = (seed % 1000) / 100.0;

    fork
      forever begin
        #(clk_low_ps / 1000.0) clk = 1'b1;
        #(clk_high_ps / 1000.0) clk = 1'b0;
      end
      begin
        #(pclk_phase_ns);
        forever #(PCLK_NS / 2.0) pclk = ~pclk;
      end
      begin
        #(watchdog_us * 1000.0);
        fatal("watchdog expired");
      end
    join_none
  end

  task automatic tick();
    @(posedge clk);
    #(drive_ns);
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  task automatic ptick();
    @(posedge pclk);
    #(APB_DRIVE_NS);
  endtask

  // STREAM SOURCES
  typedef struct packed {
    logic         first;
    logic [127:0] data;
    logic         last;                    // the slot's last tone word
    logic [15:0]  serial;                  // slot the word belongs to
  } word_t;

  word_t  tone_queue[$];
  word_t  est_queue[$];
  word_t  tone_word = '0;                  // word presented on the tone port
  word_t  est_word = '0;
  bit     tone_holding = 1'b0;
  bit     est_holding = 1'b0;
  bit     tone_taken = 1'b0;               // set by the monitor for the coming edge
  bit     est_taken = 1'b0;
  bit     tone_flush = 1'b0;
  bit     est_flush = 1'b0;
  longint tone_pushed = 0;
  longint tone_sent = 0;
  longint est_pushed = 0;
  longint est_sent = 0;
  int     tone_withdrawn = 0;
  int     stream_gap = 0;                  // percent of free cycles a source stays idle

  bit slot_request = 1'b0;
  bit slot_request_withdraw = 1'b0;
  int slot_request_number;
  int slot_request_serial;
  int slot_tag_serial = NO_SLOT;           // serial of the presented pulse

  function automatic bit source_idles();
    return stream_gap > 0 && $urandom_range(99) < stream_gap;
  endfunction

  // Slot pulse and both streams are driven from one process, so a withdrawal lowers valid in the
  // same cycle as slot_valid rises.
  always begin : sources
    @(posedge clk);
    #(source_ns);

    if (tone_taken) begin
      tone_taken = 1'b0;
      tone_holding = 1'b0;
      void'(tone_queue.pop_front());
    end
    if (est_taken) begin
      est_taken = 1'b0;
      est_holding = 1'b0;
      void'(est_queue.pop_front());
    end

    // SLOT PULSE
    slot_valid = 1'b0;
    if (slot_request) begin
      slot_valid = 1'b1;
      slot_number = slot_request_number[4:0];
      slot_tag_serial = slot_request_serial;
      slot_request = 1'b0;
      if (slot_request_withdraw) begin
        tone_withdrawn += tone_queue.size();
        tone_queue.delete();
        est_queue.delete();
        tone_holding = 1'b0;
        est_holding = 1'b0;
        tone_pushed = tone_sent;
        est_pushed = est_sent;
      end
    end

    // FLUSH AFTER A RESET
    if (tone_flush && !tone_holding) begin
      tone_queue.delete();
      tone_pushed = tone_sent;
      tone_flush = 1'b0;
    end
    if (est_flush && !est_holding) begin
      est_queue.delete();
      est_pushed = est_sent;
      est_flush = 1'b0;
    end

    // PRESENT
    if (!tone_holding && tone_queue.size() > 0 && !source_idles()) begin
      tone_word = tone_queue[0];
      tone_holding = 1'b1;
    end
    if (!est_holding && est_queue.size() > 0 && !source_idles()) begin
      est_word = est_queue[0];
      est_holding = 1'b1;
    end
    tone_valid = tone_holding;
    tone_first = tone_word.first;
    tone_data = tone_word.data;
    est_valid = est_holding;
    est_first = est_word.first;
    est_data = est_word.data;
  end

  task automatic push_tone(input logic [128:0] word, input int serial, input bit last);
    tone_queue.push_back({word[128], word[127:0], last, serial[15:0]});
    tone_pushed++;
  endtask

  task automatic push_est(input logic [128:0] word, input int serial);
    est_queue.push_back({word[128], word[127:0], 1'b0, serial[15:0]});
    est_pushed++;
  endtask

  // RESULT SINK
  bit sink_random = 1'b0;
  int sink_state = 0;
  int sink_left = 0;

  always begin : result_sink
    @(posedge clk);
    #(source_ns);
    if (!sink_random) begin
      res_ready = 1'b1;
    end else begin
      if (sink_left == 0) begin
        sink_state = $urandom_range(2);
        case (sink_state)
          0:       sink_left = $urandom_range(3000, 200);
          1:       sink_left = $urandom_range(1500, 100);
          default: sink_left = $urandom_range(1000, 50);
        endcase
      end
      sink_left--;
      case (sink_state)
        0:       res_ready = 1'b0;
        1:       res_ready = 1'($urandom_range(1));
        default: res_ready = 1'b1;
      endcase
    end
  end

  // PASS-THROUGH SOURCE
  always begin : pass_source
    @(posedge clk);
    #(source_ns);
    for (int i = 0; i < 8; i++)
      pt_in_data[32 * i +: 32] = $urandom;
  end

  // SLOT BOOKKEEPING
  // Serials number the announced slots. A slot may end normally, cut short (closing record with
  // the overrun bit) or dropped (no record at all); the monitor keeps which endings the
  // specification allows from what the bench has sent, and the records decide among them.
  longint cycle = 0;                       // counts falling clk edges, one per coming rising edge
  int     next_serial = 0;
  int     slot_base = 0;                   // first serial since the last core reset
  int     current_slot = -1;
  int     est_owner = -1;                  // slot whose est_first was taken last
  int     announced_serial = -1;
  longint bubble_until = -1;               // last edge on which ready may be low without a reason

  bit     slot_announced  [MAX_SERIAL];
  bit     slot_search     [MAX_SERIAL];
  bit     slot_measure    [MAX_SERIAL];
  int     slot_ns         [MAX_SERIAL];
  int     slot_est_full   [MAX_SERIAL];    // beats of the slot's whole estimate set
  int     slot_exp_base   [MAX_SERIAL];    // its expected DCI records in expect_pool
  int     slot_exp_count  [MAX_SERIAL];
  int     slot_tones_in   [MAX_SERIAL];
  int     slot_est_in     [MAX_SERIAL];
  bit     slot_last_tone  [MAX_SERIAL];
  longint slot_tone_cycle [MAX_SERIAL];    // edge of its last tone word
  longint slot_tone_start [MAX_SERIAL];    // edge of its first tone word
  longint slot_est_start  [MAX_SERIAL];    // edge of its est_first beat
  int     slot_tone_wait  [MAX_SERIAL];    // edges its first tone word waited for ready
  int     slot_est_wait   [MAX_SERIAL];    // edges its est_first beat waited for ready
  longint slot_prb_est    [MAX_SERIAL][8]; // edge of each PRB's last estimate beat
  bit     slot_tone_seen  [MAX_SERIAL];
  bit     slot_est_seen   [MAX_SERIAL];
  bit     tone_reported   [MAX_SERIAL];
  bit     est_reported    [MAX_SERIAL];
  bit     slot_may_normal [MAX_SERIAL];
  bit     slot_may_cut    [MAX_SERIAL];
  bit     slot_may_drop   [MAX_SERIAL];
  bit     slot_closed     [MAX_SERIAL];
  bit     slot_dropped    [MAX_SERIAL];
  bit     slot_overrun    [MAX_SERIAL];
  bit     slot_shown      [MAX_SERIAL];    // its closing record has been on res_data
  longint slot_end_cycle  [MAX_SERIAL];
  longint slot_last_record[MAX_SERIAL];
  int     slot_dcis_seen  [MAX_SERIAL];

  logic [63:0] expect_pool[$];
  int          record_index = 0;
  longint      closing_count = 0;
  longint      dci_count = 0;
  int          dropped_count = 0;
  bit          lost_expected = 1'b0;       // STATUS.SLOT_LOST as the bench expects it
  bit          commit_waiting = 1'b0;      // a commit was written and no even slot has taken it
  bit          commit_in_flight = 1'b0;
  longint      commit_taken_cycle = -1;
  int          commit_slot = -1;           // even slot whose first tone word came with the commit, copy not made
  bit          commit_sure = 1'b0;         // the commit was surely pending when commit_slot took it
  bit          commit_unsure = 1'b0;       // a dropped commit_slot may or may not have used the commit
  int          sink_high_run = 0;
  bit          measure_slots = 1'b0;
  int          slot_worst = -1;
  int          slot_measured = 0;
  int          hold_worst = 0;
  bit          check_estimates = 1'b0;   // the loaded case's set is the working set
  int          estimate_checked = 0;
  int          estimate_late = 0;        // of them, on estimates that came after the last tone word
  longint      estimate_margin = -1;

  function automatic void clear_slot(input int s);
    slot_announced[s] = 1'b0;
    slot_search[s] = 1'b0;
    slot_measure[s] = 1'b0;
    slot_ns[s] = 0;
    slot_est_full[s] = 0;
    slot_exp_base[s] = 0;
    slot_exp_count[s] = 0;
    slot_tones_in[s] = 0;
    slot_est_in[s] = 0;
    slot_last_tone[s] = 1'b0;
    slot_tone_cycle[s] = -1;
    slot_tone_start[s] = -1;
    slot_est_start[s] = -1;
    slot_tone_wait[s] = 0;
    slot_est_wait[s] = 0;
    for (int p = 0; p < 8; p++)
      slot_prb_est[s][p] = -1;
    slot_tone_seen[s] = 1'b0;
    slot_est_seen[s] = 1'b0;
    tone_reported[s] = 1'b0;
    est_reported[s] = 1'b0;
    slot_may_normal[s] = 1'b1;
    slot_may_cut[s] = 1'b0;
    slot_may_drop[s] = 1'b0;
    slot_closed[s] = 1'b0;
    slot_dropped[s] = 1'b0;
    slot_overrun[s] = 1'b0;
    slot_shown[s] = 1'b0;
    slot_end_cycle[s] = -1;
    slot_last_record[s] = -1000000;
    slot_dcis_seen[s] = 0;
  endfunction

  function automatic bit slot_open(input int s);
    return slot_announced[s] && slot_search[s] && !slot_closed[s] && !slot_dropped[s];
  endfunction

  function automatic bit commit_maybe();
    return commit_waiting || commit_in_flight || commit_unsure;
  endfunction

  // First slot older than c that surely has not closed, with its closing record not yet shown.
  function automatic int unclosed_before(input int c);
    for (int o = slot_base; o < c; o++)
      if (slot_open(o) && !slot_may_drop[o] && !slot_shown[o])
        return o;
    return -1;
  endfunction

  // Its search has started for certain: its tones are in and every older slot ended a while ago.
  function automatic bit certainly_started(input int s);
    longint free_at;
    if (slot_dcis_seen[s] > 0 || slot_shown[s])
      return 1'b1;
    if (!slot_last_tone[s])
      return 1'b0;
    free_at = slot_tone_cycle[s];
    for (int p = slot_base; p < s; p++) begin
      if (!slot_announced[p] || !slot_search[p])
        continue;
      if (!slot_closed[p] && !slot_dropped[p])
        return 1'b0;
      if (slot_end_cycle[p] > free_at)
        free_at = slot_end_cycle[p];
    end
    return cycle > free_at + START_SLACK;
  endfunction

  // p can not have ended, not even with its closing record still queued inside the block.
  function automatic bit certainly_unfinished(input int p);
    return slot_open(p) && !slot_may_drop[p] && !slot_shown[p]
           && sink_high_run >= SETTLE && cycle - slot_last_record[p] > SETTLE;
  endfunction

  function automatic bit certainly_waiting(input int o);
    if (!slot_last_tone[o] || slot_dcis_seen[o] > 0)
      return 1'b0;
    for (int p = slot_base; p < o; p++)
      if (certainly_unfinished(p))
        return 1'b1;
    return 1'b0;
  endfunction

  // New data of a later slot reaches the tone half or the estimate store that o holds.
  function automatic void threaten(input int o);
    if (!slot_open(o))
      return;
    if (certainly_waiting(o)) begin
      slot_may_normal[o] = 1'b0;
      slot_may_cut[o] = 1'b0;
      slot_may_drop[o] = 1'b1;
    end else if (slot_may_normal[o] || slot_may_cut[o]) begin
      slot_may_cut[o] = 1'b1;
      if (!certainly_started(o))
        slot_may_drop[o] = 1'b1;
    end
  endfunction

  // A slot dropped while it held the commit gives it back if an older slot kept the copy from
  // being made. Otherwise the bench can not tell, and the next even slot is judged leniently.
  task automatic resolve_drop(input int s);
    slot_dropped[s] = 1'b1;
    slot_end_cycle[s] = cycle;
    lost_expected = 1'b1;
    dropped_count++;
    if (s == commit_slot) begin
      if (commit_sure && unclosed_before(s) >= 0)
        commit_waiting = 1'b1;
      else
        commit_unsure = 1'b1;
      commit_slot = -1;
    end
  endtask

  function automatic int oldest_open(input int from);
    for (int s = from; s < next_serial; s++)
      if (slot_open(s))
        return s;
    return -1;
  endfunction

  function automatic bit droppable_only();
    bit any = 1'b0;
    for (int s = slot_base; s < next_serial; s++)
      if (slot_open(s)) begin
        any = 1'b1;
        if (!slot_may_drop[s])
          return 1'b0;
      end
    return any;
  endfunction

  function automatic int record_candidate(input logic [63:0] record);
    return int'(record[56:53]);
  endfunction

  // Everything before the core reset is forgotten once the reset has taken the ports.
  function automatic void forget_slots();
    slot_base = next_serial;
    current_slot = -1;
    est_owner = -1;
    commit_waiting = 1'b0;
    commit_unsure = 1'b0;
    commit_slot = -1;
    closing_count = 0;
    dci_count = 0;
    lost_expected = 1'b0;
  endfunction

  // RECORD CHECKS
  task automatic judge_closing(input int s, input logic [63:0] record);
    logic [63:0] wanted = '0;
    int seen = slot_dcis_seen[s];
    int total = slot_exp_count[s];
    bit overrun = record[62];

    wanted[63] = 1'b1;
    wanted[62] = overrun;
    wanted[52:48] = slot_ns[s][4:0];
    wanted[5:0] = seen[5:0];
    if (record != wanted)
      fail($sformatf("slot %0d: closing record %h, expected %h after its %0d DCI records",
                     slot_ns[s], record, wanted, seen));

    if (!slot_may_normal[s] && !slot_may_cut[s]) begin
      fail($sformatf("slot %0d sent a closing record although it had to be dropped", slot_ns[s]));
    end else if (overrun) begin
      if (!slot_may_cut[s])
        fail($sformatf("slot %0d closed with the overrun bit although nothing cut its search short",
                       slot_ns[s]));
      else if (seen > total)
        fail($sformatf("slot %0d closed after %0d DCI records, the model gives %0d", slot_ns[s], seen, total));
      else if (seen > 0 && seen < total
               && record_candidate(expect_pool[slot_exp_base[s] + seen])
                  == record_candidate(expect_pool[slot_exp_base[s] + seen - 1]))
        fail($sformatf("slot %0d was cut short between the two sizes of candidate %0d", slot_ns[s],
                       record_candidate(expect_pool[slot_exp_base[s] + seen])));
    end else begin
      if (!slot_may_normal[s])
        fail($sformatf("slot %0d closed without the overrun bit although its search had to stop early",
                       slot_ns[s]));
      else if (seen != total)
        fail($sformatf("slot %0d closed after %0d DCI records, the model gives %0d", slot_ns[s], seen, total));
    end

    slot_closed[s] = 1'b1;
    slot_overrun[s] = overrun;
    slot_end_cycle[s] = cycle;
    if (slot_measure[s] && !overrun && slot_last_tone[s]) begin
      slot_measured++;
      $display("slot %0d: %0d cycles from its last tone word to its closing record", slot_ns[s],
               cycle - slot_tone_cycle[s]);
      if (cycle - slot_tone_cycle[s] > slot_worst)
        slot_worst = int'(cycle - slot_tone_cycle[s]);
    end
  endtask

  // A candidate starts combining only once the estimates of its PRBs are in, and the record
  // then needs at least the decoding of its job, 2K steps of one cycle, after the size-0 job
  // for size 1. Estimates arrive in PRB order, so the candidate's last PRB stands for all.
  task automatic judge_estimate_order(input int s, input logic [63:0] record);
    int          candidate = record_candidate(record);
    int          parity = slot_ns[s] % 2;
    logic [31:0] entry = case_register((parity ? ADDR_CAND1 : ADDR_CAND0) + 12'(4 * candidate));
    logic [31:0] sizes = case_register(ADDR_SIZES);
    bit          reg_mode = case_register(ADDR_CTRL) >> (2 + parity) & 1;
    int          prb_last;
    int          decoding;
    longint      taken;

    prb_last = reg_mode ? int'(case_register(ADDR_REGION) >> 16 & 7) : int'(entry[5:0]) + (1 << entry[9:8]) - 1;
    decoding = 2 * int'(sizes[6:0]) + (record[57] ? 2 * int'(sizes[14:8]) : 0);
    taken = slot_prb_est[s][prb_last];
    if (taken < 0) begin
      fail($sformatf("slot %0d: DCI record of candidate %0d before the estimates of PRB %0d were in",
                     slot_ns[s], candidate, prb_last));
      return;
    end
    if (cycle - taken < decoding)
      fail($sformatf("slot %0d: DCI record of candidate %0d %0d cycles after the estimates of PRB %0d, decoding alone takes %0d",
                     slot_ns[s], candidate, cycle - taken, prb_last, decoding));
    estimate_checked++;
    if (slot_last_tone[s] && taken > slot_tone_cycle[s])
      estimate_late++;
    if (estimate_margin < 0 || cycle - taken - decoding < estimate_margin)
      estimate_margin = cycle - taken - decoding;
  endtask

  // Records come in slot order, so an older slot that sent nothing has been dropped.
  task automatic take_record(input logic [63:0] record);
    int number = int'(record[52:48]);
    int s = oldest_open(slot_base);

    record_index++;
    while (s >= 0 && slot_ns[s] != number) begin
      if (!slot_may_drop[s]) begin
        fail($sformatf("record %h for slot %0d while slot %0d has not closed", record, number, slot_ns[s]));
        return;
      end
      resolve_drop(s);
      s = oldest_open(s + 1);
    end
    if (s < 0) begin
      fail($sformatf("record %h for slot %0d, which owes no record", record, number));
      return;
    end

    slot_last_record[s] = cycle;
    if (!record[63]) begin
      dci_count++;
      slot_may_drop[s] = 1'b0;
      if (check_estimates)
        judge_estimate_order(s, record);
      if (slot_dcis_seen[s] >= slot_exp_count[s])
        fail($sformatf("slot %0d: DCI record %h beyond the %0d expected", number, record, slot_exp_count[s]));
      else if (record != expect_pool[slot_exp_base[s] + slot_dcis_seen[s]])
        fail($sformatf("slot %0d: DCI record %0d is %h, expected %h", number, slot_dcis_seen[s], record,
                       expect_pool[slot_exp_base[s] + slot_dcis_seen[s]]));
      slot_dcis_seen[s]++;
    end else begin
      closing_count++;
      judge_closing(s, record);
    end
  endtask

  // FLOW CONTROL CHECKS
  // Outside the bubbles, ready may be low only for the first tone word of a slot whose half an
  // older slot holds, for an est_first beat while an older slot holds the store, and for the
  // first or second tone word of an even slot while a commit waits for the older slots to finish.
  task automatic judge_tone_wait(input int c, input bit first_word);
    bit half_held = 1'b0;
    bit older_busy = 1'b0;
    longint older_end = -1;

    for (int o = slot_base; o < c; o++) begin
      if (!slot_announced[o] || !slot_search[o])
        continue;
      if (slot_open(o)) begin
        older_busy = 1'b1;
        if (slot_ns[o] % 2 == slot_ns[c] % 2)
          half_held = 1'b1;
      end else if (slot_end_cycle[o] > older_end) begin
        older_end = slot_end_cycle[o];
      end
    end

    if (first_word && slot_ns[c] % 2 == 0 && commit_maybe()
        && (older_busy || cycle <= older_end + COMMIT_SLACK))
      return;
    if (first_word && half_held && slot_tone_wait[c] <= HOLD_BOUND + BUBBLE)
      return;
    // The block may take the first word into its input register and hold the second instead.
    if (slot_tones_in[c] == 1 && half_held && slot_tone_wait[c] <= HOLD_BOUND + BUBBLE)
      return;
    if (c == commit_slot && slot_tones_in[c] == 1
        && (older_busy || cycle <= older_end + COMMIT_SLACK || cycle <= slot_tone_start[c] + COMMIT_SLACK))
      return;
    if (tone_reported[c])
      return;
    tone_reported[c] = 1'b1;
    if (c == commit_slot && slot_tones_in[c] == 1)
      fail($sformatf("second tone word of slot %0d still held %0d cycles after the older slots ended",
                     slot_ns[c], COMMIT_SLACK));
    else if (half_held && slot_tones_in[c] <= 1)
      fail($sformatf("tone word %0d of slot %0d held over %0d cycles", slot_tones_in[c], slot_ns[c], HOLD_BOUND));
    else if (!first_word)
      fail($sformatf("tone_ready low on word %0d of slot %0d, %0d cycles after its first word",
                     slot_tones_in[c], slot_ns[c], cycle - slot_tone_start[c]));
    else if (commit_maybe())
      fail($sformatf("first tone word of slot %0d still held %0d cycles after the older slots ended",
                     slot_ns[c], COMMIT_SLACK));
    else
      fail($sformatf("tone_ready low for slot %0d with no older slot holding its half", slot_ns[c]));
  endtask

  task automatic judge_est_wait(input int c, input bit first_beat);
    bit held = first_beat && est_owner >= slot_base && est_owner < c && slot_open(est_owner);
    if (held && slot_est_wait[c] <= HOLD_BOUND + BUBBLE)
      return;
    if (est_reported[c])
      return;
    est_reported[c] = 1'b1;
    if (!first_beat)
      fail($sformatf("est_ready low on beat %0d of slot %0d, %0d cycles after its est_first", slot_est_in[c],
                     slot_ns[c], cycle - slot_est_start[c]));
    else if (held)
      fail($sformatf("est_first beat of slot %0d held over %0d cycles", slot_ns[c], HOLD_BOUND));
    else
      fail($sformatf("est_ready low on est_first of slot %0d with no older slot holding the store", slot_ns[c]));
  endtask

  // CORE MONITOR
  // Runs on the falling edge and judges what the coming rising edge will take.
  int           core_low_edges = 0;
  int           core_high_edges = 1;
  bit           core_window = 1'b1;        // reset acting: stream rules suspended
  bit           core_reset_seen = 1'b0;    // the first reset has reached the core
  bit           check_restart = 1'b0;      // a word must be taken on the first edge after reset
  int           restart_checked = 0;
  logic [255:0] pt_history[5];
  bit           pt_mismatch[5] = '{default: 1'b0};
  int           pt_latency = -1;

  always @(negedge clk) begin : core_monitor
    bit quiet;
    bit first_after;
    bit first_word;
    int serial;
    int other;

    cycle++;

    // CORE RESET WINDOW
    if (!rst_n) begin
      if (core_high_edges > 0)
        core_low_edges = 0;
      core_low_edges++;
      core_high_edges = 0;
    end else if (core_high_edges < 1000000) begin
      core_high_edges++;
    end
    core_window = !rst_n || core_high_edges <= RESET_WAKE;
    quiet = (!rst_n && core_low_edges > RESET_LOSS) || (rst_n && core_high_edges <= RESET_WAKE);
    first_after = rst_n && core_high_edges == RESET_WAKE + 1;

    if (!rst_n && core_low_edges == RESET_LOSS + 1) begin
      forget_slots();
      core_reset_seen = 1'b1;
    end

    if (quiet) begin
      if (tone_ready)
        fail("tone_ready high inside the core reset window");
      if (est_ready)
        fail("est_ready high inside the core reset window");
      if (res_valid)
        fail("res_valid high inside the core reset window");
    end

    if (first_after && check_restart) begin
      if (!tone_valid || !est_valid)
        fail("bench presented no word on the first edge after the core reset");
      if (!tone_ready)
        fail("tone word refused on the first edge after the core reset");
      if (!est_ready)
        fail("estimate beat refused on the first edge after the core reset");
      restart_checked++;
    end

    // PASS-THROUGH
    for (int d = 4; d > 0; d--)
      pt_history[d] = pt_history[d - 1];
    pt_history[0] = pt_in_data;
    if (cycle > PT_START && cycle <= PT_START + PT_WINDOW) begin
      for (int d = 0; d < 5; d++)
        if (pt_out_data != pt_history[d])
          pt_mismatch[d] = 1'b1;
    end
    if (cycle == PT_START + PT_WINDOW) begin
      for (int d = 0; d < 5; d++)
        if (!pt_mismatch[d] && pt_latency < 0)
          pt_latency = d;
      if (pt_latency != PASS_LATENCY)
        fail($sformatf("pass-through latency %0d, expected %0d", pt_latency, PASS_LATENCY));
    end
    if (cycle > PT_START + PT_WINDOW && pt_out_data != pt_history[PASS_LATENCY])
      fail($sformatf("pt_out_data %h differs from pt_in_data of %0d edges earlier %h",
                     pt_out_data, PASS_LATENCY, pt_history[PASS_LATENCY]));

    // SLOT ANNOUNCEMENT
    if (slot_valid && !core_window) begin
      serial = slot_tag_serial;
      for (int o = slot_base; o < serial; o++)
        if (slot_open(o) && slot_est_in[o] < slot_est_full[o])
          slot_may_cut[o] = 1'b1;
      if (current_slot >= slot_base && slot_open(current_slot) && !slot_last_tone[current_slot]) begin
        slot_may_normal[current_slot] = 1'b0;
        slot_may_cut[current_slot] = 1'b0;
        slot_may_drop[current_slot] = 1'b1;
        resolve_drop(current_slot);
      end
      slot_announced[serial] = 1'b1;
      current_slot = serial;
      announced_serial = serial;
      if (cycle + BUBBLE > bubble_until)
        bubble_until = cycle + BUBBLE;
    end

    // TONE FLOW CONTROL
    if (!core_window && tone_valid && tone_word.serial != NO_SLOT && int'(tone_word.serial) >= slot_base) begin
      serial = tone_word.serial;
      first_word = slot_tones_in[serial] == 0;
      if (first_word && !slot_tone_seen[serial]) begin
        slot_tone_seen[serial] = 1'b1;
        for (int o = slot_base; o < serial; o++)
          if (slot_ns[o] % 2 == slot_ns[serial] % 2)
            threaten(o);
      end
      if (!tone_ready) begin
        if (slot_tones_in[serial] <= 1)
          slot_tone_wait[serial]++;
        if (cycle > bubble_until)
          judge_tone_wait(serial, first_word);
      end
    end

    // ESTIMATE FLOW CONTROL
    if (!core_window && est_valid && est_word.serial != NO_SLOT && int'(est_word.serial) >= slot_base) begin
      serial = est_word.serial;
      if (est_word.first && !slot_est_seen[serial]) begin
        slot_est_seen[serial] = 1'b1;
        if (est_owner >= slot_base && est_owner < serial)
          threaten(est_owner);
      end
      if (!est_ready) begin
        if (est_word.first)
          slot_est_wait[serial]++;
        if (cycle > bubble_until)
          judge_est_wait(serial, est_word.first);
      end
    end

    if (trace && !core_window && tone_valid && !tone_ready)
      $display("cycle %0d: tone_ready low, word %0d of serial %0d", cycle, slot_tones_in[tone_word.serial],
               tone_word.serial);
    if (trace && !core_window && est_valid && !est_ready)
      $display("cycle %0d: est_ready low, beat %0d of serial %0d, est_first %0d", cycle,
               slot_est_in[est_word.serial], est_word.serial, est_word.first);
    if (trace && slot_valid)
      $display("cycle %0d: slot_valid, slot %0d, serial %0d", cycle, slot_number, slot_tag_serial);
    if (trace && res_valid && res_ready)
      $display("cycle %0d: record %h", cycle, res_data);

    // TONE AND ESTIMATE TRANSFERS
    if (tone_valid && tone_ready) begin
      tone_taken = 1'b1;
      tone_sent++;
      serial = tone_word.serial;
      if (serial != NO_SLOT && serial >= slot_base) begin
        if (slot_tones_in[serial] == 0) begin
          slot_tone_start[serial] = cycle;
          if (slot_tone_wait[serial] > hold_worst)
            hold_worst = slot_tone_wait[serial];
          if (cycle + BUBBLE > bubble_until)
            bubble_until = cycle + BUBBLE;
          if (commit_maybe() && slot_ns[serial] % 2 == 0) begin
            commit_slot = serial;
            commit_sure = commit_waiting;
            commit_waiting = 1'b0;
            commit_unsure = 1'b0;
            commit_taken_cycle = cycle;
          end
        end else if (slot_tones_in[serial] == 1 && serial == commit_slot) begin
          other = unclosed_before(serial);
          if (commit_sure && other >= 0)
            fail($sformatf("second tone word of slot %0d taken with a commit pending while slot %0d had not closed",
                           slot_ns[serial], slot_ns[other]));
          commit_slot = -1;
        end
        slot_tones_in[serial]++;
        if (tone_word.last) begin
          slot_last_tone[serial] = 1'b1;
          slot_tone_cycle[serial] = cycle;
        end
      end
    end
    if (est_valid && est_ready) begin
      est_taken = 1'b1;
      est_sent++;
      serial = est_word.serial;
      if (serial != NO_SLOT && serial >= slot_base) begin
        slot_est_in[serial]++;
        if (slot_est_in[serial] % BEATS_PER_PRB == 0 && slot_est_in[serial] <= 8 * BEATS_PER_PRB)
          slot_prb_est[serial][slot_est_in[serial] / BEATS_PER_PRB - 1] = cycle;
        if (est_word.first) begin
          est_owner = serial;
          slot_est_start[serial] = cycle;
          if (slot_est_wait[serial] > hold_worst)
            hold_worst = slot_est_wait[serial];
          if (cycle + BUBBLE > bubble_until)
            bubble_until = cycle + BUBBLE;
        end
      end
    end

    // RESULTS
    // Until the first reset has reached the core, the result port shows its power-on state.
    if (res_valid && res_data[63] && core_reset_seen) begin
      for (int s = slot_base; s < next_serial; s++)
        if (slot_open(s) && slot_ns[s] == int'(res_data[52:48])) begin
          slot_shown[s] = 1'b1;
          break;
        end
    end
    if (res_valid && res_ready && core_reset_seen)
      take_record(res_data);
    sink_high_run = res_ready ? sink_high_run + 1 : 0;
  end

  // Result port: a record waiting for res_ready holds still.
  property result_held;
    @(negedge clk) disable iff (core_window)
      res_valid && !res_ready |=> res_valid && $stable(res_data);
  endproperty

  a_result_held: assert property (result_held)
    else fail($sformatf("result record %h not held while res_ready was low", $past(res_data)));

  // APB MONITOR
  longint pcycle = 0;
  int     apb_low_edges = 0;
  int     apb_high_edges = 1;

  always @(negedge pclk) begin : apb_monitor
    pcycle++;
    if (!presetn) begin
      if (apb_high_edges > 0)
        apb_low_edges = 0;
      apb_low_edges++;
      apb_high_edges = 0;
    end else if (apb_high_edges < 1000000) begin
      apb_high_edges++;
    end
    // The specification gives no edge count for presetn, so the check starts once its
    // synchronizer has acted on the slave.
    if (((!presetn && apb_low_edges >= 4) || (presetn && apb_high_edges <= 2)) && apb_ready)
      fail("apb_ready high during the APB reset");
  end

  // APB MASTER
  bit apb_abandon = 1'b0;                  // the master drops its access, as in a reset

  // Starts with the setup phase; call just after ptick.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit done);
    int waited = 0;

    rdata = '0;
    error = 1'b0;
    done = 1'b0;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = wdata;
    ptick();
    if (apb_abandon)
      return;

    apb_enable = 1'b1;
    forever begin
      @(negedge pclk);
      if (apb_abandon)
        return;
      if (apb_ready) begin
        rdata = apb_rdata;
        error = apb_slverr;
        done = 1'b1;
        break;
      end
      waited++;
      if (waited > APB_TIMEOUT)
        fatal($sformatf("APB %s of %h got no apb_ready", write ? "write" : "read", address));
    end

    ptick();
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic apb_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit done;
    bit commit = address[11:2] == ADDR_COMMIT[11:2] && data[0];
    if (commit)
      commit_in_flight = 1'b1;
    ptick();
    apb_access(1'b1, address, data, rdata, error, done);
    if (error)
      fail($sformatf("APB write of %h to %h ended with apb_slverr", data, address));
    if (commit) begin
      commit_in_flight = 1'b0;
      if (!error)
        commit_waiting = 1'b1;
    end
    if (address[11:2] == ADDR_STATUS[11:2] && data[3] && !error)
      lost_expected = 1'b0;
  endtask

  task automatic apb_read_word(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit done;
    ptick();
    apb_access(1'b0, address, '0, data, error, done);
    if (error)
      fail($sformatf("APB read of %h ended with apb_slverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value,
                            input logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read_word(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, value, mask));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    bit done;
    ptick();
    apb_access(write, address, wdata, rdata, error, done);
    if (!error)
      fail($sformatf("APB %s of unmapped address %h ended without apb_slverr", write ? "write" : "read", address));
    if (!write && rdata != 0)
      fail($sformatf("unmapped address %h reads %h, expected 0", address, rdata));
  endtask

  task automatic expect_status(input logic [31:0] value, input logic [31:0] mask = 32'hF);
    apb_expect(ADDR_STATUS, value, mask);
  endtask

  function automatic logic [31:0] lost_status();
    return lost_expected ? STATUS_LOST : 32'h0;
  endfunction

  // CASE FILES
  logic [32:0]  info_file   [4];           // the top bit marks a line the file did not fill
  logic [44:0]  apb_file    [MAX_APB];
  logic [48:0]  slot_file   [MAX_SLOTS];
  logic [129:0] tone_file   [MAX_TONES];
  logic [129:0] est_file    [MAX_BEATS];
  logic [64:0]  record_file [MAX_RECORDS];

  string case_name;
  int    case_apb;
  int    case_slots;
  int    case_records;
  int    case_flags;
  bit    case_search;
  int    slot_number_of [MAX_SLOTS];
  int    slot_tones     [MAX_SLOTS];
  int    slot_beats     [MAX_SLOTS];
  int    slot_tone_base [MAX_SLOTS];
  int    slot_est_base  [MAX_SLOTS];
  int    slot_rec_base  [MAX_SLOTS];
  int    slot_rec_count [MAX_SLOTS];

  function automatic int filled_lines(input int size, input int kind);
    int lines = 0;
    for (int i = 0; i < size; i++) begin
      bit empty;
      case (kind)
        0: empty = apb_file[i][44];
        1: empty = slot_file[i][48];
        2: empty = tone_file[i][129];
        3: empty = est_file[i][129];
        default: empty = record_file[i][64];
      endcase
      if (empty)
        break;
      lines++;
    end
    return lines;
  endfunction

  task automatic check_lines(input string file, input int lines, input int count, input int size);
    if (count > size)
      fatal($sformatf("case %s: %s needs %0d lines, the bench holds %0d", case_name, file, count, size));
    if (lines != count)
      fatal($sformatf("case %s: %s has %0d lines, case.hex gives %0d", case_name, file, lines, count));
  endtask

  task automatic load_case(input string name);
    string folder;
    int tones;
    int beats;
    int closing;
    int slot;

    case_name = name;
    folder = {case_root, "/", name, "/"};

    foreach (info_file[i]) info_file[i] = {1'b1, 32'h0};
    foreach (apb_file[i]) apb_file[i] = {1'b1, 44'h0};
    foreach (slot_file[i]) slot_file[i] = {1'b1, 48'h0};
    foreach (tone_file[i]) tone_file[i] = {1'b1, 129'h0};
    foreach (est_file[i]) est_file[i] = {1'b1, 129'h0};
    foreach (record_file[i]) record_file[i] = {1'b1, 64'h0};

    $readmemh({folder, "case.hex"}, info_file);
    foreach (info_file[i])
      if (info_file[i][32])
        fatal($sformatf("case %s: case.hex is missing or has fewer than 4 lines", name));
    case_apb = int'(info_file[0][31:0]);
    case_slots = int'(info_file[1][31:0]);
    case_records = int'(info_file[2][31:0]);
    case_flags = int'(info_file[3][31:0]);

    $readmemh({folder, "apb.hex"}, apb_file);
    $readmemh({folder, "slots.hex"}, slot_file);
    $readmemh({folder, "records.hex"}, record_file);
    check_lines("apb.hex", filled_lines(MAX_APB, 0), case_apb, MAX_APB - 1);
    check_lines("slots.hex", filled_lines(MAX_SLOTS, 1), case_slots, MAX_SLOTS - 1);
    check_lines("records.hex", filled_lines(MAX_RECORDS, 4), case_records, MAX_RECORDS - 1);

    tones = 0;
    beats = 0;
    for (int i = 0; i < case_slots; i++) begin
      slot_number_of[i] = int'(slot_file[i][47:32]);
      slot_tones[i] = int'(slot_file[i][31:16]);
      slot_beats[i] = int'(slot_file[i][15:0]);
      slot_tone_base[i] = tones;
      slot_est_base[i] = beats;
      tones += slot_tones[i];
      beats += slot_beats[i];
      if (slot_number_of[i] > 19)
        fatal($sformatf("case %s: slot number %0d out of range", name, slot_number_of[i]));
    end

    $readmemh({folder, "tone.hex"}, tone_file);
    $readmemh({folder, "est.hex"}, est_file);
    check_lines("tone.hex", filled_lines(MAX_TONES, 2), tones, MAX_TONES - 1);
    check_lines("est.hex", filled_lines(MAX_BEATS, 3), beats, MAX_BEATS - 1);

    if (case_apb == 0 || apb_file[case_apb - 1][43:0] != {ADDR_COMMIT, 32'h1})
      fatal($sformatf("case %s: the last APB write is not the commit", name));
    if (case_slots == 0 || slot_number_of[0] % 2 != 0)
      fatal($sformatf("case %s: the first slot is not even", name));

    // Records are grouped by slot; each searched slot ends with its own closing record.
    closing = 0;
    slot = 0;
    for (int i = 0; i < case_slots; i++) begin
      slot_rec_base[i] = 0;
      slot_rec_count[i] = 0;
    end
    for (int r = 0; r < case_records; r++) begin
      if (slot >= case_slots)
        fatal($sformatf("case %s: record %0d follows the last slot's closing record", name, r));
      if (slot_rec_count[slot] == 0)
        slot_rec_base[slot] = r;
      slot_rec_count[slot]++;
      if (record_file[r][63]) begin
        if (int'(record_file[r][52:48]) != slot_number_of[slot]
            || record_file[r][62] || int'(record_file[r][5:0]) != slot_rec_count[slot] - 1)
          fatal($sformatf("case %s: closing record %0d (%h) does not close slot %0d", name, r,
                          record_file[r][63:0], slot_number_of[slot]));
        closing++;
        slot++;
      end
    end
    if (closing != 0 && closing != case_slots)
      fatal($sformatf("case %s: %0d closing records for %0d slots", name, closing, case_slots));
    case_search = closing != 0;
    $display("case %s: %0d APB writes, %0d slots, %0d records", name, case_apb, case_slots, case_records);
  endtask

  function automatic logic [11:0] case_apb_address(input int index);
    return apb_file[index][43:32];
  endfunction

  function automatic logic [31:0] case_apb_data(input int index);
    return apb_file[index][31:0];
  endfunction

  function automatic logic [31:0] case_register(input logic [11:0] address);
    logic [31:0] value = '0;
    for (int i = 0; i < case_apb; i++)
      if (case_apb_address(i) == address)
        value = case_apb_data(i);
    return value;
  endfunction

  task automatic configure_case();
    for (int i = 0; i < case_apb; i++)
      apb_write_word(case_apb_address(i), case_apb_data(i));
  endtask

  // DCI records the model gives for slot `index` up to and including candidate `last`.
  function automatic int model_dcis_through(input int index, input int last);
    int count = 0;
    for (int r = 0; r < slot_rec_count[index] - 1; r++)
      if (record_candidate(record_file[slot_rec_base[index] + r][63:0]) <= last)
        count++;
    return count;
  endfunction

  // PLAYERS
  bit traffic_abort = 1'b0;

  task automatic wait_streams_idle();
    while ((tone_sent != tone_pushed || est_sent != est_pushed) && !traffic_abort)
      tick();
  endtask

  // Announces a slot. With `from_model` its DCI records are the model's for case slot `index`,
  // else it owes none. `withdraw` lowers the words still waiting as slot_valid rises.
  task automatic announce(input int index, input int number, input bit search, input bit from_model,
                          input bit withdraw, output int serial);
    serial = next_serial;
    if (serial >= MAX_SERIAL - 1)
      fatal("too many slots for the bench");
    clear_slot(serial);
    slot_ns[serial] = number;
    slot_search[serial] = search;
    slot_measure[serial] = measure_slots;
    slot_est_full[serial] = index >= 0 ? slot_beats[index] : 0;
    slot_exp_base[serial] = expect_pool.size();
    if (search && from_model && index >= 0)
      for (int r = 0; r < slot_rec_count[index] - 1; r++) begin
        expect_pool.push_back(record_file[slot_rec_base[index] + r][63:0]);
        slot_exp_count[serial]++;
      end
    next_serial++;

    slot_request_number = number;
    slot_request_serial = serial;
    slot_request_withdraw = withdraw;
    slot_request = 1'b1;
    while (announced_serial != serial && !traffic_abort)
      tick();
  endtask

  task automatic send_tones(input int index, input int serial, input int first, input int count);
    for (int w = first; w < first + count; w++)
      push_tone(tone_file[slot_tone_base[index] + w][128:0], serial, w == slot_tones[index] - 1);
  endtask

  task automatic send_estimates(input int index, input int serial, input int first, input int count);
    for (int b = first; b < first + count; b++)
      push_est(est_file[slot_est_base[index] + b][128:0], serial);
  endtask

  // Slots that may have been dropped stay open until the block is idle with nothing left to send.
  task automatic settle_drops();
    logic [31:0] status;
    apb_read_word(ADDR_STATUS, status);
    if (status[2] || res_valid)
      return;
    ticks(SETTLE);
    if (!droppable_only() || res_valid)
      return;
    for (int s = slot_base; s < next_serial; s++)
      if (slot_open(s))
        resolve_drop(s);
  endtask

  task automatic wait_ended(input int serial);
    longint progress = cycle;
    int seen = record_index;
    while (slot_open(serial) && !traffic_abort) begin
      if (slot_may_drop[serial] && droppable_only())
        settle_drops();
      else
        tick();
      if (record_index != seen) begin
        seen = record_index;
        progress = cycle;
      end
      if (cycle - progress > NO_PROGRESS)
        fatal($sformatf("slot %0d got no closing record (%0d of %0d DCI records seen)",
                        slot_ns[serial], slot_dcis_seen[serial], slot_exp_count[serial]));
    end
  endtask

  task automatic wait_records();
    int s;
    while (!traffic_abort) begin
      s = oldest_open(slot_base);
      if (s < 0)
        break;
      wait_ended(s);
    end
    ticks(200);
  endtask

  task automatic wait_dcis(input int serial, input int count);
    longint start = cycle;
    while (slot_dcis_seen[serial] < count && slot_open(serial)) begin
      tick();
      if (cycle - start > NO_PROGRESS)
        fatal($sformatf("slot %0d sent %0d of the first %0d DCI records", slot_ns[serial],
                        slot_dcis_seen[serial], count));
    end
  endtask

  // One PRB at a time, the first at once and the last beat est_lag cycles after the call.
  task automatic pace_estimates(input int index, input int serial, input int est_lag);
    int prbs = slot_beats[index] / BEATS_PER_PRB;
    int gap = (est_lag - slot_beats[index] - 2 * prbs) / (prbs > 1 ? prbs - 1 : 1);
    for (int p = 0; p < prbs; p++) begin
      if (p > 0 || prbs == 1)
        ticks(gap);
      send_estimates(index, serial, BEATS_PER_PRB * p, BEATS_PER_PRB);
      wait_streams_idle();
    end
  endtask

  // Plays the loaded case. Each slot is announced after the last words of the one before.
  task automatic play_case(input int mode, input int est_lag);
    int serial;
    int previous = -1;

    for (int i = 0; i < case_slots && !traffic_abort; i++) begin
      wait_streams_idle();
      if (mode == SPACED && previous >= 0)
        wait_ended(previous);
      if (traffic_abort)
        break;
      announce(i, slot_number_of[i], case_search, 1'b1, 1'b0, serial);
      if (traffic_abort)
        break;
      send_tones(i, serial, 0, slot_tones[i]);

      // DMRS-style estimates follow the last tone word. A first slot gets them all at the
      // end of the lag, the worst case for the slot bound. A second slot gets them one PRB at
      // a time, so that each candidate waits for the estimates of its own PRBs.
      if (case_flags[0]) begin
        wait_streams_idle();
        if (est_lag > 0 && slot_number_of[i] % 2 == 1) begin
          pace_estimates(i, serial, est_lag);
          previous = serial;
          continue;
        end
        ticks(est_lag > slot_beats[i] ? est_lag - slot_beats[i] : 0);
      end
      if (mode == OVERLAPPED && previous >= 0)
        wait_ended(previous);
      if (traffic_abort)
        break;
      send_estimates(i, serial, 0, slot_beats[i]);
      previous = serial;
    end
    wait_streams_idle();
  endtask

  task automatic check_counters();
    apb_expect(ADDR_SLOTS, 32'(closing_count & 64'hFFFF));
    apb_expect(ADDR_DCIS, 32'(dci_count & 64'hFFFF));
  endtask

  task automatic run_cases(input string names[$], input int mode, input int est_lag);
    check_estimates = 1'b1;
    foreach (names[n]) begin
      load_case(names[n]);
      configure_case();
      play_case(mode, est_lag);
      wait_records();
      expect_status(lost_status());
    end
    check_estimates = 1'b0;
    check_counters();
  endtask

  // RESETS
  task automatic start_run();
    repeat (25) ptick();
    presetn = 1'b1;
    tick();
    rst_n = 1'b1;
    repeat (APB_FREE_AFTER_RESET + 4) ptick();
  endtask

  task automatic hold_core_reset();
    realtime fall;
    rst_n = 1'b0;
    fall = $realtime;
    while ($realtime - fall < RST_NS)
      tick();
    rst_n = 1'b1;
  endtask

  // A core reset in the middle of stream traffic; both sources present a word across its end.
  task automatic core_reset_in_traffic();
    traffic_abort = 1'b1;
    ticks(2);
    slot_request = 1'b0;
    for (int i = 0; i < 8; i++) begin
      push_tone({1'b0, {4{$urandom}}}, NO_SLOT, 1'b0);
      push_est({1'b0, {4{$urandom}}}, NO_SLOT);
    end
    check_restart = 1'b1;
    hold_core_reset();
    while (!(rst_n && core_high_edges > RESET_WAKE))
      tick();
    check_restart = 1'b0;
    tone_flush = 1'b1;
    est_flush = 1'b1;
    while (tone_flush || est_flush)
      tick();
    traffic_abort = 1'b0;
    repeat (APB_FREE_AFTER_RESET + 2) ptick();
  endtask

  // Holds presetn low for its minimum length; an abandoning master drops its access at once.
  task automatic hold_apb_reset(input bit abandon);
    presetn = 1'b0;
    if (abandon) begin
      apb_abandon = 1'b1;
      apb_sel = 1'b0;
      apb_enable = 1'b0;
    end
    repeat (int'(PRESET_NS / PCLK_NS)) ptick();
    presetn = 1'b1;
    apb_abandon = 1'b0;
  endtask

  task automatic wait_pcycle(input longint edge_index);
    while (pcycle < edge_index)
      ptick();
  endtask

  // A core reset that falls after edge `base` and rises before edge base + 11.
  task automatic timed_core_reset(input longint base);
    wait_pcycle(base);
    #(0.5 + ($urandom_range(60) / 10.0));
    tick();
    hold_core_reset();
  endtask

  // APB accesses with their setup phase in each pclk cycle around a core reset.
  task automatic sweep_core_reset();
    logic [31:0] rdata;
    bit error;
    bit done;
    longint base;

    // Around the fall: from the first edge after it, the core is in reset. An access already
    // acknowledged may end OKAY, and a read then returns the value from before the reset.
    for (int j = -6; j <= 3; j++)
      for (int kind = 0; kind < 2; kind++) begin
        logic [31:0] value = 32'h0001_0000 + 16 * (j + 8) + kind;
        if (kind == 1)
          apb_write_word(ADDR_NOISE, value);
        ptick();
        base = pcycle + 8;
        fork
          timed_core_reset(base);
          begin
            wait_pcycle(base + j - 1);
            apb_access(kind == 0, ADDR_NOISE, value, rdata, error, done);
          end
        join
        if (j >= 1 && !error)
          fail($sformatf("%s %0d cycles after the core reset fell ended without apb_slverr",
                         kind == 0 ? "write" : "read", j));
        if (kind == 1 && !error && rdata != value)
          fail($sformatf("read ending OKAY across the core reset fall returned %h, expected %h", rdata, value));
        wait_pcycle(base + 11 + APB_FREE_AFTER_RESET + 8);
        apb_expect(ADDR_NOISE, 32'h0);
      end

    // Around the rise: accesses in the first four cycles after it may go either way.
    for (int j = -2; j <= 6; j++) begin
      logic [31:0] value = 32'h0002_0000 + j + 100;
      ptick();
      base = pcycle + 4;
      fork
        timed_core_reset(base);
        begin
          wait_pcycle(base + 10 + j - 1);
          apb_access(1'b1, ADDR_NOISE, value, rdata, error, done);
        end
      join
      if (j <= 0 && !error)
        fail($sformatf("write %0d cycles before the core reset rose ended without apb_slverr", 1 - j));
      if (j > APB_FREE_AFTER_RESET && error)
        fail($sformatf("write %0d cycles after the core reset rose ended with apb_slverr", j));
      wait_pcycle(base + 11 + APB_FREE_AFTER_RESET + 8);
      apb_expect(ADDR_NOISE, error ? 32'h0 : value);
      if (j > APB_FREE_AFTER_RESET)
        apb_expect(ADDR_ID, ID_VALUE);
    end
  endtask

  // An APB reset in each cycle of a write; the next access starts on the first edge after it.
  task automatic sweep_apb_reset();
    logic [31:0] rdata;
    logic [31:0] old_value;
    bit error;
    bit done;
    longint start;

    old_value = 32'h0000_0A5A;
    apb_write_word(ADDR_NOISE, old_value);
    for (int k = 0; k <= 9; k++) begin
      logic [31:0] value = 32'h0001_0000 + 17 * k;
      logic [31:0] write_rdata;
      bit write_error;
      bit write_done;
      ptick();
      start = pcycle + 1;
      fork
        apb_access(1'b1, ADDR_NOISE, value, write_rdata, write_error, write_done);
        begin
          wait_pcycle(start + k);
          hold_apb_reset(1'b1);
          apb_access(1'b0, ADDR_NOISE, '0, rdata, error, done);
        end
      join
      if (write_done && write_error)
        fail($sformatf("write finished before the APB reset in cycle %0d ended with apb_slverr", k));
      if (error)
        fail($sformatf("first read after an APB reset in cycle %0d of a write ended with apb_slverr", k));
      if (rdata != value && (rdata != old_value || write_done))
        fail($sformatf("NOISE reads %h after an APB reset in cycle %0d of a write of %h over %h",
                       rdata, k, value, old_value));
      old_value = rdata;
    end

    // A master that keeps its access through the reset is served once the slave is out.
    begin
      logic [31:0] value = 32'h0000_3C3C;
      ptick();
      start = pcycle + 1;
      fork
        apb_access(1'b1, ADDR_NOISE, value, rdata, error, done);
        begin
          wait_pcycle(start + 2);
          hold_apb_reset(1'b0);
        end
      join
      if (!done || error)
        fail("write held through an APB reset was not served");
      apb_expect(ADDR_NOISE, value);
    end
  endtask

  // RUNS
  task automatic run_workload(input string names[$], input int est_lag);
    measure_slots = 1'b1;
    run_cases(names, SPACED, est_lag);
    if (slot_measured == 0)
      fail("no slot was measured");
    else if (slot_worst > slot_bound)
      fail($sformatf("slot took %0d cycles, the bound is %0d", slot_worst, slot_bound));
  endtask

  // Every slot's last estimate beat comes at the longest lag that the slot bound allows.
  task automatic run_dmrs();
    int first = next_serial;
    int lag;

    run_workload('{"dmrs"}, ESTIMATE_LAG);
    for (int s = first; s < next_serial; s++) begin
      lag = int'(slot_prb_est[s][slot_est_full[s] / BEATS_PER_PRB - 1] - slot_tone_cycle[s]);
      bench_check(lag > ESTIMATE_LAG - 16 && lag <= ESTIMATE_LAG,
                  $sformatf("slot %0d: last estimate beat %0d cycles after the last tone word, not just within %0d",
                            slot_ns[s], lag, ESTIMATE_LAG));
      $display("slot %0d: last estimate beat %0d cycles after the last tone word", slot_ns[s], lag);
    end
    if (estimate_late == 0)
      fail("no DCI record came from estimates sent after the last tone word");
  endtask

  // Sixteen level-8 REG candidates at K = 64 in both slots, each slot measured on its own.
  task automatic run_reg_worst();
    load_case("reg_worst");
    bench_check(case_register(ADDR_CTRL) == 32'hD && case_register(ADDR_CAND_COUNT) == 32'h1010
                && case_register(ADDR_SIZES) == 32'h4040 && case_register(ADDR_REGION) == 32'h7_11C7,
                "case reg_worst is not the REG worst case");
    for (int i = 0; i < 16; i++)
      bench_check(case_register(ADDR_CAND0 + 12'(4 * i)) >> 8 == 3 && case_register(ADDR_CAND1 + 12'(4 * i)) >> 8 == 3,
                  "case reg_worst has a candidate below level 8");
    run_workload('{"reg_worst"}, 0);
    if (slot_measured != case_slots)
      fail($sformatf("%0d of %0d slots measured", slot_measured, case_slots));
    if (dci_count == 0)
      fail("no DCI record came, so the search was not checked");
  endtask

  // Each slot is announced right after the last words of the one before, and its estimates come
  // at once or after a random delay, so older searches are met while waiting or combining.
  task automatic play_spread(input int longest);
    int serial;
    for (int i = 0; i < case_slots; i++) begin
      wait_streams_idle();
      announce(i, slot_number_of[i], case_search, 1'b1, 1'b0, serial);
      send_tones(i, serial, 0, slot_tones[i]);
      if (i > 0 && $urandom_range(2) != 0)
        ticks($urandom_range(longest, 100));
      send_estimates(i, serial, 0, slot_beats[i]);
    end
    wait_streams_idle();
  endtask

  // Stalls first on slots spaced so that none gives way, then on slots that meet older searches.
  task automatic run_backpressure();
    int first;
    int normal = 0;
    int cut = 0;
    int dropped = 0;

    sink_random = 1'b1;
    stream_gap = 10;
    run_cases('{"workload"}, OVERLAPPED, 0);

    // CLOSE SLOTS UNDER STALLS
    load_case("workload");
    configure_case();
    first = next_serial;
    play_spread(3000);
    wait_records();
    for (int s = first; s < next_serial; s++)
      if (slot_dropped[s])
        dropped++;
      else if (slot_overrun[s])
        cut++;
      else
        normal++;
    if (cut == 0 || dropped == 0)
      fail($sformatf("slots sent close together: %0d cut short and %0d dropped, expected some of each", cut, dropped));
    expect_status(lost_status());
    if (lost_expected) begin
      apb_write_word(ADDR_STATUS, STATUS_LOST);
      expect_status(32'h0);
    end
    check_counters();
    $display("close slots: %0d normal, %0d cut short, %0d dropped; longest hold %0d cycles",
             normal, cut, dropped, hold_worst);
  endtask

  // STATUS while a commit waits: BUSY only means something while the older slot is surely open.
  task automatic expect_pending_busy(input int older);
    logic [31:0] status;
    apb_read_word(ADDR_STATUS, status);
    if (!status[0])
      fail($sformatf("STATUS %h: COMMIT_PENDING low before an even slot took the commit", status));
    if (!status[2] && slot_open(older))
      fail($sformatf("STATUS %h: BUSY low while slot %0d searches", status, slot_ns[older]));
    if (status[1] || status[3])
      fail($sformatf("STATUS %h: REFUSED or SLOT_LOST set", status));
  endtask

  // The second tone word of even slot c waits while older slot p has not closed.
  task automatic expect_commit_hold(input int c, input int p);
    int waited = 0;
    while (slot_tones_in[c] < 2 && waited < BUBBLE + 8) begin
      tick();
      if (slot_tone_seen[c])
        waited++;
    end
    bench_check(slot_open(p) || slot_tones_in[c] < 2,
                $sformatf("slot %0d closed before slot %0d sent its second tone word", slot_ns[p], slot_ns[c]));
    expect_pending_busy(p);
  endtask

  // Commits the loaded case's set with some registers changed and plays the case, which must
  // decode as the model gives it either way. The registers are put back afterwards.
  task automatic check_commit(input string rule, input logic [11:0] address[$], input logic [31:0] data[$],
                              input bit refused);
    logic [31:0] status;

    foreach (address[i])
      apb_write_word(address[i], data[i]);
    apb_write_word(ADDR_COMMIT, 32'h1);
    expect_status(STATUS_PENDING);
    foreach (address[i])
      apb_expect(address[i], data[i] & register_mask(address[i]));
    play_case(OVERLAPPED, 0);
    wait_records();

    apb_read_word(ADDR_STATUS, status);
    if (status[3:0] != (refused ? STATUS_REFUSED : 32'h0))
      fail($sformatf("commit with %s: STATUS %h, expected COMMIT_REFUSED %0d", rule, status, refused));
    if (status[1]) begin
      apb_write_word(ADDR_STATUS, STATUS_REFUSED);
      expect_status(32'h0);
    end
    foreach (address[i])
      apb_write_word(address[i], case_register(address[i]));
  endtask

  task automatic run_config();
    logic [11:0] rw_address[$];
    logic [11:0] unmapped[$] = '{12'h01C, 12'h034, 12'h038, 12'h03C, 12'h0C0, 12'h0FC, 12'h10C,
                                 12'h110, 12'h1FC, 12'h200, 12'h300, 12'h404, 12'h804, 12'hFFC};
    logic [31:0] value;
    logic [31:0] rnti0;
    int serial[4];
    int held;
    int filler;
    bit pending;

    rw_address = '{ADDR_CTRL, ADDR_REGION, ADDR_SIZES, ADDR_SCALE, ADDR_NOISE, ADDR_CAND_COUNT};
    for (int i = 0; i < 4; i++)
      rw_address.push_back(ADDR_RNTI0 + 4 * i);
    for (int i = 0; i < 16; i++) begin
      rw_address.push_back(ADDR_CAND0 + 4 * i);
      rw_address.push_back(ADDR_CAND1 + 4 * i);
    end

    // RESET VALUES
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_COMMIT, 32'h0);
    apb_expect(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_SLOTS, 32'h0);
    apb_expect(ADDR_DCIS, 32'h0);
    foreach (rw_address[i])
      apb_expect(rw_address[i], 32'h0);

    // READ BACK
    foreach (rw_address[i])
      apb_write_word(rw_address[i], 32'hFFFF_FFFF);
    foreach (rw_address[i])
      apb_expect(rw_address[i], register_mask(rw_address[i]));
    foreach (rw_address[i])
      apb_write_word(rw_address[i], 32'h5A5A_5A5A ^ (i * 32'h0101_0101));
    foreach (rw_address[i])
      apb_expect(rw_address[i], (32'h5A5A_5A5A ^ (i * 32'h0101_0101)) & register_mask(rw_address[i]));

    // READ-ONLY REGISTERS
    apb_write_word(ADDR_ID, 32'h0);
    apb_write_word(ADDR_SLOTS, 32'hFFFF);
    apb_write_word(ADDR_DCIS, 32'hFFFF);
    apb_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_SLOTS, 32'h0);
    apb_expect(ADDR_DCIS, 32'h0);
    apb_expect(ADDR_STATUS, 32'h0);

    // UNMAPPED ADDRESSES
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i], '0);
      apb_expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF);
    end
    foreach (rw_address[i])
      apb_expect(rw_address[i], (32'h5A5A_5A5A ^ (i * 32'h0101_0101)) & register_mask(rw_address[i]));
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_STATUS, 32'h0);

    // BYTE ADDRESS BITS
    apb_write_word(ADDR_CTRL | 12'h3, 32'h5);
    apb_expect(ADDR_CTRL | 12'h1, 32'h5);
    apb_expect(ADDR_CTRL, 32'h5);
    foreach (rw_address[i])
      apb_write_word(rw_address[i], 32'h0);

    // REFUSED FIRST COMMIT
    // The working set stays at reset, so the slots are received and dropped without a record.
    load_case("refused");
    if (case_search)
      fatal("case refused must not give records");
    configure_case();
    expect_status(STATUS_PENDING);
    play_case(OVERLAPPED, 0);
    ticks(2000);
    expect_status(STATUS_REFUSED);
    apb_write_word(ADDR_STATUS, STATUS_PENDING | STATUS_BUSY | STATUS_LOST);
    expect_status(STATUS_REFUSED);
    apb_write_word(ADDR_STATUS, STATUS_REFUSED);
    expect_status(32'h0);

    // EVERY CANDIDATE CHECKED
    // Both lists are full on 2 PRBs, and each candidate in turn ends one PRB beyond them. The
    // working set stays at reset, so the even slots that take the commits are not searched.
    load_case("short");
    for (int i = 0; i < case_apb - 1; i++)
      apb_write_word(case_apb_address(i), case_apb_data(i));
    apb_write_word(ADDR_CAND_COUNT, 32'h0000_1010);
    for (int i = 0; i < 32; i++)
      apb_write_word(ADDR_CAND0 + 12'(4 * i), 32'h0);
    for (int i = 0; i < 32; i++) begin
      logic [31:0] status;
      apb_write_word(ADDR_CAND0 + 12'(4 * i), i % 2 == 1 ? 32'h0000_0101 : 32'h0000_0002);
      apb_write_word(ADDR_COMMIT, 32'h1);
      announce(0, 2 * (i % 10), 1'b0, 1'b0, 1'b0, serial[0]);
      send_tones(0, serial[0], 0, slot_tones[0]);
      wait_streams_idle();
      apb_read_word(ADDR_STATUS, status);
      if (status[3:0] != STATUS_REFUSED)
        fail($sformatf("commit with CAND%0d_%0d beyond PRB_COUNT: STATUS %h, expected COMMIT_REFUSED alone",
                       i / 16, i % 16, status));
      apb_write_word(ADDR_STATUS, STATUS_REFUSED);
      apb_write_word(ADDR_CAND0 + 12'(4 * i), 32'h0);
    end
    expect_status(32'h0);

    // COMMIT AND DECODE
    load_case("short");
    if (case_slots < 4 || !case_flags[0])
      fatal("case short needs four slots with estimates after the tones for the configuration run");
    configure_case();
    expect_status(STATUS_PENDING);
    play_case(OVERLAPPED, 0);
    wait_records();
    expect_status(32'h0);

    // REFUSED COMMIT AT K = 65
    // The slots are decoded again with the sizes of the last good commit.
    value = case_register(ADDR_SIZES);
    apb_write_word(ADDR_SIZES, {value[31:7], 7'd65});
    apb_write_word(ADDR_COMMIT, 32'h1);
    expect_status(STATUS_PENDING);
    apb_expect(ADDR_SIZES, {value[31:7], 7'd65} & register_mask(ADDR_SIZES));
    apb_expect(ADDR_COMMIT, 32'h0);
    play_case(OVERLAPPED, 0);
    wait_records();
    expect_status(STATUS_REFUSED);
    apb_write_word(ADDR_STATUS, STATUS_REFUSED);
    expect_status(32'h0);
    apb_write_word(ADDR_SIZES, value);

    // ONE BROKEN RULE PER COMMIT
    // The case runs in DMRS mode on 2 PRBs with three candidates per slot (N_CCE is 2 and 4).
    check_commit("K1 below 33", '{ADDR_SIZES}, '{(value & ~32'h7F00) | 32'h2000}, 1'b1);
    check_commit("START_SYMBOL 0", '{ADDR_REGION}, '{case_register(ADDR_REGION) & ~32'h3000}, 1'b1);
    check_commit("COUNT1 of 17", '{ADDR_CAND_COUNT}, '{32'h0000_1103}, 1'b1);
    check_commit("VRB candidate 2 of the first slot at PRBs 1 and 2", '{ADDR_CAND0 + 12'h8}, '{32'h0000_0101}, 1'b1);
    check_commit("REG candidate 1 of the second slot at CCEs 3 and 4", '{ADDR_CTRL, ADDR_CAND1 + 12'h4},
                 '{32'h9, 32'h0000_0103}, 1'b1);
    check_commit("REG candidates with CTRL.DMRS", '{ADDR_CTRL}, '{32'h7}, 1'b1);
    check_commit("candidates beyond PRB_COUNT at indices 15 and COUNT1", '{ADDR_CAND0 + 12'h3C, ADDR_CAND1 + 12'hC},
                 '{32'h0000_033F, 32'h0000_0002}, 1'b0);

    // COMMIT DURING A SEARCH
    // RNTI0 is switched off and committed while slot 0 searches. Slot 1 still uses the old set.
    // Slot 2 may hand over its first tone word, but the second waits for slots 0 and 1, and the
    // copy is then made.
    rnti0 = case_register(ADDR_RNTI0);
    announce(0, slot_number_of[0], 1'b1, 1'b1, 1'b0, serial[0]);
    send_tones(0, serial[0], 0, slot_tones[0]);
    wait_streams_idle();
    send_estimates(0, serial[0], 0, slot_beats[0]);
    apb_write_word(ADDR_RNTI0, 32'h0);
    apb_write_word(ADDR_COMMIT, 32'h1);
    bench_check(slot_open(serial[0]), "slot 0 closed before the commit was written");
    expect_pending_busy(serial[0]);
    wait_streams_idle();

    announce(1, slot_number_of[1], 1'b1, 1'b1, 1'b0, serial[1]);
    send_tones(1, serial[1], 0, slot_tones[1]);
    wait_streams_idle();
    send_estimates(1, serial[1], 0, slot_beats[1]);
    wait_streams_idle();

    announce(2, slot_number_of[2], 1'b1, 1'b0, 1'b0, serial[2]);
    send_tones(2, serial[2], 0, slot_tones[2]);
    expect_commit_hold(serial[2], serial[1]);
    wait_streams_idle();
    bench_check(commit_taken_cycle == slot_tone_start[serial[2]], "the commit was not taken by slot 2");
    expect_status(32'h0, STATUS_PENDING);

    // COMMIT HELD OVER A WITHDRAWN EVEN SLOT
    // RNTI0 is switched on again while slot 2 searches, so slot 3 still matches nothing. The
    // second tone word of slot 4 is held behind slot 3 and withdrawn when slot 5 is announced, so
    // the copy waits for the next even slot that sends tones.
    apb_write_word(ADDR_RNTI0, rnti0);
    apb_write_word(ADDR_COMMIT, 32'h1);
    wait_ended(serial[1]);
    send_estimates(2, serial[2], 0, slot_beats[2]);
    wait_streams_idle();

    announce(3, slot_number_of[3], 1'b1, 1'b0, 1'b0, serial[3]);
    send_tones(3, serial[3], 0, slot_tones[3]);
    wait_streams_idle();
    wait_ended(serial[2]);
    send_estimates(3, serial[3], 0, slot_beats[3]);
    wait_streams_idle();

    announce(0, (slot_number_of[3] + 1) % 20, 1'b1, 1'b0, 1'b0, held);
    send_tones(0, held, 0, slot_tones[0]);
    expect_commit_hold(held, serial[3]);
    pending = slot_tones_in[held] < 2;
    announce(-1, (slot_number_of[3] + 2) % 20, 1'b1, 1'b0, 1'b1, filler);
    if (!slot_dropped[held])
      fail($sformatf("slot %0d was not dropped by the next slot_valid", slot_ns[held]));
    if (tone_withdrawn == 0)
      fail("no tone word was waiting at slot_valid to be withdrawn");
    for (int n = (slot_number_of[3] + 3) % 20; n != slot_number_of[0]; n = (n + 1) % 20) begin
      ticks(8);
      announce(-1, n, 1'b1, 1'b0, 1'b0, filler);
    end
    ticks(8);
    expect_status((pending ? STATUS_PENDING : 32'h0) | lost_status(), STATUS_PENDING | STATUS_LOST | STATUS_REFUSED);

    // The next subframe takes the commit and matches RNTI0 again.
    for (int i = 0; i < 2; i++) begin
      wait_streams_idle();
      announce(i, slot_number_of[i], 1'b1, 1'b1, 1'b0, serial[i]);
      send_tones(i, serial[i], 0, slot_tones[i]);
      wait_streams_idle();
      if (i == 0)
        wait_ended(serial[3]);
      else
        wait_ended(serial[0]);
      send_estimates(i, serial[i], 0, slot_beats[i]);
    end
    wait_streams_idle();
    bench_check(!pending || commit_taken_cycle == slot_tone_start[serial[0]], "the commit was not taken by slot 0");
    wait_records();
    expect_status(STATUS_LOST);
    apb_write_word(ADDR_STATUS, STATUS_LOST);
    expect_status(32'h0);
    apb_expect(ADDR_RNTI0, rnti0);
    apb_expect(ADDR_SIZES, value & register_mask(ADDR_SIZES));
    check_counters();
  endtask

  // Each way in which new data, or its absence, ends an older slot early.
  task automatic run_overrun();
    int slot[8];
    int early;
    int through;
    int partial;

    load_case("workload");
    if (case_slots < 8 || case_flags[0] || slot_beats[0] != 8 * BEATS_PER_PRB)
      fatal("case workload needs eight slots of 8 PRBs with estimates beside the tones for the overrun run");
    partial = 6 * BEATS_PER_PRB;
    configure_case();

    // CUT SHORT WHILE A CANDIDATE COMBINES
    // Slot 16 gets the estimates of PRBs 0 to 5 only, so its search stops before candidate 9
    // (PRBs 6 and 7). The rest arrive once candidate 8 has been decoded, candidate 9 starts
    // combining, and the est_first beat of slot 17 must wait until it is done.
    early = model_dcis_through(0, 8);
    through = model_dcis_through(0, 9);
    bench_check(early > 0, "slot 16 of case workload has no DCI up to candidate 8 to wait for");
    announce(0, slot_number_of[0], 1'b1, 1'b1, 1'b0, slot[0]);
    send_tones(0, slot[0], 0, slot_tones[0]);
    send_estimates(0, slot[0], 0, partial);
    wait_dcis(slot[0], early);
    ticks(200);
    bench_check(slot_open(slot[0]), "slot 16 closed while estimates were missing");
    send_estimates(0, slot[0], partial, slot_beats[0] - partial);
    wait_streams_idle();

    announce(1, slot_number_of[1], 1'b1, 1'b1, 1'b0, slot[1]);
    send_tones(1, slot[1], 0, slot_tones[1]);
    ticks(12);
    send_estimates(1, slot[1], 0, slot_beats[1]);
    wait_ended(slot[0]);
    if (!slot_closed[slot[0]] || !slot_overrun[slot[0]] || slot_dcis_seen[slot[0]] != through)
      fail($sformatf("slot %0d: expected a closing record with the overrun bit after %0d DCI records, saw %0d",
                     slot_ns[slot[0]], through, slot_dcis_seen[slot[0]]));
    if (slot_est_wait[slot[1]] <= BUBBLE)
      fail($sformatf("est_first of slot %0d waited %0d cycles while slot %0d combined candidate 9",
                     slot_ns[slot[1]], slot_est_wait[slot[1]], slot_ns[slot[0]]));
    wait_ended(slot[1]);

    // DROPS WHILE A LONG SEARCH RUNS
    // Slot 19 sends tones only and waits behind slot 18. Slot 0 sends nothing and is dropped by
    // the next slot_valid. The first tone word of slot 1 then takes the half of the waiting slot
    // 19. Neither dropped slot holds the estimate store, so slot 18 must end normally.
    announce(2, slot_number_of[2], 1'b1, 1'b1, 1'b0, slot[2]);
    send_tones(2, slot[2], 0, slot_tones[2]);
    send_estimates(2, slot[2], 0, slot_beats[2]);
    wait_streams_idle();
    announce(3, slot_number_of[3], 1'b1, 1'b1, 1'b0, slot[3]);
    send_tones(3, slot[3], 0, slot_tones[3]);
    wait_streams_idle();
    announce(4, slot_number_of[4], 1'b1, 1'b1, 1'b0, slot[4]);
    ticks(4);
    announce(5, slot_number_of[5], 1'b1, 1'b1, 1'b0, slot[5]);
    if (!slot_dropped[slot[4]])
      fail($sformatf("slot %0d was not dropped by the next slot_valid", slot_ns[slot[4]]));
    send_tones(5, slot[5], 0, slot_tones[5]);
    while (!slot_tone_seen[slot[5]])
      tick();
    bench_check(slot_may_drop[slot[3]] && !slot_may_normal[slot[3]] && !slot_may_cut[slot[3]],
                "slot 19 was not certainly waiting when slot 1 sent its first tone word");
    wait_streams_idle();
    wait_ended(slot[2]);
    if (slot_overrun[slot[2]])
      fail($sformatf("slot %0d was cut short although the dropped slots %0d and %0d held neither its half nor its estimates",
                     slot_ns[slot[2]], slot_ns[slot[3]], slot_ns[slot[4]]));
    send_estimates(5, slot[5], 0, slot_beats[5]);
    wait_ended(slot[5]);
    if (!slot_dropped[slot[3]])
      fail($sformatf("slot %0d was not dropped", slot_ns[slot[3]]));

    // SEARCH STOPPED BY MISSING ESTIMATES
    // Slot 2 gets the estimates of PRBs 0 to 5 only; announcing slot 3 means the rest never come.
    early = model_dcis_through(6, 8);
    bench_check(early > 0, "slot 2 of case workload has no DCI up to candidate 8 to wait for");
    wait_streams_idle();
    announce(6, slot_number_of[6], 1'b1, 1'b1, 1'b0, slot[6]);
    send_tones(6, slot[6], 0, slot_tones[6]);
    send_estimates(6, slot[6], 0, partial);
    wait_dcis(slot[6], early);
    ticks(200);
    wait_streams_idle();
    bench_check(slot_open(slot[6]), "slot 2 closed while estimates were missing");
    announce(7, slot_number_of[7], 1'b1, 1'b1, 1'b0, slot[7]);
    send_tones(7, slot[7], 0, slot_tones[7]);
    send_estimates(7, slot[7], 0, slot_beats[7]);
    wait_records();
    if (!slot_closed[slot[6]] || !slot_overrun[slot[6]] || slot_dcis_seen[slot[6]] != early)
      fail($sformatf("slot %0d: expected a closing record with the overrun bit after %0d DCI records, saw %0d",
                     slot_ns[slot[6]], early, slot_dcis_seen[slot[6]]));

    // SKIPPED EVEN SLOT
    // Slot 0 never comes, so slot 1 follows slot 19 at once while slot 19 waits behind slot 18
    // with its tones in. The first tone word of slot 1 needs the odd half and drops slot 19.
    wait_streams_idle();
    announce(2, slot_number_of[2], 1'b1, 1'b1, 1'b0, slot[2]);
    send_tones(2, slot[2], 0, slot_tones[2]);
    send_estimates(2, slot[2], 0, slot_beats[2]);
    wait_streams_idle();
    announce(3, slot_number_of[3], 1'b1, 1'b1, 1'b0, slot[3]);
    send_tones(3, slot[3], 0, slot_tones[3]);
    wait_streams_idle();
    announce(5, slot_number_of[5], 1'b1, 1'b1, 1'b0, slot[5]);
    send_tones(5, slot[5], 0, slot_tones[5]);
    while (!slot_tone_seen[slot[5]])
      tick();
    bench_check(slot_may_drop[slot[3]] && !slot_may_normal[slot[3]] && !slot_may_cut[slot[3]],
                "slot 19 was not certainly waiting when slot 1 sent its first tone word");
    wait_streams_idle();
    wait_ended(slot[2]);
    if (slot_overrun[slot[2]])
      fail($sformatf("slot %0d was cut short by the tones of slot %0d", slot_ns[slot[2]], slot_ns[slot[5]]));
    send_estimates(5, slot[5], 0, slot_beats[5]);
    wait_ended(slot[5]);
    if (!slot_dropped[slot[3]])
      fail($sformatf("slot %0d was not dropped by the tones of slot %0d", slot_ns[slot[3]], slot_ns[slot[5]]));

    // STATUS
    expect_status(STATUS_LOST);
    apb_write_word(ADDR_STATUS, STATUS_PENDING | STATUS_REFUSED | STATUS_BUSY);
    expect_status(STATUS_LOST);
    apb_write_word(ADDR_STATUS, STATUS_LOST);
    expect_status(32'h0);
    check_counters();
    $display("overrun: longest hold %0d cycles, est_first of slot %0d waited %0d", hold_worst,
             slot_ns[slot[1]], slot_est_wait[slot[1]]);
  endtask

  // New estimates against a REG search that has just started. The est_first beat of the next
  // slot comes a swept number of cycles after the last tone word, so the search is met while
  // it waits, while its CCE table is built and while its first candidate combines.
  task automatic run_gather();
    int delays[$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 14, 16, 20, 24, 32, 40, 48, 64, 80, 96};
    int serial;
    int odd;
    int even;
    int index;
    int first_dcis;
    int early_cuts = 0;
    int dropped = 0;
    int cut = 0;

    load_case("gather_empty");
    bench_check(case_slots == 20 && case_register(ADDR_CAND_COUNT) == 32'h0700 && case_register(ADDR_CTRL) == 32'hD,
                "case gather_empty needs a frame with an empty first-slot list and REG candidates");
    for (int i = 1; i < case_slots; i += 2)
      bench_check(model_dcis_through(i, 0) > 0, "case gather_empty has a second slot without a DCI on candidate 0");
    for (int i = 0; i < case_slots; i += 2)
      bench_check(slot_rec_count[i] == 1, "case gather_empty gives a DCI record in a first slot");
    configure_case();

    // EMPTY LIST
    announce(0, slot_number_of[0], 1'b1, 1'b1, 1'b0, serial);
    send_estimates(0, serial, 0, slot_beats[0]);
    send_tones(0, serial, 0, slot_tones[0]);
    wait_streams_idle();
    wait_ended(serial);
    if (!slot_closed[serial] || slot_overrun[serial] || slot_dcis_seen[serial] != 0)
      fail($sformatf("slot %0d with an empty list: expected a closing record with count 0 and no overrun bit",
                     slot_ns[serial]));
    expect_status(32'h0);

    // SWEPT EST_FIRST
    // Candidate 1 can not start combining within 100 cycles of the last tone word, because
    // candidate 0 reads at least 72 words and is then written out in 32 cycles. A cut in that
    // window leaves at most candidate 0's records.
    foreach (delays[j]) begin
      index = 2 * (j % 10) + 1;
      first_dcis = model_dcis_through(index, 0);
      wait_streams_idle();
      announce(index, slot_number_of[index], 1'b1, 1'b1, 1'b0, odd);
      send_estimates(index, odd, 0, slot_beats[index]);
      send_tones(index, odd, 0, slot_tones[index]);
      while (!slot_last_tone[odd])
        tick();
      ticks(delays[j]);

      announce((index + 1) % case_slots, slot_number_of[(index + 1) % case_slots], 1'b1, 1'b1, 1'b0, even);
      send_estimates((index + 1) % case_slots, even, 0, slot_beats[(index + 1) % case_slots]);
      send_tones((index + 1) % case_slots, even, 0, slot_tones[(index + 1) % case_slots]);
      wait_streams_idle();
      wait_records();

      if (slot_dropped[odd]) begin
        dropped++;
      end else if (!slot_closed[odd] || !slot_overrun[odd]) begin
        fail($sformatf("slot %0d: est_first of slot %0d came %0d cycles after its last tone word, but it was neither dropped nor cut short",
                       slot_ns[odd], slot_ns[even], delays[j]));
      end else begin
        cut++;
        if (slot_dcis_seen[odd] > first_dcis)
          fail($sformatf("slot %0d cut %0d cycles after its last tone word sent %0d DCI records, candidate 0 has %0d",
                         slot_ns[odd], delays[j], slot_dcis_seen[odd], first_dcis));
        if (slot_dcis_seen[odd] == 0)
          early_cuts++;
      end
      if (!slot_closed[even] || slot_overrun[even] || slot_dcis_seen[even] != 0)
        fail($sformatf("slot %0d with an empty list: expected a closing record with count 0 and no overrun bit",
                       slot_ns[even]));
      if (trace)
        $display("delay %0d: slot %0d %s, %0d DCI records", delays[j], slot_ns[odd],
                 slot_dropped[odd] ? "dropped" : "cut short", slot_dcis_seen[odd]);

      // A cut search leaves STATUS.SLOT_LOST alone.
      expect_status(lost_status());
      if (lost_expected) begin
        apb_write_word(ADDR_STATUS, STATUS_LOST);
        expect_status(32'h0);
      end
    end

    if (early_cuts == 0)
      fail("no search was cut short before its first candidate had combined");
    check_counters();
    $display("gather: %0d searches dropped, %0d cut short, %0d of them before candidate 0", dropped, cut, early_cuts);
  endtask

  // A long search runs while the two slots after it fill up and wait: the first has tones only,
  // the second has tones and estimates, and its first tone word cuts the search short. A fourth
  // slot is then announced while both wait. With the next slot number it needs the half of the
  // older waiting slot and drops it. With one slot number skipped it drops the younger one,
  // and the older one, whose estimates can no longer come, closes with the overrun bit.
  task automatic fill_queue(input int first, input bit skip);
    int long_search;
    int tones_only;
    int complete;
    int late;
    int late_index = skip ? first + 4 : first + 3;

    wait_streams_idle();
    announce(first, slot_number_of[first], 1'b1, 1'b1, 1'b0, long_search);
    send_estimates(first, long_search, 0, slot_beats[first]);
    send_tones(first, long_search, 0, slot_tones[first]);
    wait_streams_idle();
    ticks(600);

    announce(first + 1, slot_number_of[first + 1], 1'b1, 1'b1, 1'b0, tones_only);
    send_tones(first + 1, tones_only, 0, slot_tones[first + 1]);
    wait_streams_idle();

    announce(first + 2, slot_number_of[first + 2], 1'b1, 1'b1, 1'b0, complete);
    send_estimates(first + 2, complete, 0, slot_beats[first + 2]);
    send_tones(first + 2, complete, 0, slot_tones[first + 2]);
    wait_streams_idle();
    bench_check(slot_open(long_search) && slot_last_tone[tones_only] && slot_last_tone[complete],
                $sformatf("slots %0d and %0d were not both waiting behind slot %0d", slot_ns[tones_only],
                          slot_ns[complete], slot_ns[long_search]));

    // ANNOUNCED WHILE TWO WAIT
    announce(late_index, slot_number_of[late_index], 1'b1, 1'b1, 1'b0, late);
    send_tones(late_index, late, 0, slot_tones[late_index]);
    wait_streams_idle();
    if (skip) begin
      send_estimates(late_index, late, 0, slot_beats[late_index]);
    end else begin
      wait_ended(complete);
      send_estimates(late_index, late, 0, slot_beats[late_index]);
    end
    wait_records();

    if (!slot_closed[long_search] || !slot_overrun[long_search])
      fail($sformatf("slot %0d: expected a closing record with the overrun bit after the tones of slot %0d",
                     slot_ns[long_search], slot_ns[complete]));
    if (skip) begin
      if (!slot_dropped[complete])
        fail($sformatf("slot %0d was not dropped by the tones of slot %0d", slot_ns[complete], slot_ns[late]));
      if (!slot_closed[tones_only] || !slot_overrun[tones_only] || slot_dcis_seen[tones_only] != 0)
        fail($sformatf("slot %0d without estimates: expected a closing record with count 0 and the overrun bit",
                       slot_ns[tones_only]));
    end else begin
      if (!slot_dropped[tones_only])
        fail($sformatf("slot %0d was not dropped by the tones of slot %0d", slot_ns[tones_only], slot_ns[late]));
      if (!slot_closed[complete] || slot_overrun[complete])
        fail($sformatf("slot %0d: expected a normal closing record", slot_ns[complete]));
    end
    if (!slot_closed[late] || slot_overrun[late])
      fail($sformatf("slot %0d: expected a normal closing record", slot_ns[late]));

    expect_status(STATUS_LOST);
    apb_write_word(ADDR_STATUS, STATUS_LOST);
    expect_status(32'h0);
  endtask

  task automatic run_waiting();
    int serial;

    load_case("gather_queue");
    bench_check(case_slots == 10 && case_register(ADDR_CAND_COUNT) == 32'h0804,
                "case gather_queue needs ten slots with eight second-slot candidates");
    configure_case();
    announce(0, slot_number_of[0], 1'b1, 1'b1, 1'b0, serial);
    send_estimates(0, serial, 0, slot_beats[0]);
    send_tones(0, serial, 0, slot_tones[0]);
    wait_streams_idle();
    wait_ended(serial);

    fill_queue(1, 1'b0);
    fill_queue(5, 1'b1);
    check_counters();
  endtask

  task automatic run_resets();
    int first_serial;

    // APB AROUND RESETS
    sweep_core_reset();
    sweep_apb_reset();

    // CORE RESET IN MID-JOB
    // The elens search is cut while its first jobs decode; the short case then decodes
    // candidates with E below 3K, which must not see any soft value from before the reset.
    load_case("elens");
    configure_case();
    first_serial = next_serial;
    fork
      play_case(OVERLAPPED, 0);
      begin
        while (!(next_serial > first_serial + 1 && announced_serial == first_serial + 1))
          tick();
        ticks(120 + $urandom_range(80));
        core_reset_in_traffic();
      end
    join
    if (restart_checked != 1)
      fail("the first edge after the core reset was not checked");
    apb_expect(ADDR_CTRL, 32'h0);
    apb_expect(ADDR_SLOTS, 32'h0);

    // APB RESET IN MID-TRAFFIC
    load_case("short");
    configure_case();
    fork
      play_case(OVERLAPPED, 0);
      begin
        logic [31:0] rdata;
        bit error;
        bit done;
        longint start;
        ticks(300);
        ptick();
        start = pcycle + 1;
        fork
          apb_access(1'b0, ADDR_REGION, '0, rdata, error, done);
          begin
            wait_pcycle(start + 3);
            hold_apb_reset(1'b0);
          end
        join
        if (!done || error || rdata != case_register(ADDR_REGION))
          fail($sformatf("read held through an APB reset returned %h, error %0d", rdata, error));
        apb_expect(ADDR_CTRL, case_register(ADDR_CTRL));
      end
    join
    wait_records();
    check_counters();

    // BOTH RESETS IN MID-TRAFFIC
    load_case("short");
    configure_case();
    first_serial = next_serial;
    fork
      play_case(OVERLAPPED, 0);
      begin
        logic [31:0] rdata;
        bit error;
        bit done;
        while (!(next_serial > first_serial + 1 && announced_serial == first_serial + 1))
          tick();
        ticks(40);
        fork
          begin
            ptick();
            apb_access(1'b0, ADDR_SIZES, '0, rdata, error, done);
          end
          begin
            ptick();
            ptick();
            hold_apb_reset(1'b1);
            apb_access(1'b0, ADDR_ID, '0, rdata, error, done);
            if (!error)
              fail("read after the APB reset, inside the core reset, ended without apb_slverr");
          end
          begin
            ptick();
            ptick();
            core_reset_in_traffic();
          end
        join
      end
    join
    if (restart_checked != 2)
      fail("the first edge after the second core reset was not checked");
    apb_expect(ADDR_CTRL, 32'h0);
    apb_expect(ADDR_STATUS, 32'h0);

    // CLEAN SUBFRAMES AFTER THE RESETS
    run_cases('{"short"}, OVERLAPPED, 0);
  endtask

  // MAIN
  initial begin : main
    #0;
    $display("run %s, seed %0d, clk %0.3f ns, pclk phase %0.2f ns", test_name, seed, period_ns, pclk_phase_ns);
    start_run();

    case (test_name)
      "workload":     run_workload('{"workload"}, 0);
      "sizes":        run_workload('{"sizes"}, 0);
      "dmrs":         run_dmrs();
      "elens":        run_cases('{"elens", "short", "sizes", "short", "sizes"}, OVERLAPPED, 0);
      "cases":        run_cases('{"rnti1", "rnti4", "lowgain", "fullscale", "edge_crs", "edge_dmrs", "edge_weak",
                                  "ties", "erasure", "reg", "reg_start1", "reg_start2", "reg_small"}, OVERLAPPED, 0);
      "config":       run_config();
      "backpressure": run_backpressure();
      "resets":       run_resets();
      "overrun":      run_overrun();
      "reg_worst":    run_reg_worst();
      "gather":       run_gather();
      "waiting":      run_waiting();
      default:        fatal($sformatf("unknown test %s", test_name));
    endcase

    ticks(200);
    if (pt_latency >= 0)
      $display("FIGURE passthrough_cycles %0d", pt_latency);
    if (slot_measured > 0)
      $display("FIGURE slot_cycles %0d", slot_worst);
    if (estimate_checked > 0)
      $display("estimate order: %0d DCI records, %0d on late estimates, closest %0d cycles beyond decoding",
               estimate_checked, estimate_late, estimate_margin);
    $display("records %0d, closing %0d, DCI %0d, dropped %0d, %0d cycles", record_index, closing_count,
             dci_count, dropped_count, cycle);
    if (error_count > 0)
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    else
      $display("BENCH PASS");
    $finish;
  end

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    if (address >= ADDR_RNTI0 && address < ADDR_RNTI0 + 16)
      return 32'h0001_FFFF;
    if (address >= ADDR_CAND0 && address < ADDR_CAND1 + 64)
      return 32'h0000_033F;
    case (address)
      ADDR_CTRL:       return 32'h0000_000F;
      ADDR_REGION:     return 32'h0007_31FF;
      ADDR_SIZES:      return 32'h0000_7F7F;
      ADDR_SCALE:      return 32'h0000_0F77;
      ADDR_NOISE:      return 32'h001F_FFFF;
      ADDR_CAND_COUNT: return 32'h0000_1F1F;
      default:         return 32'h0;
    endcase
  endfunction

endmodule
