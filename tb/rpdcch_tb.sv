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
  localparam real PCLK_NS       = 10.0;
  localparam real RST_NS        = 100.0;
  localparam real PRESET_NS     = 60.0;
  localparam int  APB_FREE_AFTER_RESET = 4;

  // BENCH TIMING
  localparam real APB_DRIVE_NS = 1.0;
  localparam int  APB_TIMEOUT  = 64;     // pclk cycles
  localparam int  GRACE        = 2;      // cycles a ready may lag the release of a slot
  localparam int  HOLD_MIN     = 64;     // cycles both streams must wait in the overrun run
  localparam int  PT_START     = 8;
  localparam int  PT_WINDOW    = 64;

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

  rpdcch dut (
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
  bit          spaced = 1'b0;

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
    spaced = $test$plusargs("spaced");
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
  int     stream_gap = 0;                  // percent of free cycles a source stays idle

  function automatic bit source_idles();
    return stream_gap > 0 && $urandom_range(99) < stream_gap;
  endfunction

  always begin : tone_source
    @(posedge clk);
    #(source_ns);
    if (tone_taken) begin
      tone_taken = 1'b0;
      tone_holding = 1'b0;
      void'(tone_queue.pop_front());
    end
    if (tone_flush && !tone_holding) begin
      tone_queue.delete();
      tone_pushed = tone_sent;
      tone_flush = 1'b0;
    end
    if (!tone_holding && tone_queue.size() > 0 && !source_idles()) begin
      tone_word = tone_queue[0];
      tone_holding = 1'b1;
    end
    tone_valid = tone_holding;
    tone_first = tone_word.first;
    tone_data = tone_word.data;
  end

  always begin : est_source
    @(posedge clk);
    #(source_ns);
    if (est_taken) begin
      est_taken = 1'b0;
      est_holding = 1'b0;
      void'(est_queue.pop_front());
    end
    if (est_flush && !est_holding) begin
      est_queue.delete();
      est_pushed = est_sent;
      est_flush = 1'b0;
    end
    if (!est_holding && est_queue.size() > 0 && !source_idles()) begin
      est_word = est_queue[0];
      est_holding = 1'b1;
    end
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

  // SLOT TIMING SOURCE
  bit slot_request = 1'b0;
  int slot_request_number;
  int slot_request_serial;
  bit slot_request_search;
  int slot_tag_serial = NO_SLOT;           // tags of the presented pulse
  bit slot_tag_search = 1'b0;

  always begin : slot_source
    @(posedge clk);
    #(source_ns);
    slot_valid = 1'b0;
    if (slot_request) begin
      slot_valid = 1'b1;
      slot_number = slot_request_number[4:0];
      slot_tag_serial = slot_request_serial;
      slot_tag_search = slot_request_search;
      slot_request = 1'b0;
    end
  end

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
          0:       sink_left = $urandom_range(8000, 500);
          1:       sink_left = $urandom_range(3000, 200);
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
  longint cycle = 0;                       // counts falling clk edges, one per coming rising edge
  bit     slot_announced  [MAX_SERIAL];
  bit     slot_search     [MAX_SERIAL];
  bit     slot_last_tone  [MAX_SERIAL];
  bit     slot_dropped    [MAX_SERIAL];
  bit     slot_freed      [MAX_SERIAL];
  int     slot_parity     [MAX_SERIAL];
  int     slot_ns         [MAX_SERIAL];
  longint slot_tone_cycle [MAX_SERIAL];
  longint slot_freed_cycle[MAX_SERIAL];
  longint slot_seen_cycle [MAX_SERIAL];    // edge of the slot_valid pulse
  longint slot_tone_start [MAX_SERIAL];    // edge of the slot's first tone transfer
  longint slot_est_start  [MAX_SERIAL];    // edge of the slot's est_first transfer

  int  next_serial = 0;
  int  slot_base = 0;                      // first serial since the last core reset
  int  current_slot = -1;
  int  est_owner = -1;
  int  announced_serial = -1;
  bit  tone_reported[MAX_SERIAL];          // one flow-control report a slot and stream
  bit  est_reported [MAX_SERIAL];

  function automatic bit slot_holds(input int serial);
    return slot_announced[serial]
           && !(slot_freed[serial] && cycle - slot_freed_cycle[serial] >= GRACE);
  endfunction

  // A slot certainly waits when its tones are in and an older search has not closed.
  function automatic bit slot_waits(input int serial);
    if (!slot_announced[serial] || slot_freed[serial] || !slot_search[serial] || !slot_last_tone[serial])
      return 1'b0;
    if (cycle - slot_tone_cycle[serial] < GRACE)
      return 1'b0;
    for (int older = slot_base; older < serial; older++)
      if (slot_announced[older] && slot_search[older] && !slot_freed[older])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void free_slot(input int serial);
    if (!slot_freed[serial]) begin
      slot_freed[serial] = 1'b1;
      slot_freed_cycle[serial] = cycle;
    end
  endfunction

  // EXPECTED RECORDS
  logic [63:0] expected[$];
  int          record_index = 0;
  longint      closing_count = 0;
  longint      dci_count = 0;
  bit          measure_slots = 1'b0;
  int          slot_worst = -1;
  int          slot_measured = 0;

  // CORE MONITOR
  // Runs on the falling edge and judges what the coming rising edge will take.
  int           core_low_edges = 0;
  int           core_high_edges = 1;
  bit           core_window = 1'b1;        // reset acting: stream rules suspended
  bit           check_restart = 1'b0;      // a word must be taken on the first edge after reset
  int           restart_checked = 0;
  longint       tone_hold_cycles = 0;
  longint       est_hold_cycles = 0;
  logic [255:0] pt_history[5];
  bit           pt_mismatch[5];
  int           pt_latency = -1;

  always @(negedge clk) begin : core_monitor
    bit quiet;
    bit first_after;
    bit held;
    bit waiting;
    int serial;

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
    core_window = !rst_n || core_high_edges <= 2;
    quiet = (!rst_n && core_low_edges >= 3) || (rst_n && core_high_edges <= 2);
    first_after = rst_n && core_high_edges == 3;

    if (!rst_n && core_low_edges == 1) begin
      for (int s = slot_base; s < next_serial; s++)
        free_slot(s);
      slot_base = next_serial;
      current_slot = -1;
      est_owner = -1;
    end
    if (!rst_n && core_low_edges == 3) begin
      expected.delete();
      closing_count = 0;
      dci_count = 0;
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
      if (current_slot >= 0 && !slot_freed[current_slot]) begin
        if (!slot_last_tone[current_slot]) begin
          slot_dropped[current_slot] = 1'b1;
          free_slot(current_slot);
        end else if (!slot_search[current_slot]) begin
          free_slot(current_slot);
        end
      end
      slot_announced[serial] = 1'b1;
      slot_search[serial] = slot_tag_search;
      slot_last_tone[serial] = 1'b0;
      slot_dropped[serial] = 1'b0;
      slot_freed[serial] = 1'b0;
      slot_parity[serial] = int'(slot_number[0]);
      slot_ns[serial] = int'(slot_number);
      slot_seen_cycle[serial] = cycle;
      slot_tone_start[serial] = -1;
      slot_est_start[serial] = -1;
      current_slot = serial;
      announced_serial = serial;
    end

    // TONE FLOW CONTROL
    if (!core_window && tone_valid && tone_word.serial != NO_SLOT && int'(tone_word.serial) >= slot_base) begin
      serial = tone_word.serial;
      held = 1'b0;
      waiting = 1'b0;
      for (int older = slot_base; older < serial; older++)
        if (slot_parity[older] == slot_parity[serial]) begin
          held |= slot_holds(older);
          waiting |= slot_waits(older);
        end
      if (!tone_reported[serial] && !tone_ready && !held) begin
        tone_reported[serial] = 1'b1;
        fail($sformatf("tone_ready low for slot %0d with no older slot holding its half", slot_ns[serial]));
      end
      if (!tone_reported[serial] && tone_ready && waiting) begin
        tone_reported[serial] = 1'b1;
        fail($sformatf("tone_ready high for slot %0d while an older waiting slot holds its half", slot_ns[serial]));
      end
      if (!tone_ready)
        tone_hold_cycles++;
    end

    // ESTIMATE FLOW CONTROL
    if (!core_window && est_valid && est_word.serial != NO_SLOT && int'(est_word.serial) >= slot_base) begin
      serial = est_word.serial;
      if (!est_word.first) begin
        if (!est_reported[serial] && !est_ready) begin
          est_reported[serial] = 1'b1;
          fail($sformatf("est_ready low on a beat of slot %0d without est_first", slot_ns[serial]));
        end
      end else begin
        held = est_owner >= 0 && est_owner != serial && slot_holds(est_owner);
        waiting = est_owner >= 0 && est_owner != serial && slot_waits(est_owner);
        if (!est_reported[serial] && !est_ready && !held) begin
          est_reported[serial] = 1'b1;
          fail($sformatf("est_ready low on est_first of slot %0d with no older slot owning the store", slot_ns[serial]));
        end
        if (!est_reported[serial] && est_ready && waiting) begin
          est_reported[serial] = 1'b1;
          fail($sformatf("est_ready high on est_first of slot %0d while waiting slot %0d owns the store",
                         slot_ns[serial], slot_ns[est_owner]));
        end
        if (!est_ready)
          est_hold_cycles++;
      end
    end

    // TONE AND ESTIMATE TRANSFERS
    if (tone_valid && tone_ready) begin
      tone_taken = 1'b1;
      tone_sent++;
      serial = tone_word.serial;
      if (serial != NO_SLOT && serial >= slot_base) begin
        if (slot_tone_start[serial] < 0)
          slot_tone_start[serial] = cycle;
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
      if (est_word.first && serial != NO_SLOT && serial >= slot_base) begin
        est_owner = serial;
        slot_est_start[serial] = cycle;
      end
    end

    // RESULT TRANSFERS
    if (res_valid && res_ready) begin
      if (expected.size() == 0) begin
        fail($sformatf("record %0d: extra record %h", record_index, res_data));
      end else begin
        logic [63:0] wanted;
        wanted = expected.pop_front();
        if (wanted != res_data)
          fail($sformatf("record %0d (slot %0d): expected %h, seen %h",
                         record_index, wanted[52:48], wanted, res_data));
      end
      record_index++;
      if (res_data[63]) begin
        closing_count++;
        for (int s = slot_base; s < next_serial; s++)
          if (slot_announced[s] && slot_search[s] && !slot_freed[s]) begin
            free_slot(s);
            if (measure_slots && slot_last_tone[s]) begin
              slot_measured++;
              if (cycle - slot_tone_cycle[s] > slot_worst)
                slot_worst = int'(cycle - slot_tone_cycle[s]);
            end
            break;
          end
      end else begin
        dci_count++;
      end
    end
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
    ptick();
    apb_access(1'b1, address, data, rdata, error, done);
    if (error)
      fail($sformatf("APB write of %h to %h ended with apb_slverr", data, address));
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

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fatal($sformatf("case file %s is missing", path));
    $fclose(handle);
  endtask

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
    require_file({folder, "case.hex"});
    require_file({folder, "apb.hex"});
    require_file({folder, "slots.hex"});
    require_file({folder, "tone.hex"});
    require_file({folder, "est.hex"});
    require_file({folder, "records.hex"});

    foreach (info_file[i]) info_file[i] = {1'b1, 32'h0};
    foreach (apb_file[i]) apb_file[i] = {1'b1, 44'h0};
    foreach (slot_file[i]) slot_file[i] = {1'b1, 48'h0};
    foreach (tone_file[i]) tone_file[i] = {1'b1, 129'h0};
    foreach (est_file[i]) est_file[i] = {1'b1, 129'h0};
    foreach (record_file[i]) record_file[i] = {1'b1, 64'h0};

    $readmemh({folder, "case.hex"}, info_file);
    foreach (info_file[i])
      if (info_file[i][32])
        fatal($sformatf("case %s: case.hex has fewer than 4 lines", name));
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

    // Records are grouped by slot; each searched slot ends with its closing record.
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
        if (int'(record_file[r][52:48]) != slot_number_of[slot])
          fatal($sformatf("case %s: closing record %0d is for slot %0d, not %0d",
                          name, r, record_file[r][52:48], slot_number_of[slot]));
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

  task automatic expect_slot(input int index);
    for (int r = 0; r < slot_rec_count[index]; r++)
      expected.push_back(record_file[slot_rec_base[index] + r][63:0]);
  endtask

  task automatic expect_closing(input int number, input int count, input bit overrun);
    logic [63:0] record = '0;
    record[63] = 1'b1;
    record[62] = overrun;
    record[52:48] = number[4:0];
    record[5:0] = count[5:0];
    expected.push_back(record);
  endtask

  function automatic int slot_dcis(input int index);
    return slot_rec_count[index] > 0 ? slot_rec_count[index] - 1 : 0;
  endfunction

  // PLAYERS
  bit traffic_abort = 1'b0;

  task automatic wait_streams_idle();
    while ((tone_sent != tone_pushed || est_sent != est_pushed) && !traffic_abort)
      tick();
  endtask

  task automatic announce(input int number, input bit search, output int serial);
    serial = next_serial;
    next_serial++;
    if (next_serial >= MAX_SERIAL)
      fatal("too many slots for the bench");
    slot_request_number = number;
    slot_request_serial = serial;
    slot_request_search = search;
    slot_request = 1'b1;
    while (announced_serial != serial && !traffic_abort)
      tick();
  endtask

  task automatic push_estimates(input int index, input int serial);
    for (int b = 0; b < slot_beats[index]; b++)
      push_est(est_file[slot_est_base[index] + b][128:0], serial);
  endtask

  // Plays one slot of the loaded case once the previous slot's words are all taken.
  task automatic play_slot(input int index, input int number, input int tone_limit,
                           input bit send_est, input bit search, input int est_lag, output int serial);
    int tones;

    tones = tone_limit < 0 ? slot_tones[index] : tone_limit;
    serial = -1;
    wait_streams_idle();
    if (traffic_abort)
      return;
    announce(number, search, serial);
    if (traffic_abort)
      return;

    for (int w = 0; w < tones; w++)
      push_tone(tone_file[slot_tone_base[index] + w][128:0], serial, tone_limit < 0 && w == tones - 1);
    if (send_est && !case_flags[0])
      push_estimates(index, serial);

    // DMRS-style estimates follow the last tone word.
    if (send_est && case_flags[0]) begin
      wait_streams_idle();
      if (traffic_abort)
        return;
      ticks(est_lag > slot_beats[index] ? est_lag - slot_beats[index] : 0);
      push_estimates(index, serial);
    end
  endtask

  // With +spaced each slot waits for the closing record of the one before, so no stream is held.
  task automatic play_case(input int est_lag);
    int serial = -1;
    for (int i = 0; i < case_slots && !traffic_abort; i++) begin
      if (spaced && case_search && serial >= 0)
        wait_closed(serial);
      play_slot(i, slot_number_of[i], -1, 1'b1, case_search, est_lag, serial);
    end
    wait_streams_idle();
  endtask

  task automatic wait_closed(input int serial);
    int waited = 0;
    while (!slot_freed[serial] && !traffic_abort) begin
      tick();
      waited++;
      if (waited > 30000)
        fatal($sformatf("slot %0d got no closing record", slot_ns[serial]));
    end
  endtask

  function automatic bit slots_open();
    for (int s = slot_base; s < next_serial; s++)
      if (slot_announced[s] && slot_search[s] && !slot_freed[s])
        return 1'b1;
    return 1'b0;
  endfunction

  // Waits for every expected record and every announced slot's closing record. Fails when no
  // record arrives for `limit` cycles.
  task automatic wait_records(input int limit = 30000);
    int idle = 0;
    int seen = record_index;
    while (expected.size() > 0 || slots_open()) begin
      tick();
      idle = record_index == seen ? idle + 1 : 0;
      seen = record_index;
      if (idle > limit) begin
        if (expected.size() > 0)
          fatal($sformatf("%0d records missing, the next expected is %h", expected.size(), expected[0]));
        else
          fatal("a slot got no closing record");
      end
    end
    ticks(1000);
  endtask

  task automatic check_counters();
    apb_expect(ADDR_SLOTS, 32'(closing_count & 64'hFFFF));
    apb_expect(ADDR_DCIS, 32'(dci_count & 64'hFFFF));
  endtask

  task automatic play_cases(input string names[$], input int est_lag);
    foreach (names[n]) begin
      load_case(names[n]);
      configure_case();
      for (int i = 0; i < case_slots; i++)
        expect_slot(i);
      play_case(est_lag);
      wait_records();
      apb_expect(ADDR_STATUS, 32'h0);
    end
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
    while (!(rst_n && core_high_edges >= 3))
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

    // Around the fall: from the first edge after it, the core is in reset.
    for (int j = -6; j <= 3; j++) begin
      logic [31:0] value = 32'h0001_0000 + j + 100;
      ptick();
      base = pcycle + 8;
      fork
        timed_core_reset(base);
        begin
          wait_pcycle(base + j - 1);
          apb_access(1'b1, ADDR_NOISE, value, rdata, error, done);
        end
      join
      if (j >= 1 && !error)
        fail($sformatf("write %0d cycles after the core reset fell ended without apb_slverr", j));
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

  // STATUS CHECKS
  task automatic expect_status(input logic [31:0] value, input logic [31:0] mask = 32'hF);
    apb_expect(ADDR_STATUS, value, mask);
  endtask

  // RUNS
  task automatic run_workload(input string names[$], input int est_lag);
    measure_slots = 1'b1;
    play_cases(names, est_lag);
    if (slot_measured == 0)
      fail("no slot was measured");
    else if (slot_worst > SLOT_BOUND)
      fail($sformatf("slot took %0d cycles, the bound is %0d", slot_worst, SLOT_BOUND));
  endtask

  task automatic run_backpressure();
    string names[$] = '{"workload"};
    sink_random = 1'b1;
    stream_gap = 10;
    play_cases(names, 0);
    if (est_hold_cycles == 0)
      fail("est_ready never held an est_first beat while the result port stalled");
    $display("held cycles: tone %0d, est_first %0d", tone_hold_cycles, est_hold_cycles);
  endtask

  task automatic run_config();
    logic [11:0] rw_address[$];
    logic [11:0] unmapped[$] = '{12'h01C, 12'h034, 12'h038, 12'h03C, 12'h0C0, 12'h0FC, 12'h10C,
                                 12'h110, 12'h1FC, 12'h200, 12'h300, 12'h404, 12'h804, 12'hFFC};
    logic [31:0] value;
    int serial;
    int first_serial;
    bit commit_written;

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
    play_case(0);
    wait_streams_idle();
    ticks(2000);
    expect_status(STATUS_REFUSED);
    apb_write_word(ADDR_STATUS, STATUS_PENDING | STATUS_BUSY | STATUS_LOST);
    expect_status(STATUS_REFUSED);
    apb_write_word(ADDR_STATUS, STATUS_REFUSED);
    expect_status(32'h0);

    // COMMIT AND DECODE
    load_case("short");
    if (case_slots < 4)
      fatal("case short needs four slots for the configuration run");
    configure_case();
    expect_status(STATUS_PENDING);
    for (int i = 0; i < case_slots; i++)
      expect_slot(i);
    play_case(0);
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
    for (int i = 0; i < case_slots; i++)
      expect_slot(i);
    play_case(0);
    wait_records();
    expect_status(STATUS_REFUSED);
    apb_write_word(ADDR_STATUS, STATUS_REFUSED);
    expect_status(32'h0);
    apb_write_word(ADDR_SIZES, value);

    // PENDING COMMIT
    // RNTI0 is switched off and committed during the first search. Slot 2 is announced while
    // slot 1 still waits or combines, so the copy is put off and this subframe decodes as before.
    for (int i = 0; i < case_slots; i++)
      expect_slot(i);
    first_serial = next_serial;
    commit_written = 1'b0;
    fork
      begin
        play_slot(0, slot_number_of[0], -1, 1'b1, 1'b1, 0, serial);
        play_slot(1, slot_number_of[1], -1, 1'b1, 1'b1, 0, serial);
        wait_streams_idle();
        while (!commit_written)
          tick();
        if (slot_freed[serial])
          fail("bench: slot 1 closed before slot 2 was announced");
        for (int i = 2; i < case_slots; i++)
          play_slot(i, slot_number_of[i], -1, 1'b1, 1'b1, 0, serial);
        wait_streams_idle();
      end
      begin
        while (!(next_serial > first_serial && slot_last_tone[first_serial]))
          tick();
        apb_write_word(ADDR_RNTI0, 32'h0);
        apb_write_word(ADDR_COMMIT, 32'h1);
        commit_written = 1'b1;
        expect_status(STATUS_PENDING | STATUS_BUSY);
      end
    join
    expect_status(STATUS_PENDING | STATUS_BUSY, STATUS_PENDING);
    wait_records();
    expect_status(STATUS_PENDING);

    // The next even slot finds the block idle, takes the commit and matches no RNTI.
    expect_closing((slot_number_of[0] + 4) % 20, 0, 1'b0);
    play_slot(0, (slot_number_of[0] + 4) % 20, -1, 1'b1, 1'b1, 0, serial);
    wait_streams_idle();
    expect_status(32'h0, STATUS_PENDING | STATUS_REFUSED | STATUS_LOST);
    wait_records();
    expect_status(32'h0);
    apb_expect(ADDR_RNTI0, 32'h0);
    apb_expect(ADDR_SIZES, value & register_mask(ADDR_SIZES));
    check_counters();
  endtask

  task automatic run_overrun();
    int serial[4];
    int dcis;

    load_case("workload");
    if (case_slots < 4)
      fatal("case workload needs four slots for the overrun run");
    configure_case();

    // Slot 0 is dropped after half its tones.
    play_slot(0, slot_number_of[0], slot_tones[0] / 2, 1'b0, 1'b1, 0, serial[0]);
    wait_streams_idle();

    // Slot 1 is complete.
    expect_slot(1);
    play_slot(1, slot_number_of[1], -1, 1'b1, 1'b1, 0, serial[1]);
    if (!slot_dropped[serial[0]])
      fail($sformatf("bench: slot %0d was not dropped", slot_number_of[0]));

    // Slot 2 gets no estimates, so its search stops when slot 3 is announced.
    expect_closing(slot_number_of[2], 0, 1'b1);
    play_slot(2, slot_number_of[2], -1, 1'b0, 1'b1, 0, serial[2]);

    // Slot 3 must wait while slot 1 is still combining.
    expect_slot(3);
    play_slot(3, slot_number_of[3], -1, 1'b1, 1'b1, 0, serial[3]);
    wait_streams_idle();
    if (slot_tone_start[serial[3]] - slot_seen_cycle[serial[3]] < HOLD_MIN)
      fail($sformatf("tones of slot %0d taken %0d cycles after its slot_valid while slot %0d was combining",
                     slot_number_of[3], slot_tone_start[serial[3]] - slot_seen_cycle[serial[3]], slot_number_of[1]));
    if (slot_est_start[serial[3]] - slot_seen_cycle[serial[3]] < HOLD_MIN)
      fail($sformatf("estimates of slot %0d taken %0d cycles after its slot_valid while slot %0d was combining",
                     slot_number_of[3], slot_est_start[serial[3]] - slot_seen_cycle[serial[3]], slot_number_of[1]));
    wait_records();

    expect_status(STATUS_LOST);
    apb_write_word(ADDR_STATUS, STATUS_PENDING | STATUS_REFUSED | STATUS_BUSY);
    expect_status(STATUS_LOST);
    apb_write_word(ADDR_STATUS, STATUS_LOST);
    expect_status(32'h0);
    dcis = slot_dcis(1) + slot_dcis(3);
    if (closing_count != 3 || dci_count != dcis)
      fail($sformatf("bench counted %0d closing and %0d DCI records, expected 3 and %0d",
                     closing_count, dci_count, dcis));
    check_counters();
  endtask

  task automatic run_resets();
    string names[$] = '{"short"};
    int first_serial;

    // APB AROUND RESETS
    sweep_core_reset();
    sweep_apb_reset();

    // CORE RESET IN MID-JOB
    // The elens search is cut while its first jobs decode; the short case then decodes
    // candidates with E below 3K, which must not see any soft value from before the reset.
    load_case("elens");
    configure_case();
    for (int i = 0; i < case_slots; i++)
      expect_slot(i);
    first_serial = next_serial;
    fork
      play_case(0);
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
    for (int i = 0; i < case_slots; i++)
      expect_slot(i);
    fork
      play_case(0);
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
    for (int i = 0; i < case_slots; i++)
      expect_slot(i);
    first_serial = next_serial;
    fork
      play_case(0);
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
    play_cases(names, 0);
  endtask

  // MAIN
  initial begin : main
    string names[$];

    #0;
    $display("run %s, seed %0d, clk %0.3f ns, pclk phase %0.2f ns", test_name, seed, period_ns, pclk_phase_ns);
    start_run();

    case (test_name)
      "workload":     run_workload('{"workload"}, 0);
      "sizes":        run_workload('{"sizes"}, 0);
      "dmrs":         run_workload('{"dmrs"}, ESTIMATE_LAG);
      "reg":          run_workload('{"reg", "reg_start1", "reg_start2", "reg_small"}, 0);
      "cases":        run_workload('{"elens", "rnti1", "rnti4", "lowgain", "short"}, 0);
      "config":       run_config();
      "backpressure": run_backpressure();
      "resets":       run_resets();
      "overrun":      run_overrun();
      default:        fatal($sformatf("unknown test %s", test_name));
    endcase

    ticks(200);
    if (pt_latency >= 0)
      $display("FIGURE passthrough_cycles %0d", pt_latency);
    if (slot_measured > 0)
      $display("FIGURE slot_cycles %0d", slot_worst);
    $display("records %0d, closing %0d, DCI %0d, %0d cycles", record_index, closing_count, dci_count, cycle);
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
