module small (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  wire q1;
  wire q2;

  DFFHQNx1_ASAP7_75t_R \ports[0].receiver.state$_DFF_P_  (
    .CLK(clk),
    .D(n1),
    .QN(q1)
  );
  DFFHQNx1_ASAP7_75t_R \registers.count$_DFF_P_  (
    .CLK(clk),
    .D(n2),
    .QN(q2)
  );
  INVx1_ASAP7_75t_R _000001_ (
    .A(a),
    .Y(n1)
  );
  INVx1_ASAP7_75t_R _000002_ (
    .A(q1),
    .Y(n2)
  );
  INVx1_ASAP7_75t_R _000003_ (
    .A(q2),
    .Y(y)
  );
endmodule
