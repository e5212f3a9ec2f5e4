// Estimate store that pairs subcarrier beats into words of one slot's estimate set.
module est_store (
  input  logic         clk,
  input  logic         rst,

  // ESTIMATE STREAM
  input  logic         est_valid,
  output logic         est_ready,
  input  logic         est_first,
  input  logic [127:0] est_data,

  // SET CONTROL
  input  logic         est_hold,
  output logic         est_waiting,
  output logic         est_set_start,
  output logic [5:0]   est_words,

  // READ PORT
  input  logic         rd_valid,
  input  logic         rd_stall,
  input  logic [2:0]   rd_prb,
  input  logic [2:0]   rd_word,
  output logic         ram_busy,
  output logic [255:0] rd_data
);

  // INPUT REGISTER
  logic         in_valid;
  logic         in_first;
  logic [127:0] in_data;
  logic         offered;                    // a first beat was refused in the last cycle
  logic         accept;
  logic         take;

  assign accept      = est_valid & est_ready;
  assign take        = in_valid & ~(in_first & est_hold);
  assign est_waiting = (in_valid & in_first) | offered;

  // Only a first beat is ever held, and while est_hold is high no other beat is due.
  // est_hold can rise unannounced only in the cycle of slot_start, when no beat of the
  // new slot can have arrived yet.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid  <= 1'b0;
      est_ready <= 1'b0;
      offered   <= 1'b0;
    end else begin
      in_valid  <= accept | (in_valid & ~take);
      est_ready <= ~est_hold;
      offered   <= est_valid & ~est_ready & est_first;
    end
  end

  always_ff @(posedge clk) begin
    if (est_ready) begin
      in_first <= est_first;
      in_data  <= est_data;
    end
  end

  // BEAT PAIRING
  logic         started;                    // a set has begun since reset
  logic [6:0]   beat;                       // beats taken since est_first
  logic [127:0] pair_low;                   // subcarrier 2w of the word being built
  logic         beat_kept;
  logic         write;

  assign beat_kept = started & (beat < 7'd96);
  assign write     = in_valid & ~in_first & beat_kept & beat[0];
  assign est_words = beat[6:1];
  assign ram_busy  = write;

  always_ff @(posedge clk) begin
    if (rst) begin
      started       <= 1'b0;
      beat          <= '0;
      est_set_start <= 1'b0;
    end else begin
      est_set_start <= take & in_first;
      if (take & in_first) begin
        started <= 1'b1;
        beat    <= 7'd1;
      end else if (take & beat_kept) begin
        beat    <= beat + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take & (in_first | ~beat[0])) begin
      pair_low <= in_data;
    end
  end

  // ARRAY
  logic         rd_issue;
  logic [255:0] ram_data;

  assign rd_issue = rd_valid & ~rd_stall;

  est_ram u_ram (
    .clk   (clk),
    .ce    (write | rd_issue),
    .we    (write),
    .addr  (write ? beat[6:1] : 6'(rd_prb) * 6'd6 + 6'(rd_word)),
    .wdata ({in_data, pair_low}),
    .rdata (ram_data)
  );

  // READ DATA
  logic rd_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_pending <= 1'b0;
    end else begin
      rd_pending <= rd_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_pending) begin
      rd_data <= ram_data;
    end
  end

endmodule
