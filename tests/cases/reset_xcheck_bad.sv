module nebo_vwr (
  input  logic         clk_line,
  input  logic         clk_trc,
  input  logic         pclk,
  input  logic         line_rst_n,
  input  logic         trc_rst_n,
  input  logic         presetn,
  input  logic [511:0] rx_data,
  input  logic [15:0]  rx_mark,
  output logic [511:0] tx_data,
  output logic [15:0]  tx_mark,
  input  logic [383:0] trc_in,
  output logic [383:0] trc_out,
  input  logic [15:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  logic error_flag;

  // the error flag has no reset, so pslverr stays unknown after every reset
  always_ff @(posedge pclk) begin
    if (psel && penable) begin
      error_flag <= pwrite;
    end
  end

  always_ff @(posedge clk_trc) begin
    trc_out <= trc_in;
  end

  assign pslverr = error_flag;
  assign pready = presetn;
  assign prdata = '0;
  assign tx_data = '0;
  assign tx_mark = '0;
  assign scan_out = '0;

endmodule
