// Configuration and status registers on the core side of the APB crossing.
module cfg_sync
  import rpdcch_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // APB CROSSING
  input  logic        xfer_req,
  input  logic        xfer_write,
  input  logic [9:0]  xfer_addr,
  input  logic [31:0] xfer_wdata,
  output logic        xfer_ack,
  output logic [31:0] xfer_rdata,
  output logic        xfer_err,

  // SEARCH EVENTS
  input  logic        commit_window,
  input  logic        search_busy,
  input  logic        slot_lost,
  input  logic        dci_sent,
  input  logic        close_sent,

  output logic        commit_pending,
  output work_set_t   work
);

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CTRL       = 10'h001;
  localparam logic [9:0] ADDR_COMMIT     = 10'h002;
  localparam logic [9:0] ADDR_REGION     = 10'h003;
  localparam logic [9:0] ADDR_SIZES      = 10'h004;
  localparam logic [9:0] ADDR_SCALE      = 10'h005;
  localparam logic [9:0] ADDR_NOISE      = 10'h006;
  localparam logic [9:0] ADDR_CAND_COUNT = 10'h00C;
  localparam logic [9:0] ADDR_STATUS     = 10'h040;
  localparam logic [9:0] ADDR_SLOTS      = 10'h041;
  localparam logic [9:0] ADDR_DCIS       = 10'h042;

  localparam logic [31:0] ID_VALUE = 32'h5250_4443;

  // CCE COUNT TABLE
  // Five bits per entry, indexed by {second slot, START_SYMBOL, PRB_COUNT - 1}.
  function automatic logic [319:0] cce_table();
    logic [319:0] table_value;
    int           prb_count;
    int           start_symbol;
    int           reg_count;
    table_value = '0;
    for (int entry = 0; entry < 64; entry++) begin
      prb_count    = (entry % 8) + 1;
      start_symbol = (entry / 8) % 4;
      if (entry >= 32) begin
        reg_count = 19 * prb_count;
      end else begin
        reg_count = prb_count * (3 * (6 - start_symbol) + 2);
      end
      table_value[entry*5 +: 5] = 5'(reg_count / 9);
    end
    return table_value;
  endfunction

  localparam logic [319:0] CCE_COUNT = cce_table();

  // Candidate arrays are indexed by {slot parity, candidate}.
  logic [3:0]        ctrl;                  // REG1, REG0, DMRS, ENABLE
  logic [8:0]        cell_id;
  logic [1:0]        start_symbol;
  logic [2:0]        prb_last;
  logic [6:0]        k0;
  logic [6:0]        k1;
  logic [2:0]        tone_shift;
  logic [2:0]        est_shift;
  logic [3:0]        llr_gain;
  logic [20:0]       noise;
  logic [3:0][15:0]  rnti;
  logic [3:0]        rnti_en;
  logic [1:0][4:0]   cand_count;
  logic [31:0][5:0]  cand_start;
  logic [31:0][1:0]  cand_level;
  work_set_t         cfg;

  logic        req_seen;
  logic        capture;
  logic        held;                        // request captured, not yet served
  logic        held_write;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;
  logic        serve;
  logic        write;
  logic        is_rnti;
  logic        is_cand;
  logic [1:0]  rnti_index;
  logic [4:0]  cand_index;
  logic        mapped;
  logic [31:0] read_data;
  logic        commit_refused;
  logic        lost;
  logic [15:0] slots_sent;
  logic [15:0] dcis_sent;
  logic        commit_go;
  logic        config_bad;
  logic        config_bad_q;

  // REQUEST CROSSING
  synchronizer u_req_sync (
    .clk (clk),
    .d   (xfer_req),
    .q   (req_seen)
  );

  // Request fields are registered in the clk domain before any decoding, to keep logic
  // off the crossing. Serving waits while commit_window is high, because the commit
  // copies the registers that the check saw in that cycle.
  assign capture = req_seen & ~xfer_ack & ~held;
  assign serve   = held & ~commit_window;
  assign write   = serve & held_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else if (capture) begin
      held <= 1'b1;
    end else if (serve) begin
      held <= 1'b0;
    end
  end

  // The acknowledge and the read data it qualifies are left out of the reset, so that
  // an access served just before a core reset still completes its handshake with the
  // right data. The acknowledge falls with the request, so it needs no reset.
  always_ff @(posedge clk) begin
    if (serve) begin
      xfer_ack <= 1'b1;
    end else if (~req_seen) begin
      xfer_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      held_write <= xfer_write;
      held_addr  <= xfer_addr;
      held_wdata <= xfer_wdata;
    end
  end

  // ADDRESS DECODE
  assign is_rnti    = held_addr[9:2] == 8'h02;
  assign is_cand    = (held_addr[9:6] == 4'h0) & (held_addr[5] ^ held_addr[4]);
  assign rnti_index = held_addr[1:0];
  assign cand_index = {held_addr[5], held_addr[3:0]};

  // READ MUX
  always_comb begin
    read_data = 32'd0;
    mapped    = 1'b1;
    if (is_rnti) begin
      read_data = {15'd0, rnti_en[rnti_index], rnti[rnti_index]};
    end else if (is_cand) begin
      read_data = {22'd0, cand_level[cand_index], 2'd0, cand_start[cand_index]};
    end else begin
      case (held_addr)
        ADDR_ID:         read_data = ID_VALUE;
        ADDR_CTRL:       read_data = {28'd0, ctrl};
        ADDR_COMMIT:     read_data = 32'd0;
        ADDR_REGION:     read_data = {13'd0, prb_last, 2'd0, start_symbol, 3'd0, cell_id};
        ADDR_SIZES:      read_data = {17'd0, k1, 1'b0, k0};
        ADDR_SCALE:      read_data = {20'd0, llr_gain, 1'b0, est_shift, 1'b0, tone_shift};
        ADDR_NOISE:      read_data = {11'd0, noise};
        ADDR_CAND_COUNT: read_data = {19'd0, cand_count[1], 3'd0, cand_count[0]};
        ADDR_STATUS:     read_data = {28'd0, lost, search_busy, commit_refused, commit_pending};
        ADDR_SLOTS:      read_data = {16'd0, slots_sent};
        ADDR_DCIS:       read_data = {16'd0, dcis_sent};
        default:         mapped    = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      xfer_rdata <= read_data;
      xfer_err   <= ~mapped;
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl         <= '0;
      cell_id      <= '0;
      start_symbol <= '0;
      prb_last     <= '0;
      k0           <= '0;
      k1           <= '0;
      tone_shift   <= '0;
      est_shift    <= '0;
      llr_gain     <= '0;
      noise        <= '0;
      rnti         <= '0;
      rnti_en      <= '0;
      cand_count   <= '0;
      cand_start   <= '0;
      cand_level   <= '0;
    end else if (write) begin
      if (is_rnti) begin
        rnti[rnti_index]    <= held_wdata[15:0];
        rnti_en[rnti_index] <= held_wdata[16];
      end else if (is_cand) begin
        cand_start[cand_index] <= held_wdata[5:0];
        cand_level[cand_index] <= held_wdata[9:8];
      end else begin
        case (held_addr)
          ADDR_CTRL: begin
            ctrl <= held_wdata[3:0];
          end
          ADDR_REGION: begin
            cell_id      <= held_wdata[8:0];
            start_symbol <= held_wdata[13:12];
            prb_last     <= held_wdata[18:16];
          end
          ADDR_SIZES: begin
            k0 <= held_wdata[6:0];
            k1 <= held_wdata[14:8];
          end
          ADDR_SCALE: begin
            tone_shift <= held_wdata[2:0];
            est_shift  <= held_wdata[6:4];
            llr_gain   <= held_wdata[11:8];
          end
          ADDR_NOISE: begin
            noise <= held_wdata[20:0];
          end
          ADDR_CAND_COUNT: begin
            cand_count[0] <= held_wdata[4:0];
            cand_count[1] <= held_wdata[12:8];
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_comb begin
    cfg.enable       = ctrl[0];
    cfg.dmrs         = ctrl[1];
    cfg.reg_mode     = ctrl[3:2];
    cfg.cell_id      = cell_id;
    cfg.start_symbol = start_symbol;
    cfg.prb_last     = prb_last;
    cfg.k0           = k0;
    cfg.k1           = k1;
    cfg.tone_shift   = tone_shift;
    cfg.est_shift    = est_shift;
    cfg.llr_gain     = llr_gain;
    cfg.noise        = noise;
    cfg.rnti         = rnti;
    cfg.rnti_en      = rnti_en;
    cfg.cand_count   = cand_count;
    cfg.cand_start   = cand_start;
    cfg.cand_level   = cand_level;
  end

  // COMMIT CHECK
  always_comb begin
    logic [4:0] limit;
    logic [6:0] end_position;
    config_bad = (k0 < 7'd33) | (k0 > 7'd64) | (k1 < 7'd33) | (k1 > 7'd64);
    config_bad = config_bad | (start_symbol == 2'd0) | ((ctrl[2] | ctrl[3]) & ctrl[1]);
    for (int parity = 0; parity < 2; parity++) begin
      if (ctrl[2 + parity]) begin
        limit = CCE_COUNT[{parity[0], start_symbol, prb_last}*5 +: 5];
      end else begin
        limit = {2'd0, prb_last} + 5'd1;
      end
      config_bad = config_bad | (cand_count[parity] > 5'd16);
      for (int index = 0; index < 16; index++) begin
        end_position = {1'b0, cand_start[parity*16 + index]} + (7'd1 << cand_level[parity*16 + index]);
        if ((5'(index) < cand_count[parity]) && (end_position > {2'd0, limit})) begin
          config_bad = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    config_bad_q <= config_bad;
  end

  // WORKING SET
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_go <= 1'b0;
    end else begin
      commit_go <= commit_window & commit_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      work <= '0;
    end else if (commit_go & ~config_bad_q) begin
      work <= cfg;
    end
  end

  // STATUS AND COUNTERS
  // Events win over a clearing write in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pending <= 1'b0;
      commit_refused <= 1'b0;
      lost           <= 1'b0;
    end else begin
      if (commit_go) begin
        commit_pending <= 1'b0;
      end
      if (write & (held_addr == ADDR_COMMIT) & held_wdata[0]) begin
        commit_pending <= 1'b1;
      end

      if (write & (held_addr == ADDR_STATUS) & held_wdata[1]) begin
        commit_refused <= 1'b0;
      end
      if (commit_go & config_bad_q) begin
        commit_refused <= 1'b1;
      end

      if (write & (held_addr == ADDR_STATUS) & held_wdata[3]) begin
        lost <= 1'b0;
      end
      if (slot_lost) begin
        lost <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slots_sent <= 16'd0;
      dcis_sent  <= 16'd0;
    end else begin
      if (close_sent) begin
        slots_sent <= slots_sent + 16'd1;
      end
      if (dci_sent) begin
        dcis_sent <= dcis_sent + 16'd1;
      end
    end
  end

endmodule
