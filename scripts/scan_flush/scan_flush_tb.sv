`timescale 1ns / 1ps

module scan_flush_tb;

  `include "chains.svh"

  localparam int CHAINS = 32;
  localparam int EXTRA_CYCLES = 64;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] driven [$];
  int checked [CHAINS];
  int mismatches [CHAINS];

  // shift mode: every clock port on one 100 MHz clock, dividers bypassed
  nebo_vwr dut (
    .clk_line(clock),
    .clk_trc(clock),
    .pclk(clock),
    .line_rst_n(1'b1),
    .trc_rst_n(1'b1),
    .presetn(1'b1),
    .rx_data('0),
    .rx_mark('0),
    .tx_data(),
    .tx_mark(),
    .trc_in('0),
    .trc_out(),
    .paddr('0),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .pwdata('0),
    .prdata(),
    .pready(),
    .pslverr(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clock = ~clock;

  // A bit driven after edge c reaches scan_out after edge c + LENGTH, so
  // edge t shows the bit driven after edge t - LENGTH.
  initial begin
    int failed;
    for (int cycle = 1; cycle <= LONGEST + EXTRA_CYCLES; cycle++) begin
      @(posedge clock);
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle - LENGTH[chain] - 1 >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== (driven[cycle - LENGTH[chain] - 1][chain] ^ INVERTED[chain])) begin
            mismatches[chain]++;
          end
        end
      end
      driven.push_back(CHAINS'($urandom()));
      scan_in = driven[$];
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: length %4d, %s, %4d bits checked, %4d mismatches", chain, LENGTH[chain],
               INVERTED[chain] ? "inverting" : "not inverting", checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] == 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan flush: FAIL, %0d chains do not shift", failed);
    end else begin
      $display("scan flush: PASS");
    end
    $finish;
  end

endmodule
