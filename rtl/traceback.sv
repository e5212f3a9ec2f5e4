// Traceback through a survivor bank, one trellis step a cycle.
module traceback (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            start,
  input  logic [5:0]      start_state,
  input  logic            start_size,
  input  logic [6:0]      start_k,
  output logic            busy,
  output logic            bank_read,
  output logic            bank,
  output logic [5:0]      bank_addr,
  input  logic [1:0][63:0] bank_data,
  output logic            dec_valid,
  input  logic            dec_ready,
  output logic [63:0]     dec_bits,
  output logic            dec_size
);

  logic       trace_clk;
  logic       reading;
  logic       tracing;                      // bank data of the last read is here
  logic [5:0] state;
  logic [5:0] bit_index;                    // data bit d of the traced step
  logic [5:0] bit_last;                     // K - 1
  logic [63:0] word;

  assign busy      = reading | tracing | dec_valid;
  assign bank_read = reading;
  assign dec_size  = bank;
  assign word      = bank_data[bank];

  clock_gate u_trace_gate (
    .clk         (clk),
    .enable      (start | reading | tracing | rst),
    .test_enable (scan_en),
    .gclk        (trace_clk)
  );

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      reading   <= 1'b0;
      tracing   <= 1'b0;
      dec_valid <= 1'b0;
    end else begin
      if (start) begin
        reading <= 1'b1;
      end else if (bank_addr == 6'd0) begin
        reading <= 1'b0;
      end
      tracing <= reading;
      if (tracing & ~reading) begin
        dec_valid <= 1'b1;
      end else if (dec_ready) begin
        dec_valid <= 1'b0;
      end
    end
  end

  // TRACE
  // Steps are read from K - 1 down to 0, so the data bit index starts at K - 33 and
  // wraps from 0 to K - 1 where step 32 meets step 31.
  always_ff @(posedge trace_clk) begin
    if (start) begin
      bank      <= start_size;
      bank_addr <= 6'(start_k - 7'd1);
      bit_last  <= 6'(start_k - 7'd1);
      bit_index <= 6'(start_k - 7'd33);
      state     <= start_state;
      dec_bits  <= '0;
    end else begin
      if (reading) begin
        bank_addr <= bank_addr - 6'd1;
      end
      if (tracing) begin
        dec_bits[bit_index] <= state[5];
        state               <= {state[4:0], word[state]};
        bit_index           <= (bit_index == 6'd0) ? bit_last : bit_index - 6'd1;
      end
    end
  end

endmodule
