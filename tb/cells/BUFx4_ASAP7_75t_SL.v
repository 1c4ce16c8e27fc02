module BUFx4_ASAP7_75t_SL (
  input  A,
  output Y
);

  assign Y = A;

endmodule
