module trace_pipe
  import vwr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [TRACE_BITS-1:0] data_in,
  output logic [TRACE_BITS-1:0] data_out
);

  logic                  rst_n_sync;
  logic [TRACE_BITS-1:0] stage;

  reset_sync reset_synchronizer (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (rst_n_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      stage <= '0;
      data_out <= '0;
    end else begin
      stage <= data_in;
      data_out <= stage;
    end
  end

endmodule
