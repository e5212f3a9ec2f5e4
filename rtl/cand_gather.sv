// Slot sequencer and read address generator of the candidate search.
module cand_gather
  import rpdcch_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  work_set_t   work,

  // SLOT TIMING
  input  logic        slot_valid,
  input  logic [4:0]  slot_number,
  output logic        slot_start,
  output logic        slot_odd,

  // STORES
  output logic        tone_hold,
  input  logic        tone_done,
  input  logic        tone_waiting,
  output logic        est_hold,
  input  logic        est_waiting,
  input  logic        est_set_start,
  input  logic [5:0]  est_words,

  // READS
  output logic        rd_valid,
  input  logic        rd_stall,
  output logic [2:0]  rd_prb,
  output logic [3:0]  rd_symbol,
  output logic [2:0]  rd_word,
  output logic [1:0]  rd_mask,
  output logic        rd_last,

  // CANDIDATES AND JOBS
  output logic        cand_start,
  output cand_tag_t   cand_tag,
  output logic [10:0] gold_offset,
  input  logic        demat_free,
  input  logic        job_retired,
  input  logic        job_matched,

  // CLOSING RECORD
  output logic        close_valid,
  input  logic        close_ready,
  output logic [63:0] close_data,

  // STATUS
  input  logic        commit_pending,
  output logic        commit_window,
  output logic        search_busy,
  output logic        slot_lost
);

  // REG UNITS BEFORE A SYMBOL
  // A PRB has three REGs in a plain symbol and two in a CRS symbol.
  function automatic logic [4:0] units_before(logic odd, logic [1:0] start_symbol, int symbol);
    logic [4:0] units;
    units = '0;
    for (int l = 0; l < 7; l++) begin
      if ((l < symbol) && (odd || (l >= int'(start_symbol)))) begin
        units = units + (((l == 0) || (l == 4)) ? 5'd2 : 5'd3);
      end
    end
    return units;
  endfunction

  // COLUMN PERMUTATION
  // The interleaver's column pattern is the bit reversal of the column with bit 0 inverted.
  function automatic logic [4:0] permute(logic [4:0] column);
    return {column[0], column[1], column[2], column[3], ~column[4]};
  endfunction

  // SUBCARRIER RESIDUES MOD 3
  // Two bits for each word w: (2w) mod 3 and (2w + 1) mod 3, word 0 in the lowest bits.
  localparam logic [11:0] EVEN_RESIDUE = 12'b01_10_00_01_10_00;
  localparam logic [11:0] ODD_RESIDUE  = 12'b10_00_01_10_00_01;

  typedef struct packed {
    logic [3:0] symbol;                     // in the subframe
    logic       crs;
    logic       dmrs;
    logic [2:0] prb;
    logic [2:0] word_first;
    logic [2:0] word_last;
    logic       cand_end;                   // last segment of the candidate
  } segment_t;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    DIVIDE,
    TABLE,
    SELECT,
    WAIT,
    RUN,
    DECODE
  } search_state_t;

  // SLOT INPUT REGISTERS
  logic [4:0] slot_number_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_start <= 1'b0;
    end else begin
      slot_start <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_number_q <= slot_number;
  end

  assign slot_odd = slot_number_q[0];

  // SLOT RECORDS
  // Records carry flags rather than a slot count, which could wrap while a stalled search
  // runs. owner marks the slot whose est_first beat was taken last, and later says that a
  // slot has been announced since, so a record with later low is the current slot.
  logic            receiving;
  logic [4:0]      receiving_number;
  logic            receiving_owner;
  logic [1:0]      wait_valid;
  logic [1:0][4:0] wait_number;
  logic [1:0]      wait_owner;
  logic [1:0]      wait_later;
  logic            active;
  logic [4:0]      active_number;
  logic            active_owner;
  logic            active_later;
  logic            est_hold_q;
  search_state_t   state;
  logic            combining;
  logic            closed;
  logic            push;
  logic            push_owner;
  logic            drop;
  logic            half_held;
  logic            tone_blocked;
  logic            est_blocked;
  logic [1:0]      wait_drop;
  logic [1:0]      wait_kept;
  logic            pop;
  logic            cut;

  assign combining  = active & (state != DECODE);
  assign closed     = close_valid & close_ready;
  assign push       = receiving & tone_done & work.enable;
  assign push_owner = receiving_owner | est_set_start;
  assign drop       = slot_start & receiving & ~tone_done;

  assign half_held = (wait_valid[0] & (wait_number[0][0] == receiving_number[0]))
                   | (wait_valid[1] & (wait_number[1][0] == receiving_number[0]))
                   | (combining & (active_number[0] == receiving_number[0]));

  // NEW DATA AGAINST OLDER SLOTS
  // A tone word or first estimate beat that an older slot keeps out drops that slot if
  // it waits, or cuts its search short after the current candidate if it combines.
  assign tone_blocked = tone_hold & tone_waiting & receiving & half_held & ~slot_start;
  assign est_blocked  = est_hold_q & est_waiting & ~slot_start;

  for (genvar entry = 0; entry < 2; entry++) begin : g_wait_drop
    assign wait_drop[entry] = wait_valid[entry]
                            & ((tone_blocked & (wait_number[entry][0] == receiving_number[0]))
                             | (est_blocked & wait_owner[entry]));
  end

  assign cut = combining & ((tone_blocked & (active_number[0] == receiving_number[0]))
                          | (est_blocked & active_owner));

  // ESTIMATE STORE OWNER
  logic [1:0] wait_owner_now;
  logic       active_owner_now;

  assign wait_owner_now   = est_set_start ? ~wait_later : wait_owner;
  assign active_owner_now = est_set_start ? ~active_later : active_owner;

  // WAITING QUEUE
  logic [1:0]      wait_valid_next;
  logic [1:0][4:0] wait_number_next;
  logic [1:0]      wait_owner_next;
  logic [1:0]      wait_later_next;
  logic            active_next;

  assign wait_kept = wait_valid & ~wait_drop;
  assign pop       = wait_kept[0] & ~active;

  always_comb begin
    wait_valid_next  = '0;
    wait_number_next = wait_number;
    wait_owner_next  = wait_owner_now;
    wait_later_next  = wait_later | {2{slot_start}};
    if (wait_kept[0] & ~pop) begin
      wait_valid_next = wait_kept;
    end else begin
      wait_valid_next[0]  = wait_kept[1];
      wait_number_next[0] = wait_number[1];
      wait_owner_next[0]  = wait_owner_now[1];
      wait_later_next[0]  = wait_later[1] | slot_start;
    end
    if (push) begin
      if (wait_valid_next[0]) begin
        wait_valid_next[1]  = 1'b1;
        wait_number_next[1] = receiving_number;
        wait_owner_next[1]  = push_owner;
        wait_later_next[1]  = slot_start;
      end else begin
        wait_valid_next[0]  = 1'b1;
        wait_number_next[0] = receiving_number;
        wait_owner_next[0]  = push_owner;
        wait_later_next[0]  = slot_start;
      end
    end
  end

  assign active_next = pop | (active & ~closed);

  always_ff @(posedge clk) begin
    if (rst) begin
      receiving       <= 1'b0;
      receiving_owner <= 1'b0;
      wait_valid      <= '0;
      active          <= 1'b0;
    end else begin
      receiving       <= slot_start | (receiving & ~tone_done);
      receiving_owner <= receiving & ~tone_done & ~slot_start & push_owner;
      wait_valid      <= wait_valid_next;
      active          <= active_next;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      receiving_number <= slot_number_q;
    end
    wait_number <= wait_number_next;
    wait_owner  <= wait_owner_next;
    wait_later  <= wait_later_next;
    if (pop) begin
      active_number <= wait_number[0];
      active_owner  <= wait_owner_now[0];
      active_later  <= wait_later[0] | slot_start;
    end else begin
      active_owner  <= active_owner_now;
      active_later  <= active_later | slot_start;
    end
  end

  // COMMIT AT A SUBFRAME START
  // With a commit pending, the tone words of an even slot wait until no older slot is
  // left. The copy lands two cycles after commit_window, and the words wait for it.
  logic [1:0] commit_phase;
  logic [1:0] commit_phase_next;

  always_comb begin
    commit_phase_next = commit_phase;
    if (commit_phase[1]) begin
      commit_phase_next = commit_phase + 2'd1;
    end else if (slot_start) begin
      commit_phase_next = {1'b0, ~slot_odd & commit_pending};
    end else if ((commit_phase == 2'd1) & ~wait_valid[0] & ~active) begin
      commit_phase_next = 2'd2;
    end
  end

  // HOLDS
  // Both holds are set only in the cycle after slot_start, and otherwise only fall.
  // The stores rely on this to keep their ready flags one cycle ahead.
  logic half_held_new;
  logic store_held;
  logic store_held_new;

  assign half_held_new = (wait_valid[0] & (wait_number[0][0] == slot_odd))
                       | (wait_valid[1] & (wait_number[1][0] == slot_odd))
                       | (combining & (active_number[0] == slot_odd))
                       | (push & (receiving_number[0] == slot_odd));

  assign store_held = (|(wait_valid & wait_owner)) | (combining & active_owner);

  assign store_held_new = (|(wait_valid & wait_owner_now))
                        | (combining & active_owner_now)
                        | (push & push_owner);

  always_ff @(posedge clk) begin
    if (rst) begin
      tone_hold    <= 1'b0;
      est_hold_q   <= 1'b0;
      commit_phase <= '0;
    end else begin
      commit_phase <= commit_phase_next;
      if (slot_start) begin
        tone_hold  <= half_held_new | (commit_phase_next != 2'd0);
        est_hold_q <= store_held_new;
      end else begin
        tone_hold  <= tone_hold & receiving & ~tone_done & (half_held | (commit_phase_next != 2'd0));
        est_hold_q <= est_hold_q & ~est_set_start & store_held;
      end
    end
  end

  // A first beat taken in the cycle of slot_start would be counted to the new slot
  // before its hold is known, so it waits.
  assign est_hold = est_hold_q | slot_start;

  // SLOT EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_lost     <= 1'b0;
      commit_window <= 1'b0;
    end else begin
      slot_lost     <= (drop & work.enable) | (|wait_drop);
      commit_window <= (commit_phase == 2'd1) & (commit_phase_next == 2'd2);
    end
  end

  assign search_busy = wait_valid[0] | active;

  // SLOT GEOMETRY
  logic             odd;
  logic             reg_mode;
  logic [3:0]       prb_count;
  logic [2:0]       region_first;
  logic [4:0]       cand_count;
  logic [15:0][5:0] cand_starts;
  logic [15:0][1:0] cand_levels;
  logic [1:0]       cell_residue;
  logic [7:0]       reg_count;
  logic [2:0]       reg_rows;
  logic [4:0]       reg_dummies;
  logic [6:1][7:0]  symbol_base;            // first REG of each symbol, 0 before the region

  assign odd          = active_number[0];
  assign reg_mode     = odd ? work.reg_mode[1] : work.reg_mode[0];
  assign prb_count    = {1'b0, work.prb_last} + 4'd1;
  assign region_first = odd ? 3'd0 : {1'b0, work.start_symbol};
  assign cand_count   = odd ? work.cand_count[1] : work.cand_count[0];
  assign cand_starts  = odd ? work.cand_start[1] : work.cand_start[0];
  assign cand_levels  = odd ? work.cand_level[1] : work.cand_level[0];

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      cell_residue <= 2'(work.cell_id % 9'd3);
      reg_count    <= 8'(prb_count) * 8'(units_before(odd, work.start_symbol, 7));
      for (int l = 1; l < 7; l++) begin
        symbol_base[l] <= 8'(prb_count) * 8'(units_before(odd, work.start_symbol, l));
      end
    end
  end

  always_comb begin
    reg_rows    = 3'((reg_count + 8'd31) >> 5);
    reg_dummies = 5'({reg_rows, 5'd0} - reg_count);
  end

  // INTERLEAVER WALK
  // The walk visits the non-dummy matrix positions column by column, which is the
  // interleaver output in order and wraps round after N_REG steps.
  logic [4:0] walk_column;
  logic [2:0] walk_row;
  logic [4:0] walk_column_next;
  logic [2:0] walk_row_next;

  always_comb begin
    walk_column_next = walk_column + 5'd1;
    walk_row_next    = 3'd0;
    if (walk_row + 3'd1 < reg_rows) begin
      walk_column_next = walk_column;
      walk_row_next    = walk_row + 3'd1;
    end else if (reg_rows == 3'd1) begin
      // With one row a column whose only position is a dummy is empty.
      // At most three empty columns follow each other for N_REG of 11 or more.
      for (int ahead = 4; ahead >= 1; ahead--) begin
        if (permute(walk_column + 5'(ahead)) >= reg_dummies) begin
          walk_column_next = walk_column + 5'(ahead);
        end
      end
    end else if (permute(walk_column + 5'd1) < reg_dummies) begin
      walk_row_next = 3'd1;
    end
  end

  // CCE START TABLE
  // cell_id mod N_REG by restoring division, then a walk that records the position of
  // every ninth REG from w_0 = w'_(cell_id mod N_REG) on.
  logic [8:0]       dividend;
  logic [7:0]       remainder;              // then the steps left before w_0
  logic [8:0]       trial;
  logic [3:0]       step;
  logic [3:0]       reg_phase;              // REG index mod 9
  logic [3:0]       cce;
  logic [15:0][7:0] cce_position;

  assign trial = {remainder, dividend[8]};

  // SEARCH SEQUENCE
  logic [3:0] cand_index;
  logic       cand_final;
  logic [5:0] cand_base;                    // first PRB or CCE
  logic [3:0] cand_length;                  // aggregation level
  logic [2:0] cand_prb_last;
  logic [5:0] est_need;
  logic       est_ok;
  logic       later_slot;
  logic       overrun;
  logic       launch;
  logic       issue;
  logic       issue_last;
  logic [4:0] started;
  logic [5:0] retired;
  logic [5:0] dci_count;

  assign cand_final = ({1'b0, cand_index} == cand_count - 5'd1);
  assign est_ok     = active_owner & (est_words >= est_need);
  assign later_slot = active_later;
  assign launch     = (state == WAIT) & est_ok & demat_free & ~cut;
  assign issue      = rd_valid & ~rd_stall;
  assign issue_last = issue & rd_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      cand_start  <= 1'b0;
      close_valid <= 1'b0;
      overrun     <= 1'b0;
    end else begin
      cand_start <= 1'b0;
      case (state)
        IDLE: begin
          if (pop) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          overrun <= 1'b0;
          if (cand_count == 5'd0) begin
            state <= DECODE;
          end else if (cut) begin
            state   <= DECODE;
            overrun <= 1'b1;
          end else if (reg_mode) begin
            state <= DIVIDE;
          end else begin
            state <= SELECT;
          end
        end
        DIVIDE: begin
          if (cut) begin
            state   <= DECODE;
            overrun <= 1'b1;
          end else if (step == 4'd8) begin
            state <= TABLE;
          end
        end
        TABLE: begin
          if (cut) begin
            state   <= DECODE;
            overrun <= 1'b1;
          end else if ((remainder == 8'd0) & (reg_phase == 4'd0) & (cce == 4'd15)) begin
            state <= SELECT;
          end
        end
        SELECT: begin
          if (cut) begin
            state   <= DECODE;
            overrun <= 1'b1;
          end else begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (cut | (~est_ok & later_slot)) begin
            state   <= DECODE;
            overrun <= 1'b1;
          end else if (launch) begin
            state      <= RUN;
            cand_start <= 1'b1;
          end
        end
        RUN: begin
          if (issue_last & cand_final) begin
            state <= DECODE;
          end else if (issue_last & cut) begin
            state   <= DECODE;
            overrun <= 1'b1;
          end else if (issue_last) begin
            state <= SELECT;
          end
        end
        DECODE: begin
          if (closed) begin
            state       <= IDLE;
            close_valid <= 1'b0;
          end else if (retired == {started, 1'b0}) begin
            close_valid <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // DIVISION AND TABLE WALK
  always_ff @(posedge clk) begin
    case (state)
      SETUP: begin
        dividend  <= work.cell_id;
        remainder <= '0;
        step      <= '0;
      end
      DIVIDE: begin
        dividend  <= {dividend[7:0], 1'b0};
        step      <= step + 4'd1;
        if (trial >= {1'b0, reg_count}) begin
          remainder <= 8'(trial - {1'b0, reg_count});
        end else begin
          remainder <= trial[7:0];
        end
      end
      TABLE: begin
        if (remainder != 8'd0) begin
          remainder <= remainder - 8'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // The walk register trails by one step, so the position recorded is the next one.
  always_ff @(posedge clk) begin
    if (state == DIVIDE) begin
      reg_phase <= '0;
      cce       <= '0;
    end else if ((state == TABLE) & (remainder == 8'd0)) begin
      reg_phase <= (reg_phase == 4'd8) ? 4'd0 : reg_phase + 4'd1;
      cce       <= cce + 4'(reg_phase == 4'd8);
      if (reg_phase == 4'd0) begin
        cce_position[cce] <= {walk_row_next, walk_column_next};
      end
    end
  end

  // CANDIDATE SELECTION
  always_ff @(posedge clk) begin
    if (rst | (state == SETUP)) begin
      cand_index <= '0;
    end else if (issue_last) begin
      cand_index <= cand_index + 4'd1;
    end
  end

  logic [5:0] select_start;
  logic [3:0] select_length;

  assign select_start  = cand_starts[cand_index];
  assign select_length = 4'd1 << cand_levels[cand_index];

  always_ff @(posedge clk) begin
    if (state == SELECT) begin
      cand_base     <= select_start;
      cand_length   <= select_length;
      cand_prb_last <= 3'(select_start + 6'(select_length) - 6'd1);
      if (reg_mode) begin
        est_need <= 6'(prb_count) * 6'd6;
      end else begin
        est_need <= 6'(select_start + 6'(select_length)) * 6'd6;
      end
    end
  end

  assign cand_tag.slot_number = active_number;
  assign cand_tag.candidate   = cand_index;
  assign cand_tag.last        = cand_final;
  assign gold_offset          = reg_mode ? 11'(cand_base) * 11'd72 : 11'd0;

  // JOB ACCOUNTING
  always_ff @(posedge clk) begin
    if (rst | (state == SETUP)) begin
      started   <= '0;
      retired   <= '0;
      dci_count <= '0;
    end else begin
      started   <= started + 5'(cand_start);
      retired   <= retired + 6'(job_retired);
      dci_count <= dci_count + 6'(job_retired & job_matched);
    end
  end

  assign close_data = {1'b1, overrun, 9'd0, active_number, 42'd0, dci_count};

  // SEGMENT GENERATION
  // A segment is a run of words of one PRB in one symbol: the six words of a PRB for
  // a VRB candidate, the two or three words of one REG otherwise.
  logic       gen_active;
  logic       gen_advance;
  logic [1:0] lead;                         // cycles left before the first read
  logic [2:0] gen_symbol;
  logic [2:0] gen_prb;
  logic [6:0] gen_remaining;                // REGs still to walk
  logic [1:0] fifo_count;
  segment_t   vrb_segment;
  segment_t   reg_segment;
  logic       push_segment;

  assign gen_advance = (fifo_count != 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      gen_active <= 1'b0;
      lead       <= '0;
    end else if (launch) begin
      gen_active <= 1'b1;
      lead       <= 2'd3;
    end else begin
      lead <= lead - 2'(lead != 2'd0);
      if (gen_active & gen_advance) begin
        if (reg_mode) begin
          gen_active <= (gen_remaining != 7'd1);
        end else begin
          gen_active <= ~((gen_symbol == 3'd6) & (gen_prb == cand_prb_last));
        end
      end
    end
  end

  // VRB ORDER
  always_ff @(posedge clk) begin
    if (launch) begin
      gen_symbol <= region_first;
      gen_prb    <= cand_base[2:0];
    end else if (gen_active & gen_advance & ~reg_mode) begin
      if (gen_prb == cand_prb_last) begin
        gen_symbol <= gen_symbol + 3'd1;
        gen_prb    <= cand_base[2:0];
      end else begin
        gen_prb    <= gen_prb + 3'd1;
      end
    end
  end

  always_comb begin
    vrb_segment.symbol     = {1'b0, gen_symbol} + (odd ? 4'd7 : 4'd0);
    vrb_segment.crs        = (gen_symbol == 3'd0) | (gen_symbol == 3'd4);
    vrb_segment.dmrs       = work.dmrs & ((gen_symbol == 3'd5) | (gen_symbol == 3'd6));
    vrb_segment.prb        = gen_prb;
    vrb_segment.word_first = 3'd0;
    vrb_segment.word_last  = 3'd5;
    vrb_segment.cand_end   = (gen_symbol == 3'd6) & (gen_prb == cand_prb_last);
  end

  // REG ORDER
  // Stage 1 turns the walk position into the REG number, stage 2 finds its symbol,
  // and the push splits the rest into PRB and REG within the PRB.
  logic       walk_step;
  logic       s1_valid;
  logic [7:0] s1_number;
  logic       s1_end;
  logic       s2_valid;
  logic [7:0] s2_number;
  logic [2:0] s2_symbol;
  logic [7:0] s2_base;
  logic       s2_end;
  logic [2:0] symbol_found;
  logic [7:0] base_found;

  assign walk_step = (state == TABLE) | (gen_active & gen_advance & reg_mode);

  // The table walk starts one step before w'_0, at the last position of column 31.
  always_ff @(posedge clk) begin
    if (state == DIVIDE) begin
      walk_column <= 5'd31;
      walk_row    <= reg_rows - 3'd1;
    end else if (launch) begin
      {walk_row, walk_column} <= cce_position[cand_base[3:0]];
    end else if (walk_step) begin
      walk_column <= walk_column_next;
      walk_row    <= walk_row_next;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      gen_remaining <= 7'(cand_length) * 7'd9;
    end else if (gen_active & gen_advance & reg_mode) begin
      gen_remaining <= gen_remaining - 7'd1;
    end
  end

  always_comb begin
    symbol_found = region_first;
    base_found   = '0;
    for (int l = 1; l < 7; l++) begin
      if ((l > int'(region_first)) && (s1_number >= symbol_base[l])) begin
        symbol_found = 3'(l);
        base_found   = symbol_base[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else if (gen_advance) begin
      s1_valid <= gen_active & reg_mode;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (gen_advance) begin
      s1_number <= {walk_row, permute(walk_column)} - {3'd0, reg_dummies};
      s1_end    <= (gen_remaining == 7'd1);
      s2_number <= s1_number;
      s2_symbol <= symbol_found;
      s2_base   <= base_found;
      s2_end    <= s1_end;
    end
  end

  logic [4:0] reg_offset;                   // REG within the symbol
  logic [2:0] reg_prb;
  logic [1:0] reg_in_prb;
  logic       reg_crs;

  // q * 11 >> 5 equals q / 3 for every q below 32.
  always_comb begin
    reg_offset = 5'(s2_number - s2_base);
    reg_crs    = (s2_symbol == 3'd0) | (s2_symbol == 3'd4);
    if (reg_crs) begin
      reg_prb    = reg_offset[3:1];
      reg_in_prb = {1'b0, reg_offset[0]};
    end else begin
      reg_prb    = 3'((10'(reg_offset) * 10'd11) >> 5);
      reg_in_prb = 2'(reg_offset - 5'(reg_prb) * 5'd3);
    end
    reg_segment.symbol     = {1'b0, s2_symbol} + (odd ? 4'd7 : 4'd0);
    reg_segment.crs        = reg_crs;
    reg_segment.dmrs       = 1'b0;
    reg_segment.prb        = reg_prb;
    reg_segment.word_first = reg_crs ? 3'(reg_in_prb) * 3'd3 : {reg_in_prb, 1'b0};
    reg_segment.word_last  = reg_crs ? 3'(reg_in_prb) * 3'd3 + 3'd2 : {reg_in_prb, 1'b1};
    reg_segment.cand_end   = s2_end;
  end

  assign push_segment = gen_advance & (reg_mode ? s2_valid : gen_active);

  // SEGMENT QUEUE
  segment_t [1:0] fifo_entry;
  logic           fifo_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count + 2'(push_segment) - 2'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      fifo_entry[0] <= fifo_entry[1];
    end
    if (push_segment) begin
      fifo_entry[fifo_count - 2'(fifo_pop)] <= reg_mode ? reg_segment : vrb_segment;
    end
  end

  // READ CURSOR
  logic       cur_crs;
  logic       cur_dmrs;
  logic [2:0] cur_word_last;
  logic       cur_end;
  logic       rd_free;
  logic       more_words;
  logic [2:0] word_next;
  logic [2:0] load_word;
  logic       load_crs;
  logic       load_dmrs;
  logic [1:0] mask_next;

  assign rd_free    = ~rd_valid | ~rd_stall;
  assign more_words = rd_valid & (rd_word != cur_word_last);
  assign fifo_pop   = rd_free & ~more_words & (fifo_count != 2'd0) & (lead == 2'd0);
  assign word_next  = more_words ? rd_word + 3'd1 : fifo_entry[0].word_first;
  assign load_crs   = more_words ? cur_crs : fifo_entry[0].crs;
  assign load_dmrs  = more_words ? cur_dmrs : fifo_entry[0].dmrs;
  assign load_word  = word_next;

  // Data REs of the word: CRS where k mod 3 equals cell_id mod 3, DMRS on subcarriers
  // 1, 6 and 11. No word of a segment is left without a data RE.
  always_comb begin
    mask_next = 2'b11;
    if (load_crs) begin
      mask_next[0] = (EVEN_RESIDUE[2 * load_word +: 2] != cell_residue);
      mask_next[1] = (ODD_RESIDUE[2 * load_word +: 2] != cell_residue);
    end
    if (load_dmrs) begin
      mask_next[0] = (load_word != 3'd3);
      mask_next[1] = (load_word != 3'd0) & (load_word != 3'd5);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      rd_last  <= 1'b0;
      rd_mask  <= '0;
    end else if (rd_free) begin
      rd_valid <= more_words | fifo_pop;
      if (more_words) begin
        rd_last <= cur_end & (word_next == cur_word_last);
        rd_mask <= mask_next;
      end else if (fifo_pop) begin
        rd_last <= fifo_entry[0].cand_end & (word_next == fifo_entry[0].word_last);
        rd_mask <= mask_next;
      end
    end
  end

  // The address is reset as well, so that the stores' busy flags are known from reset on.
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_word   <= '0;
      rd_symbol <= '0;
      rd_prb    <= '0;
    end else begin
      if (rd_free & (more_words | fifo_pop)) begin
        rd_word <= word_next;
      end
      if (fifo_pop) begin
        rd_symbol <= fifo_entry[0].symbol;
        rd_prb    <= fifo_entry[0].prb;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      cur_crs       <= fifo_entry[0].crs;
      cur_dmrs      <= fifo_entry[0].dmrs;
      cur_word_last <= fifo_entry[0].word_last;
      cur_end       <= fifo_entry[0].cand_end;
    end
  end

endmodule
