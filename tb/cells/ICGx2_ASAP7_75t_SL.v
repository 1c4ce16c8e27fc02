module ICGx2_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enabled;

  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enabled;

endmodule
