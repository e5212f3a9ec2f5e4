// Record queue in front of the result port.
module result_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        dci_valid,
  output logic        dci_ready,
  input  logic [63:0] dci_data,
  input  logic        close_valid,
  output logic        close_ready,
  input  logic [63:0] close_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        dci_sent,
  output logic        close_sent
);

  logic [3:0][63:0] entry;
  logic [1:0]       head;
  logic [1:0]       tail;
  logic [2:0]       count;
  logic             push;
  logic             pop;
  logic             load;

  // One record enters a cycle. A closing record that meets a DCI record waits a cycle.
  assign dci_ready   = (count != 3'd4);
  assign close_ready = (count != 3'd4) & ~dci_valid;
  assign push        = (dci_valid | close_valid) & (count != 3'd4);
  assign pop         = res_valid & res_ready;
  assign load        = (count != 3'd0) & (~res_valid | pop);

  // QUEUE
  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      head  <= head + 2'(load);
      tail  <= tail + 2'(push);
      count <= count + 3'(push) - 3'(load);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= dci_valid ? dci_data : close_data;
    end
  end

  // RESULT PORT
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid  <= 1'b0;
      dci_sent   <= 1'b0;
      close_sent <= 1'b0;
    end else begin
      res_valid  <= load | (res_valid & ~res_ready);
      dci_sent   <= pop & ~res_data[63];
      close_sent <= pop & res_data[63];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      res_data <= entry[head];
    end
  end

endmodule
