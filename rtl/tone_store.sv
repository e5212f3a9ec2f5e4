// Tone store of one subframe in four banks interleaved by PRB.
module tone_store (
  input  logic         clk,
  input  logic         rst,

  // TONE STREAM
  input  logic         tone_valid,
  output logic         tone_ready,
  input  logic         tone_first,
  input  logic [127:0] tone_data,

  // SLOT CONTROL
  input  logic         slot_start,
  input  logic         slot_odd,
  input  logic         tone_hold,
  input  logic [2:0]   prb_last,
  output logic         tone_done,
  output logic         tone_waiting,

  // READ PORT
  input  logic         rd_valid,
  input  logic         rd_stall,
  input  logic [2:0]   rd_prb,
  input  logic [3:0]   rd_symbol,
  input  logic [2:0]   rd_word,
  output logic         bank_busy,
  output logic [127:0] rd_data
);

  // INPUT REGISTER
  logic         in_valid;
  logic         in_first;
  logic [127:0] in_data;
  logic         offered;                    // a word was refused in the last cycle
  logic         offered_first;
  logic         accept;
  logic         take;
  logic         word_kept;
  logic         in_valid_next;
  logic         drop_offered;

  assign accept = tone_valid & tone_ready;

  // A word still waiting when the next slot starts belongs to the dropped slot and is
  // discarded. tone_hold can rise only in the cycle after slot_start, when ready is low,
  // so under a hold at most the word taken in the slot_start cycle waits here.
  assign take          = in_valid & ~slot_start & (~tone_hold | ~word_kept);
  assign in_valid_next = accept | (in_valid & ~take & ~slot_start);

  // Under a hold the slot has not started yet, so a refused word without tone_first
  // would be dropped anyway. It is let in, one at a time, to keep the stream moving.
  assign drop_offered = tone_valid & ~tone_ready & ~tone_first & ~in_valid_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid   <= 1'b0;
      tone_ready <= 1'b0;
      offered    <= 1'b0;
    end else begin
      in_valid   <= in_valid_next;
      tone_ready <= ~slot_start & (~tone_hold | drop_offered);
      offered    <= tone_valid & ~tone_ready;
    end
  end

  always_ff @(posedge clk) begin
    offered_first <= tone_first;
    if (tone_ready) begin
      in_first <= tone_first;
      in_data  <= tone_data;
    end
  end

  // WORD COUNTERS
  logic       started;                      // symbol 0 of this slot has begun
  logic       half;                         // odd slot: upper half of the subframe
  logic [2:0] symbol;                       // 7 once beyond symbol 6
  logic [3:0] prb;                          // 8 once beyond PRB 7
  logic [2:0] word;
  logic [2:0] next_symbol;
  logic [3:0] next_prb;
  logic [2:0] next_word;
  logic       word_last;

  always_comb begin
    next_symbol = symbol;
    next_prb    = prb;
    next_word   = word + 3'd1;
    if (in_first) begin
      next_symbol = started ? (symbol + 3'(symbol != 3'd7)) : 3'd0;
      next_prb    = 4'd0;
      next_word   = 3'd0;
    end else if (word == 3'd5) begin
      next_prb    = prb + 4'(prb != 4'd8);
      next_word   = 3'd0;
    end
  end

  assign word_kept    = (started | in_first) & (next_symbol != 3'd7) & (next_prb <= {1'b0, prb_last});
  assign word_last    = (next_symbol == 3'd6) & (next_prb == {1'b0, prb_last}) & (next_word == 3'd5);
  assign tone_waiting = (in_valid & word_kept) | (offered & (started | offered_first));

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
    end else if (slot_start) begin
      started <= 1'b0;
    end else if (take & in_first) begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      half <= slot_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol <= '0;
      prb    <= '0;
      word   <= '0;
    end else if (take) begin
      symbol <= next_symbol;
      prb    <= next_prb;
      word   <= next_word;
    end
  end

  // WRITE STAGE
  logic         wr_valid;
  logic [1:0]   wr_bank;
  logic [7:0]   wr_addr;
  logic [127:0] wr_data;
  logic [3:0]   wr_symbol;

  assign wr_symbol = {1'b0, next_symbol} + (half ? 4'd7 : 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid  <= 1'b0;
      tone_done <= 1'b0;
    end else begin
      wr_valid  <= take & word_kept;
      tone_done <= take & word_kept & word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      wr_bank <= next_prb[1:0];
      wr_addr <= (next_prb[2] ? 8'd84 : 8'd0) + 8'(wr_symbol) * 8'd6 + 8'(next_word);
      wr_data <= in_data;
    end
  end

  // BANKS
  logic              rd_issue;
  logic [7:0]        rd_addr;
  logic [3:0][127:0] bank_data;

  assign rd_issue  = rd_valid & ~rd_stall;
  assign rd_addr   = (rd_prb[2] ? 8'd84 : 8'd0) + 8'(rd_symbol) * 8'd6 + 8'(rd_word);
  assign bank_busy = wr_valid & (wr_bank == rd_prb[1:0]);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic write;
    logic read;

    assign write = wr_valid & (wr_bank == 2'(bank));
    assign read  = rd_issue & (rd_prb[1:0] == 2'(bank));

    tone_bank u_bank (
      .clk   (clk),
      .ce    (write | read),
      .we    (write),
      .addr  (write ? wr_addr : rd_addr),
      .wdata (wr_data),
      .rdata (bank_data[bank])
    );
  end

  // READ DATA
  logic       rd_pending;
  logic [1:0] rd_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_pending <= 1'b0;
    end else begin
      rd_pending <= rd_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_issue) begin
      rd_bank <= rd_prb[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rd_pending) begin
      rd_data <= bank_data[rd_bank];
    end
  end

endmodule
