module DFFHQNx2_ASAP7_75t_SL (
  input  CLK,
  input  D,
  output QN
);

  reg state;

  always @(posedge CLK) state <= !D;

  // clock-to-output delay at the slow corner, matched by the line branch
  assign #54ps QN = state;

endmodule
