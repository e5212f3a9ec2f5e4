// Shared types of the R-PDCCH decoder.
package rpdcch_pkg;

  // WORKING SET
  typedef struct packed {
    logic                  enable;
    logic                  dmrs;            // one-layer mode
    logic [1:0]            reg_mode;        // per slot parity: REG candidates
    logic [8:0]            cell_id;
    logic [1:0]            start_symbol;
    logic [2:0]            prb_last;        // PRB_COUNT - 1
    logic [6:0]            k0;
    logic [6:0]            k1;
    logic [2:0]            tone_shift;
    logic [2:0]            est_shift;
    logic [3:0]            llr_gain;
    logic [20:0]           noise;
    logic [3:0][15:0]      rnti;
    logic [3:0]            rnti_en;
    logic [1:0][4:0]       cand_count;      // per slot parity
    logic [1:0][15:0][5:0] cand_start;
    logic [1:0][15:0][1:0] cand_level;      // 0: 1, 1: 2, 2: 4, 3: 8
  } work_set_t;

  // CANDIDATE TAG
  typedef struct packed {
    logic [4:0] slot_number;
    logic [3:0] candidate;
    logic       last;                       // last candidate of the slot's search
  } cand_tag_t;

endpackage
