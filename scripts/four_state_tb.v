`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_RESET_NS = 100.0;
  localparam real APB_RESET_NS  = 60.0;
  localparam real RUN_NS        = 1100.0;
  localparam integer REPORTED   = 8;

  reg          clk = 1'b0;
  reg          pclk = 1'b0;
  reg          rst_n = 1'b0;
  reg          presetn = 1'b0;

  reg          tone_valid = 1'b0;
  reg          tone_first = 1'b0;
  reg  [127:0] tone_data = 128'd0;
  reg          est_valid = 1'b0;
  reg          est_first = 1'b0;
  reg  [127:0] est_data = 128'd0;
  reg          slot_valid = 1'b0;
  reg  [4:0]   slot_number = 5'd0;
  reg  [255:0] pt_in_data = 256'd0;
  reg          res_ready = 1'b1;
  reg          apb_sel = 1'b0;
  reg          apb_enable = 1'b0;
  reg          apb_write = 1'b0;
  reg  [11:0]  apb_addr = 12'd0;
  reg  [31:0]  apb_wdata = 32'd0;
  reg          scan_en = 1'b0;
  reg  [15:0]  scan_in = 16'd0;

  wire         tone_ready;
  wire         est_ready;
  wire [255:0] pt_out_data;
  wire         res_valid;
  wire [63:0]  res_data;
  wire [31:0]  apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  wire [15:0]  scan_out;

  // CLOCKS
  always begin
    #0.444 clk = 1'b1;
    #0.445 clk = 1'b0;
  end

  always #5 pclk = ~pclk;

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

  // CHECKS
  reg        core_out_of_reset = 1'b0;
  reg        apb_out_of_reset = 1'b0;
  integer    clk_edges = 0;
  integer    pclk_edges = 0;
  integer    unknowns = 0;
  integer    stalls = 0;
  reg [95:0] first_name = "";
  real       first_time = 0.0;

  task check;
    input [95:0] name;
    input        known;
    begin
      if (!known) begin
        if (unknowns < REPORTED) begin
          $display("unknown: %0s at %0.3f ns", name, $realtime);
        end
        if (unknowns == 0) begin
          first_name = name;
          first_time = $realtime;
        end
        unknowns = unknowns + 1;
      end
    end
  endtask

  // A reduction XOR is x when any bit is x or z.
  task check_outputs;
    begin
      if (core_out_of_reset) begin
        check("tone_ready", (^tone_ready) !== 1'bx);
        check("est_ready", (^est_ready) !== 1'bx);
        check("res_valid", (^res_valid) !== 1'bx);
        check("scan_out", (^scan_out) !== 1'bx);
      end
      if (apb_out_of_reset) begin
        check("apb_ready", (^apb_ready) !== 1'bx);
        check("apb_slverr", (^apb_slverr) !== 1'bx);
      end
    end
  endtask

  always @(clk) begin
    if (core_out_of_reset) begin
      clk_edges = clk_edges + 1;
    end
    check_outputs;
  end

  always @(pclk) begin
    if (apb_out_of_reset) begin
      pclk_edges = pclk_edges + 1;
    end
    check_outputs;
  end

  // STIMULUS TASKS
  task apb_access;
    input        write;
    input [11:0] address;
    input [31:0] data;
    integer      cycles;
    begin
      @(posedge pclk);
      #1;
      apb_sel   = 1'b1;
      apb_write = write;
      apb_addr  = address;
      apb_wdata = data;
      @(posedge pclk);
      #1;
      apb_enable = 1'b1;
      cycles = 0;
      @(posedge pclk);
      while (apb_ready !== 1'b1 && cycles < 64) begin
        cycles = cycles + 1;
        @(posedge pclk);
      end
      if (apb_ready !== 1'b1) begin
        $display("stall: no apb_ready within 64 pclk cycles at %0.3f ns", $realtime);
        stalls = stalls + 1;
      end
      #1;
      apb_sel    = 1'b0;
      apb_enable = 1'b0;
      apb_write  = 1'b0;
    end
  endtask

  // Sends one beat of a stream, waiting for ready for at most 256 clk cycles.
  task tone_beat;
    input first;
    integer cycles;
    begin
      tone_valid = 1'b1;
      tone_first = first;
      tone_data  = {8{$random}};
      cycles = 0;
      @(posedge clk);
      while (tone_ready !== 1'b1 && cycles < 256) begin
        cycles = cycles + 1;
        @(posedge clk);
      end
      if (tone_ready !== 1'b1) begin
        $display("stall: no tone_ready within 256 clk cycles at %0.3f ns", $realtime);
        stalls = stalls + 1;
      end
      #0.1;
      tone_valid = 1'b0;
      tone_first = 1'b0;
    end
  endtask

  task est_beat;
    input first;
    integer cycles;
    begin
      est_valid = 1'b1;
      est_first = first;
      est_data  = {4{$random}};
      cycles = 0;
      @(posedge clk);
      while (est_ready !== 1'b1 && cycles < 256) begin
        cycles = cycles + 1;
        @(posedge clk);
      end
      if (est_ready !== 1'b1) begin
        $display("stall: no est_ready within 256 clk cycles at %0.3f ns", $realtime);
        stalls = stalls + 1;
      end
      #0.1;
      est_valid = 1'b0;
      est_first = 1'b0;
    end
  endtask

  // RESETS
  initial begin
    #(APB_RESET_NS);
    presetn = 1'b1;
    apb_out_of_reset = 1'b1;
  end

  initial begin
    #(CORE_RESET_NS);
    rst_n = 1'b1;
    core_out_of_reset = 1'b1;
  end

  // APB TRAFFIC
  // An identity read, a write and read back of a register, and an access to an unmapped address.
  initial begin
    wait (core_out_of_reset);
    repeat (4) @(posedge pclk);
    apb_access(1'b0, 12'h000, 32'd0);
    apb_access(1'b1, 12'h014, 32'h0000_0321);
    apb_access(1'b0, 12'h014, 32'd0);
    apb_access(1'b0, 12'hffc, 32'd0);
  end

  // STREAMS
  // One slot of one PRB pair, with the block disabled as after reset, so it is received and dropped.
  integer symbol;
  integer word;

  initial begin
    wait (core_out_of_reset);
    repeat (16) @(posedge clk);
    #0.1;
    slot_valid  = 1'b1;
    slot_number = 5'd0;
    @(posedge clk);
    #0.1;
    slot_valid = 1'b0;
    fork
      for (symbol = 0; symbol < 7; symbol = symbol + 1) begin
        for (word = 0; word < 6; word = word + 1) begin
          tone_beat(word == 0);
        end
      end
      begin : estimates
        integer beat;
        for (beat = 0; beat < 12; beat = beat + 1) begin
          est_beat(beat == 0);
        end
      end
    join
    repeat (40) @(posedge clk);
    #0.1;
    slot_valid  = 1'b1;
    slot_number = 5'd1;
    @(posedge clk);
    #0.1;
    slot_valid = 1'b0;
  end

  // The result port stalls at random, so a valid that is cleared only by a pop is seen.
  always @(posedge clk) begin
    res_ready <= #0.1 $random;
  end

  // RESULT
  initial begin
    #(RUN_NS);
    if (unknowns == 0 && stalls == 0) begin
      $display("FOUR-STATE PASS: control outputs known at %0d clk and %0d pclk edges after reset",
               clk_edges, pclk_edges);
    end else if (unknowns != 0) begin
      $display("FOUR-STATE FAIL: %0s unknown at %0.3f ns, %0d unknown values in all",
               first_name, first_time, unknowns);
    end else begin
      $display("FOUR-STATE FAIL: %0d stream or APB transfers did not complete", stalls);
    end
    $finish;
  end

endmodule

// Behavioural model of the kit's integrated clock gate, which ships no simulation model
// in this threshold flavour. The enable latch is transparent while CLK is low.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
