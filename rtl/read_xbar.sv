module read_xbar
  import vwr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic [PORTS-1:0]                    request,
  input  logic [PORTS-1:0][PORT_BITS-1:0]     source,
  input  logic [PORTS-1:0][INDEX_BITS-1:0]    address,
  output logic [2*PORTS-1:0]                  bank_enable,
  output logic [2*PORTS-1:0][INDEX_BITS-2:0]  bank_address,
  output logic [PORTS-1:0][PORT_BITS:0]       select,
  output logic [PORTS-1:0]                    conflict
);

  localparam int BANKS = 2 * PORTS;

  logic [PORTS-1:0][PORT_BITS:0]      bank_of;
  logic [BANKS-1:0][PORTS-1:0]        asks;
  logic [BANKS-1:0][PORTS-1:0]        wins;
  logic [BANKS-1:0]                   enable_next;
  logic [BANKS-1:0][INDEX_BITS-2:0]   address_next;
  logic [PORTS-1:0]                   conflict_next;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      bank_of[port] = {source[port], address[port][0]};
    end
  end

  // lowest-numbered output wins each bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int port = 0; port < PORTS; port++) begin
        asks[bank][port] = request[port] && int'(bank_of[port]) == bank;
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int port = 0; port < PORTS; port++) begin
        wins[bank][port] = asks[bank][port] && !(|(asks[bank] & PORTS'((1 << port) - 1)));
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      enable_next[bank] = |asks[bank];
      address_next[bank] = '0;
      for (int port = 0; port < PORTS; port++) begin
        address_next[bank] = address_next[bank] | ({(INDEX_BITS-1){wins[bank][port]}} & address[port][INDEX_BITS-1:1]);
      end
    end
  end

  // losers carry the winner's word
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      conflict_next[port] = request[port] && address_next[bank_of[port]] != address[port][INDEX_BITS-1:1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable <= '0;
      conflict <= '0;
    end else begin
      bank_enable <= enable_next;
      conflict <= conflict_next;
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= address_next;
    select <= bank_of;
  end

endmodule
