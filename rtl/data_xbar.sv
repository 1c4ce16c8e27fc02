module data_xbar
  import vwr_pkg::*;
(
  input  logic                                clk,
  input  logic [2*PORTS-1:0][SLOT_BITS-1:0]   bank_data,
  input  logic [PORTS-1:0][PORT_BITS:0]       select,
  input  logic [PORTS-1:0]                    header_load,
  input  logic [PORTS-1:0][WORD_BITS-1:0]     header_word,
  output logic [PORTS-1:0][SLOT_BITS-1:0]     data
);

  logic [PORTS-1:0][PORT_BITS:0] select_delayed;

  // select follows the bank read by one clk_half cycle
  always_ff @(posedge clk) begin
    select_delayed <= select;
  end

  // a free entry before a frame carries the header in its low word
  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (header_load[port]) begin
        data[port] <= {32'h0000_0000, header_word[port]};
      end else begin
        data[port] <= bank_data[select_delayed[port]];
      end
    end
  end

endmodule
