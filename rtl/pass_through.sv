// Two register stages on the tone bus to the neighbouring demodulator.
module pass_through (
  input  logic         clk,
  input  logic [255:0] pt_in_data,
  output logic [255:0] pt_out_data
);

  logic [255:0] stage;

  always_ff @(posedge clk) begin
    stage       <= pt_in_data;
    pt_out_data <= stage;
  end

endmodule
