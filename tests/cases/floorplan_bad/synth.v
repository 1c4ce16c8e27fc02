module nebo_vwr (clk_line, scan_in, scan_out);
  input clk_line;
  input [1:0] scan_in;
  output [1:0] scan_out;

  fakeregfile_128x64 u_slot_north ();
  fakeram7_128x64 u_schedule ();
  SDFHx1_ASAP7_75t_R u_first (.CLK(clk_line), .D(1'b0), .SE(1'b1), .SI(scan_in[0]), .QN(scan_out[0]));
endmodule
