module BUFx4_ASAP7_75t_SL (
  input  A,
  output Y
);

  assign #24ps Y = A;

endmodule
