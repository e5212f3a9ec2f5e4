// R-PDCCH decoder for one LTE backhaul carrier.
module rpdcch
  import rpdcch_pkg::*;
#(
  parameter int MULTIPLIERS = 8           // complex multipliers in the combiner, 4 or 8
)
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // TONES
  input  logic         tone_valid,
  output logic         tone_ready,
  input  logic         tone_first,
  input  logic [127:0] tone_data,

  // ESTIMATES
  input  logic         est_valid,
  output logic         est_ready,
  input  logic         est_first,
  input  logic [127:0] est_data,

  // SLOT TIMING
  input  logic         slot_valid,
  input  logic [4:0]   slot_number,

  // PASS-THROUGH
  input  logic [255:0] pt_in_data,
  output logic [255:0] pt_out_data,

  // RESULTS
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  // APB
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic rst;                                // clk domain, synchronous
  logic prst;                               // pclk domain, synchronous

  reset_sync u_rst_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .rst       (rst)
  );

  reset_sync u_prst_sync (
    .clk       (pclk),
    .arst_n    (presetn),
    .rst       (prst)
  );

  // APB CROSSING
  logic        xfer_req;
  logic        xfer_write;
  logic [9:0]  xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;
  logic        xfer_err;

  apb_regs u_apb_regs (
    .pclk        (pclk),
    .prst        (prst),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_addr    (apb_addr),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .core_rst    (rst),
    .xfer_req    (xfer_req),
    .xfer_write  (xfer_write),
    .xfer_addr   (xfer_addr),
    .xfer_wdata  (xfer_wdata),
    .xfer_ack    (xfer_ack),
    .xfer_rdata  (xfer_rdata),
    .xfer_err    (xfer_err)
  );

  // CONFIGURATION
  work_set_t work;
  logic      commit_window;
  logic      commit_pending;
  logic      search_busy;
  logic      slot_lost;
  logic      dci_sent;
  logic      close_sent;

  cfg_sync u_cfg_sync (
    .clk           (clk),
    .rst           (rst),
    .xfer_req      (xfer_req),
    .xfer_write    (xfer_write),
    .xfer_addr     (xfer_addr),
    .xfer_wdata    (xfer_wdata),
    .xfer_ack      (xfer_ack),
    .xfer_rdata    (xfer_rdata),
    .xfer_err      (xfer_err),
    .commit_window (commit_window),
    .search_busy   (search_busy),
    .slot_lost     (slot_lost),
    .dci_sent      (dci_sent),
    .close_sent    (close_sent),
    .commit_pending(commit_pending),
    .work          (work)
  );

  // STORES
  logic         slot_start;
  logic         slot_odd;
  logic         tone_hold;
  logic         tone_done;
  logic         est_hold;
  logic         tone_waiting;
  logic         est_waiting;
  logic         est_set_start;
  logic [5:0]   est_words;
  logic         rd_valid;
  logic [2:0]   rd_prb;
  logic [3:0]   rd_symbol;
  logic [2:0]   rd_word;
  logic         tone_stall;
  logic         est_stall;
  logic         rd_stall;
  logic [127:0] tone_rd_data;
  logic [255:0] est_rd_data;

  assign rd_stall = tone_stall | est_stall;

  tone_store u_tone_store (
    .clk         (clk),
    .rst         (rst),
    .tone_valid  (tone_valid),
    .tone_ready  (tone_ready),
    .tone_first  (tone_first),
    .tone_data   (tone_data),
    .slot_start  (slot_start),
    .slot_odd    (slot_odd),
    .tone_hold   (tone_hold),
    .prb_last    (work.prb_last),
    .tone_done   (tone_done),
    .tone_waiting(tone_waiting),
    .rd_valid    (rd_valid),
    .rd_stall    (rd_stall),
    .rd_prb      (rd_prb),
    .rd_symbol   (rd_symbol),
    .rd_word     (rd_word),
    .bank_busy   (tone_stall),
    .rd_data     (tone_rd_data)
  );

  est_store u_est_store (
    .clk           (clk),
    .rst           (rst),
    .est_valid     (est_valid),
    .est_ready     (est_ready),
    .est_first     (est_first),
    .est_data      (est_data),
    .est_hold      (est_hold),
    .est_set_start (est_set_start),
    .est_words     (est_words),
    .est_waiting   (est_waiting),
    .rd_valid      (rd_valid),
    .rd_stall      (rd_stall),
    .rd_prb        (rd_prb),
    .rd_word       (rd_word),
    .ram_busy      (est_stall),
    .rd_data       (est_rd_data)
  );

  // GATHER AND SEQUENCER
  logic        cand_start;
  cand_tag_t   cand_tag;
  logic [10:0] gold_offset;
  logic [1:0]  rd_mask;
  logic        rd_last;
  logic        demat_free;
  logic        job_retired;
  logic        job_matched;
  logic        close_valid;
  logic        close_ready;
  logic [63:0] close_data;

  cand_gather u_cand_gather (
    .clk           (clk),
    .rst           (rst),
    .work          (work),
    .slot_valid    (slot_valid),
    .slot_number   (slot_number),
    .slot_start    (slot_start),
    .slot_odd      (slot_odd),
    .tone_hold     (tone_hold),
    .tone_done     (tone_done),
    .tone_waiting  (tone_waiting),
    .est_hold      (est_hold),
    .est_set_start (est_set_start),
    .est_words     (est_words),
    .est_waiting   (est_waiting),
    .rd_valid      (rd_valid),
    .rd_stall      (rd_stall),
    .rd_prb        (rd_prb),
    .rd_symbol     (rd_symbol),
    .rd_word       (rd_word),
    .rd_mask       (rd_mask),
    .rd_last       (rd_last),
    .cand_start    (cand_start),
    .cand_tag      (cand_tag),
    .gold_offset   (gold_offset),
    .demat_free    (demat_free),
    .job_retired   (job_retired),
    .job_matched   (job_matched),
    .close_valid   (close_valid),
    .close_ready   (close_ready),
    .close_data    (close_data),
    .commit_window (commit_window),
    .commit_pending(commit_pending),
    .search_busy   (search_busy),
    .slot_lost     (slot_lost)
  );

  // COMBINER
  logic            llr_valid;
  logic [3:0][5:0] llr;
  logic            llr_last;

  combiner #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_combiner (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .work         (work),
    .rd_issue     (rd_valid & ~rd_stall),
    .rd_mask      (rd_mask),
    .rd_last      (rd_last),
    .cand_start   (cand_start),
    .slot_number  (cand_tag.slot_number),
    .gold_offset  (gold_offset),
    .tone_rd_data (tone_rd_data),
    .est_rd_data  (est_rd_data),
    .llr_valid    (llr_valid),
    .llr          (llr),
    .llr_last     (llr_last)
  );

  // DEMATCHER AND SOFT BUFFERS
  logic            sb_wen;
  logic [4:0]      sb_waddr;
  logic [1:0][45:0] sb_wdata;
  logic [1:0]      sb_ren;
  logic [1:0][4:0] sb_raddr;
  logic [1:0][45:0] sb_rdata;
  logic            wo_start;
  cand_tag_t       wo_tag;
  logic            vit_free;

  dematcher u_dematcher (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .k0          (work.k0),
    .k1          (work.k1),
    .cand_start  (cand_start),
    .cand_tag    (cand_tag),
    .llr_valid   (llr_valid),
    .llr         (llr),
    .llr_last    (llr_last),
    .demat_free  (demat_free),
    .vit_free    (vit_free),
    .wo_start    (wo_start),
    .wo_tag      (wo_tag),
    .sb_wen      (sb_wen),
    .sb_waddr    (sb_waddr),
    .sb_wdata    (sb_wdata)
  );

  for (genvar size = 0; size < 2; size++) begin : g_soft
    soft_buffer u_soft_buffer (
      .clk   (clk),
      .wen   (sb_wen),
      .waddr (sb_waddr),
      .wdata (sb_wdata[size]),
      .ren   (sb_ren[size]),
      .raddr (sb_raddr[size]),
      .rdata (sb_rdata[size])
    );
  end

  // VITERBI
  logic        dec_valid;
  logic        dec_ready;
  logic [63:0] dec_bits;
  logic [6:0]  dec_k;
  logic        dec_size;
  cand_tag_t   dec_tag;

  viterbi u_viterbi (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .k0        (work.k0),
    .k1        (work.k1),
    .wo_start  (wo_start),
    .wo_tag    (wo_tag),
    .vit_free  (vit_free),
    .sb_ren    (sb_ren),
    .sb_raddr  (sb_raddr),
    .sb_rdata  (sb_rdata),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_bits  (dec_bits),
    .dec_k     (dec_k),
    .dec_size  (dec_size),
    .dec_tag   (dec_tag)
  );

  // CRC AND RESULTS
  logic        dci_valid;
  logic        dci_ready;
  logic [63:0] dci_data;

  crc_check u_crc_check (
    .clk         (clk),
    .rst         (rst),
    .rnti        (work.rnti),
    .rnti_en     (work.rnti_en),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_bits    (dec_bits),
    .dec_k       (dec_k),
    .dec_size    (dec_size),
    .dec_tag     (dec_tag),
    .dci_valid   (dci_valid),
    .dci_ready   (dci_ready),
    .dci_data    (dci_data),
    .job_retired (job_retired),
    .job_matched (job_matched)
  );

  result_out u_result_out (
    .clk         (clk),
    .rst         (rst),
    .dci_valid   (dci_valid),
    .dci_ready   (dci_ready),
    .dci_data    (dci_data),
    .close_valid (close_valid),
    .close_ready (close_ready),
    .close_data  (close_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .dci_sent    (dci_sent),
    .close_sent  (close_sent)
  );

  // PASS-THROUGH
  pass_through u_pass_through (
    .clk         (clk),
    .pt_in_data  (pt_in_data),
    .pt_out_data (pt_out_data)
  );

  // SCAN
  // The chains are stitched after placement; until then the outputs are tied low.
  assign scan_out = '0;

endmodule
