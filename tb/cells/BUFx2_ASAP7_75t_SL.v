module BUFx2_ASAP7_75t_SL (
  input  A,
  output Y
);

  assign #18ps Y = A;

endmodule
