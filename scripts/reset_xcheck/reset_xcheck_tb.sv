`timescale 1ps / 1ps

module reset_xcheck_tb;

  localparam int LINE_HALF_PERIOD = 333;
  localparam int TRACE_HALF_PERIOD = 500;
  localparam int APB_HALF_PERIOD = 5000;
  localparam int LINE_RESET_CYCLES = 4;
  localparam int TRACE_RESET_CYCLES = 3;
  localparam int APB_RESET_CYCLES = 2;
  localparam int LINE_SEQUENCE_CYCLES = 48;
  localparam int WINDOW_LINE_CYCLES = 200;

  logic clk_line = 1'b0;
  logic clk_trc = 1'b0;
  logic pclk = 1'b0;
  logic line_rst_n = 1'b0;
  logic trc_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [383:0] trc_in = '0;
  wire [511:0] tx_data;
  wire [15:0] tx_mark;
  wire [383:0] trc_out;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [31:0] scan_out;
  logic checking = 1'b0;
  int unknown_bits [string];
  int failures = 0;
  int trace_words = 0;

  nebo_vwr dut (
    .clk_line(clk_line),
    .clk_trc(clk_trc),
    .pclk(pclk),
    .line_rst_n(line_rst_n),
    .trc_rst_n(trc_rst_n),
    .presetn(presetn),
    .rx_data('0),
    .rx_mark('0),
    .tx_data(tx_data),
    .tx_mark(tx_mark),
    .trc_in(trc_in),
    .trc_out(trc_out),
    .paddr('0),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .pwdata('0),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #LINE_HALF_PERIOD clk_line = ~clk_line;
  always #TRACE_HALF_PERIOD clk_trc = ~clk_trc;
  always #APB_HALF_PERIOD pclk = ~pclk;

  // known trace words, so that an X at trc_out comes from the block
  always @(negedge clk_trc) begin
    trc_in <= {12{$urandom()}};
  end

  // outputs sampled between the edges of their own clock
  task automatic count(string name, int bits);
    if (bits != 0) begin
      unknown_bits[name] += bits;
    end
  endtask

  function automatic int x_bits(logic [511:0] value, int width);
    int found = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        found++;
      end
    end
    return found;
  endfunction

  always @(negedge clk_line) begin
    if (checking) begin
      count("tx_data", x_bits(tx_data, 512));
      count("tx_mark", x_bits(tx_mark, 16));
      count("scan_out", x_bits(scan_out, 32));
    end
  end

  always @(negedge clk_trc) begin
    if (checking) begin
      count("trc_out", x_bits(trc_out, 384));
      trace_words += (trc_out != '0);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      count("pready", x_bits(pready, 1));
      count("pslverr", x_bits(pslverr, 1));
      count("prdata", x_bits(prdata, 32));
    end
  end

  task automatic check_window(string name);
    unknown_bits.delete();
    trace_words = 0;
    checking = 1'b1;
    repeat (WINDOW_LINE_CYCLES) @(posedge clk_line);
    checking = 1'b0;

    // the trace words show that the clocks run and the block left reset
    if (trace_words == 0) begin
      $display("%s: no trace word reached trc_out", name);
      failures++;
    end else if (unknown_bits.num() == 0) begin
      $display("%s: no output unknown", name);
    end else begin
      foreach (unknown_bits[output_name]) begin
        $display("%s: %s has %0d unknown bit samples", name, output_name, unknown_bits[output_name]);
      end
      failures++;
    end
  endtask

  // each reset is asserted at once and released after its minimum length
  task automatic pulse_line;
    line_rst_n = 1'b0;
    repeat (LINE_RESET_CYCLES) @(posedge clk_line);
    #(LINE_HALF_PERIOD / 2) line_rst_n = 1'b1;
  endtask

  task automatic pulse_trace;
    trc_rst_n = 1'b0;
    repeat (TRACE_RESET_CYCLES) @(posedge clk_trc);
    #(TRACE_HALF_PERIOD / 2) trc_rst_n = 1'b1;
  endtask

  task automatic pulse_apb;
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    #(APB_HALF_PERIOD / 2) presetn = 1'b1;
  endtask

  task automatic settle;
    repeat (LINE_SEQUENCE_CYCLES) @(posedge clk_line);
    repeat (3) @(posedge pclk);
  endtask

  initial begin
    #1;
    fork
      pulse_line();
      pulse_trace();
      pulse_apb();
    join
    settle();
    check_window("all resets together");

    #(LINE_HALF_PERIOD / 3);
    pulse_line();
    settle();
    check_window("line_rst_n alone");

    #(TRACE_HALF_PERIOD / 3);
    pulse_trace();
    settle();
    check_window("trc_rst_n alone");

    #(APB_HALF_PERIOD / 3);
    pulse_apb();
    settle();
    check_window("presetn alone");

    if (failures != 0) begin
      $error("reset X check: FAIL, %0d of 4 reset sequences leave an output unknown", failures);
    end else begin
      $display("reset X check: PASS, tx_data, tx_mark, trc_out, prdata, pready, pslverr and scan_out known");
    end
    $finish;
  end

endmodule
