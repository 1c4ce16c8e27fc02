module equivalence_case (
  input  logic       clk_line,
  input  logic       clk_trc,
  input  logic       pclk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [1:0] data_in,
  output logic [1:0] data_out,
  output logic       scan_out
);

  always_ff @(posedge clk_line) begin
    data_out <= data_in;
  end

  assign scan_out = 1'b0;

endmodule
