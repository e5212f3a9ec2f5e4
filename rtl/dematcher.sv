// Rate dematcher for both DCI sizes, with write-out to the soft buffers.
module dematcher
  import rpdcch_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [6:0]       k0,
  input  logic [6:0]       k1,
  input  logic             cand_start,
  input  cand_tag_t        cand_tag,
  input  logic             llr_valid,
  input  logic [3:0][5:0]  llr,
  input  logic             llr_last,
  output logic             demat_free,
  input  logic             vit_free,
  output logic             wo_start,
  output cand_tag_t        wo_tag,
  output logic             sb_wen,
  output logic [4:0]       sb_waddr,
  output logic [1:0][45:0] sb_wdata
);

  // ARRAYS
  logic             read_valid;
  logic [4:0]       read_column;
  logic [1:0][41:0] word;

  dematcher_array u_array0 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .k           (k0),
    .cand_start  (cand_start),
    .llr_valid   (llr_valid),
    .llr         (llr),
    .read_valid  (read_valid),
    .read_column (read_column),
    .word        (word[0])
  );

  dematcher_array u_array1 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .k           (k1),
    .cand_start  (cand_start),
    .llr_valid   (llr_valid),
    .llr         (llr),
    .read_valid  (read_valid),
    .read_column (read_column),
    .word        (word[1])
  );

  // SEQUENCE
  logic last_place;
  logic last_add;                           // last beat written at the end of this cycle
  logic full;                               // candidate complete, write-out not started

  always_ff @(posedge clk) begin
    if (rst) begin
      last_place  <= 1'b0;
      last_add    <= 1'b0;
      full        <= 1'b0;
      read_valid  <= 1'b0;
      read_column <= '0;
      demat_free  <= 1'b1;
    end else begin
      last_place <= llr_valid & llr_last;
      last_add   <= last_place;

      if (last_add) begin
        full <= 1'b1;
      end else if (vit_free) begin
        full <= 1'b0;
      end

      if (full & vit_free) begin
        read_valid <= 1'b1;
      end else if (read_column == 5'd31) begin
        read_valid <= 1'b0;
      end

      if (read_valid) begin
        read_column <= read_column + 5'd1;
      end

      if (cand_start) begin
        demat_free <= 1'b0;
      end else if (read_valid && read_column == 5'd31) begin
        demat_free <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cand_start) begin
      wo_tag <= cand_tag;
    end
  end

  // WRITE-OUT
  always_ff @(posedge clk) begin
    if (rst) begin
      sb_wen   <= 1'b0;
      sb_waddr <= '0;
      wo_start <= 1'b0;
    end else begin
      sb_wen   <= read_valid;
      sb_waddr <= read_column;
      wo_start <= read_valid && read_column == 5'd0;
    end
  end

  assign sb_wdata[0] = {4'b0, word[0]};
  assign sb_wdata[1] = {4'b0, word[1]};

endmodule
