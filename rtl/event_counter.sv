module event_counter #(
  parameter int WIDTH = 16,
  parameter bit SATURATE = 1'b1
) (
  input  logic clk,
  input  logic rst,
  input  logic count_event,
  input  logic clear,
  output logic [WIDTH-1:0] value
);

  logic full;

  assign full = SATURATE && value == '1;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      value <= '0;
    end else if (count_event && !full) begin
      value <= value + 1'b1;
    end
  end

endmodule
