module port_clock_enable (
  input  logic       clk,
  input  logic       rst,
  input  logic       line_phase,
  input  logic [1:0] enable,
  input  logic [1:0] running,
  output logic       clock_enable,
  output logic       half_enable
);

  logic [3:0] history;
  logic       next_enable;

  assign next_enable = |enable || |running || |history;

  // keep the clocks for four more cycles after a stop, so the port's
  // synchronous reset reaches its line and half flops before the gates close
  always_ff @(posedge clk) begin
    if (rst) begin
      history <= 4'b1111;
      clock_enable <= 1'b1;
    end else begin
      history <= {history[2:0], |running};
      clock_enable <= next_enable;
    end
  end

  // The clk_half gate takes its enable only at rising clk_half edges, so its
  // copy is loaded on the other line edges. It then holds the value that the
  // gate would take from clock_enable, and never changes on a clk_half edge.
  always_ff @(posedge clk) begin
    if (!line_phase) begin
      half_enable <= rst || next_enable;
    end
  end

endmodule
