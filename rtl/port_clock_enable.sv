module port_clock_enable (
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] enable,
  input  logic [1:0] running,
  output logic       clock_enable
);

  logic [3:0] history;

  // keep the clocks for four more cycles after a stop, so the port's
  // synchronous reset reaches its line and half flops before the gates close
  always_ff @(posedge clk) begin
    if (rst) begin
      history <= 4'b1111;
      clock_enable <= 1'b1;
    end else begin
      history <= {history[2:0], |running};
      clock_enable <= |enable || |running || |history;
    end
  end

endmodule
