`timescale 1ns / 1ps

module nebo_vwr_tb;

  import vwr_pkg::*;
  import vwr_tb_pkg::*;

  localparam int APB_WAIT_LIMIT = 400;
  localparam int SETTLE_CYCLES = 24;
  localparam int APB_WAIT_STATES = 9;
  localparam int APB_WAIT_AFTER_PRESETN = 13;

  // clocks and resets
  logic clk_line = 1'b0;
  logic clk_trc = 1'b0;
  logic pclk = 1'b0;
  logic line_rst_n = 1'b1;
  logic trc_rst_n = 1'b1;
  logic presetn = 1'b1;

  real line_ns = 0.666667;
  real trc_ns = 1.0;
  real pclk_ns = 10.0;
  int line_high_ps = 333;
  int line_low_ps = 334;
  bit clocks_ready = 1'b0;
  bit apb_waits_bounded = 1'b0;

  // pins
  logic [PORTS*WORD_BITS-1:0] rx_data = '0;
  logic [PORTS-1:0] rx_mark = '0;
  wire [PORTS*WORD_BITS-1:0] tx_data;
  wire [PORTS-1:0] tx_mark;
  logic [TRACE_BITS-1:0] trc_in = '0;
  wire [TRACE_BITS-1:0] trc_out;
  logic [15:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  nebo_vwr dut (
    .clk_line(clk_line),
    .clk_trc(clk_trc),
    .pclk(pclk),
    .line_rst_n(line_rst_n),
    .trc_rst_n(trc_rst_n),
    .presetn(presetn),
    .rx_data(rx_data),
    .rx_mark(rx_mark),
    .tx_data(tx_data),
    .tx_mark(tx_mark),
    .trc_in(trc_in),
    .trc_out(trc_out),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  vwr_scoreboard sb;
  string test_name = "";
  int seed = 1;
  longint cyc = 0;

  // clock generation
  initial begin : line_clock
    int period_ps;
    if ($value$plusargs("period_ns=%f", line_ns)) begin
      $display("clk_line period %0.6f ns", line_ns);
    end
    void'($value$plusargs("pclk_ns=%f", pclk_ns));
    period_ps = $rtoi(line_ns * 1000.0 + 0.5);
    // The wait-state bounds hold for pclk at 100 MHz with clk_line at 1.5 GHz. The line group's part
    // of an access is a fixed number of its own cycles, so they are checked at any faster clk_line too.
    apb_waits_bounded = pclk_ns > 9.9 && pclk_ns < 10.1 && line_ns < 0.673;
    line_high_ps = period_ps / 2;
    line_low_ps = period_ps - line_high_ps;
    clocks_ready = 1'b1;
    #0.1;
    forever begin
      clk_line = 1'b1;
      #(line_high_ps * 0.001);
      clk_line = 1'b0;
      #(line_low_ps * 0.001);
    end
  end

  initial begin : trace_clock
    wait (clocks_ready);
    #0.437;
    forever begin
      clk_trc = 1'b1;
      #(trc_ns / 2.0);
      clk_trc = 1'b0;
      #(trc_ns / 2.0);
    end
  end

  initial begin : apb_clock
    wait (clocks_ready);
    #3.171;
    forever begin
      pclk = 1'b1;
      #(pclk_ns / 2.0);
      pclk = 1'b0;
      #(pclk_ns / 2.0);
    end
  end

  always @(posedge clk_line) begin
    cyc <= cyc + 1;
  end

  // a release this close to a rising clk_line edge may be taken at that edge or the next
  function automatic bit near_rising_edge();
    real period;
    real offset;
    period = (line_high_ps + line_low_ps) * 0.001;
    offset = $realtime - 0.1;
    offset = offset - period * $floor(offset / period);
    return offset < 0.005 || offset > period - 0.005;
  endfunction

  task automatic fail(input string message);
    sb.now = cyc;
    sb.fail(message);
  endtask

  // ends just after a negedge, so that the link driver has already taken this cycle's words
  task automatic line_cycles(input int count);
    repeat (count) @(negedge clk_line);
    #0.01;
  endtask

  // link stimulus and monitors

  vwr_link_source src;
  int loop_source[PORTS];
  link_word_t loop_word[PORTS];
  longint rx_settle_at[PORTS];
  port_mode_e rx_settle_mode[PORTS];

  // latency probe
  bit probe_on = 1'b0;
  int probe_port = 0;
  logic [63:0] probe_value = '0;
  logic [31:0] probe_last = '0;
  longint probe_time = -1;
  int probe_source = 0;
  longint probe_rx_time = -1;

  always @(negedge clk_line) begin
    link_word_t w;
    logic [31:0] word;
    logic mark;
    sb.now = cyc;

    for (int o = 0; o < PORTS; o++) begin
      word = tx_data[WORD_BITS*o +: WORD_BITS];
      mark = tx_mark[o];
      sb.tx_word(o, word, mark);
      if (o == PORTS - 1) begin
        sb.settle(1'b0);
      end
      if (probe_on && o == probe_port) begin
        if (probe_time < 0 && mark === 1'b0 && probe_last === probe_value[63:32] && word === probe_value[31:0]) begin
          probe_time = cyc - 1;
        end
        probe_last = word;
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      if (rx_settle_at[p] >= 0 && cyc >= rx_settle_at[p]) begin
        sb.rx_mode[p] = rx_settle_mode[p];
        rx_settle_at[p] = -1;
      end
      if (loop_source[p] >= 0) begin
        w = loop_word[loop_source[p]];
      end else begin
        w = src.next_word(p);
      end
      if (probe_on && p == probe_source && w.mark === 1'b0 && w.data === probe_value[31:0]) begin
        probe_rx_time = cyc;
      end
      rx_data[WORD_BITS*p +: WORD_BITS] = w.data;
      rx_mark[p] = w.mark;
      sb.rx_word(p, w.data, w.mark);
    end

    for (int o = 0; o < PORTS; o++) begin
      loop_word[o].data = tx_data[WORD_BITS*o +: WORD_BITS];
      loop_word[o].mark = tx_mark[o];
    end
  end

  task automatic wait_rx_drained();
    while (!src.empty()) begin
      @(negedge clk_line);
    end
    line_cycles(2 * LATENCY_LIMIT + 2 * 2 * FILL_MAX);
  endtask

  // trace pipeline check

  logic [TRACE_BITS-1:0] trace_sent[3];
  int trace_state = 0;
  int trace_recover = 0;
  bit trace_arm = 1'b0;
  longint trace_checked = 0;

  always @(negedge trc_rst_n) begin
    trace_arm = 1'b1;
  end

  always @(posedge clk_trc) begin
    if (trace_arm) begin
      trace_state = 1;
      trace_arm = 1'b0;
    end
  end

  always @(posedge trc_rst_n) begin
    if (trace_state == 1) begin
      trace_state = 2;
      trace_recover = 0;
    end
  end

  always @(negedge clk_trc) begin
    logic [TRACE_BITS-1:0] pass;
    pass = trace_sent[1];
    if (trace_state == 1) begin
      if (trc_out !== '0) begin
        fail($sformatf("trc_out not low in trace reset: %h", trc_out[31:0]));
      end
    end else if (trace_state == 2) begin
      trace_recover++;
      if (trc_out === pass) begin
        trace_state = 3;
      end else if (trc_out !== '0) begin
        fail("trc_out neither low nor the input of two cycles before, after the trace reset");
      end else if (trace_recover > 6) begin
        fail("trace pipe does not pass data within 6 cycles of the trace reset release");
        trace_state = 3;
      end
    end else if (trace_state == 3) begin
      trace_checked++;
      if (trc_out !== pass) begin
        fail($sformatf("trc_out %h is not the trc_in of two cycles before (%h)", trc_out[31:0], pass[31:0]));
      end
    end
    trace_sent[0] = trace_sent[1];
    trace_sent[1] = trace_sent[2];
    for (int i = 0; i < TRACE_BITS / 32; i++) begin
      trace_sent[2][32*i +: 32] = $urandom();
    end
    trc_in = trace_sent[2];
  end

  // apb master

  realtime apb_free_at = -1.0;
  int apb_wait_allowed = 9;
  longint apb_accesses = 0;
  int apb_longest = 0;

  // one process drives the bus, so that the access tasks stay small where they are used
  bit apb_request_write;
  logic [15:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_response_data;
  bit apb_response_error;
  bit apb_response_aborted;
  event apb_start;
  event apb_done;

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit error, output bit aborted);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    -> apb_start;
    @(apb_done);
    rdata = apb_response_data;
    error = apb_response_error;
    aborted = apb_response_aborted;
  endtask

  initial begin : apb_master
    int waited;
    forever begin
      @(apb_start);
      apb_response_data = '0;
      apb_response_error = 1'b0;
      apb_response_aborted = 1'b0;
      if ($realtime != apb_free_at) begin
        @(negedge pclk);
      end
      if (presetn !== 1'b1) begin
        apb_response_aborted = 1'b1;
        -> apb_done;
        continue;
      end
      paddr = apb_request_address;
      pwrite = apb_request_write;
      pwdata = apb_request_data;
      psel = 1'b1;
      penable = 1'b0;
      @(negedge pclk);
      penable = 1'b1;
      #0.001;
      waited = 0;
      while (pready !== 1'b1 && presetn === 1'b1 && waited <= APB_WAIT_LIMIT) begin
        @(negedge pclk);
        waited++;
      end
      if (presetn !== 1'b1) begin
        psel = 1'b0;
        penable = 1'b0;
        apb_response_aborted = 1'b1;
        apb_free_at = $realtime;
        -> apb_done;
        continue;
      end
      if (waited > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %h gets no pready in %0d pclk cycles", apb_request_address, APB_WAIT_LIMIT));
        $display("BENCH FAIL");
        $finish;
      end
      if (waited > apb_longest) begin
        apb_longest = waited;
      end
      if (apb_waits_bounded && waited > apb_wait_allowed) begin
        fail($sformatf("APB access to %h takes %0d wait states, above %0d", apb_request_address, waited, apb_wait_allowed));
      end
      if (apb_request_address[15:2] == ADDR_ID[15:2] && waited != 0) begin
        fail($sformatf("APB access to ID takes %0d wait states", waited));
      end
      apb_wait_allowed = APB_WAIT_STATES;
      apb_response_data = prdata;
      apb_response_error = pslverr;
      if ($isunknown(pslverr) || (!apb_request_write && $isunknown(prdata))) begin
        fail($sformatf("APB access to %h ends with unknown pslverr or prdata", apb_request_address));
      end
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        apb_response_aborted = 1'b1;
      end
      @(negedge pclk);
      psel = 1'b0;
      penable = 1'b0;
      apb_free_at = $realtime;
      apb_accesses++;
      -> apb_done;
    end
  end

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    apb_transfer(1'b1, address, data, rdata, error, aborted);
    if (!aborted && error != expect_error) begin
      fail($sformatf("APB write %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    bit aborted;
    apb_transfer(1'b0, address, 32'h0, data, error, aborted);
    if (!aborted && error != expect_error) begin
      fail($sformatf("APB read of %h: pslverr %b, expected %b", address, error, expect_error));
    end
    if (!aborted && error && data !== 32'h0) begin
      fail($sformatf("APB read of %h ends with pslverr and reads %h, not zero", address, data));
    end
  endtask

  task automatic apb_expect(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("APB read of %h gives %h, expected %h (mask %h)", address, data, value, mask));
    end
  endtask

  function automatic logic [15:0] port_address(input int p, input logic [5:0] offset);
    return ADDR_PORT_BASE + 16'(p * 16'h40) + 16'(offset);
  endfunction

  function automatic logic [15:0] entry_address(input int p, input int e);
    return ADDR_SCHEDULE_BASE + 16'(p * 16'h400) + 16'(4 * e);
  endfunction

  function automatic logic [15:0] counter_address(input int p, input int k);
    return port_address(p, 6'(PORT_RX_SLOTS + 4 * k));
  endfunction

  // register shadows
  bit ctrl_rx[PORTS];
  bit ctrl_tx[PORTS];
  int ctrl_rx_fill[PORTS];
  int ctrl_tx_fill[PORTS];

  function automatic logic [31:0] ctrl_word(input bit rx, input bit tx, input int rx_fill, input int tx_fill);
    return {21'h0, 3'(tx_fill), 1'b0, 3'(rx_fill), 2'b00, tx, rx};
  endfunction

  task automatic wait_ready();
    logic [31:0] data;
    bit error;
    bit aborted;
    int tries;
    tries = 0;
    forever begin
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, data, error, aborted);
      if (!aborted && !error && data[0] === 1'b1) begin
        break;
      end
      if (!aborted && error && data !== 32'h0) begin
        fail($sformatf("STATUS read in line reset ends with pslverr and reads %h", data));
      end
      tries++;
      if (tries > 40) begin
        fail("line group does not leave reset");
        break;
      end
    end
  endtask

  // enables and fills, with the model's view of when each takes effect
  task automatic port_ctrl(input int p, input bit rx, input bit tx, input int rx_fill, input int tx_fill);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit rx_was;
    bit tx_was;
    longint started;
    port_mode_e rx_mode_was;
    port_mode_e tx_mode_was;
    rx_was = ctrl_rx[p];
    tx_was = ctrl_tx[p];

    // new fills go first, on their own, so that a port is set up before it starts
    if ((rx_fill != ctrl_rx_fill[p] || tx_fill != ctrl_tx_fill[p]) && (rx != rx_was || tx != tx_was)) begin
      apb_transfer(1'b1, port_address(p, PORT_CTRL), ctrl_word(rx_was, tx_was, rx_fill, tx_fill), rdata, error, aborted);
      if (error) begin
        fail($sformatf("port %0d: fill write %h refused", p, ctrl_word(rx_was, tx_was, rx_fill, tx_fill)));
      end else begin
        ctrl_rx_fill[p] = rx_fill;
        ctrl_tx_fill[p] = tx_fill;
        sb.rx_fill[p] = rx_fill;
        sb.tx_fill[p] = tx_fill;
      end
    end

    rx_mode_was = sb.rx_mode[p];
    tx_mode_was = sb.tx_mode[p];
    if (rx && !rx_was) begin
      sb.rx_mode[p] = PORT_STARTING;
    end else if (!rx && rx_was) begin
      sb.rx_mode[p] = PORT_STOPPING;
    end
    if (tx && !tx_was) begin
      sb.tx_mode[p] = PORT_STARTING;
      sb.tx_finished[p] = 1'b0;
      sb.next_known[p] = 1'b0;
      sb.run_frames[p] = 0;
    end else if (!tx && tx_was) begin
      sb.tx_mode[p] = PORT_STOPPING;
    end
    sb.refresh_tables();
    if (sb.verbose) begin
      $display("%0d: port %0d PORT_CTRL %h", cyc, p, ctrl_word(rx, tx, rx_fill, tx_fill));
    end
    started = cyc;
    if (tx && !tx_was) begin
      sb.enable_low[p] = started;
      sb.enable_high[p] = started + 1000;
    end else if (!tx && tx_was) begin
      sb.disable_low[p] = started;
      sb.disable_high[p] = started + 1000;
    end
    apb_transfer(1'b1, port_address(p, PORT_CTRL), ctrl_word(rx, tx, rx_fill, tx_fill), rdata, error, aborted);
    if (tx && !tx_was) begin
      sb.enable_high[p] = cyc;
    end else if (!tx && tx_was) begin
      sb.disable_high[p] = cyc;
    end
    if (error) begin
      fail($sformatf("port %0d: PORT_CTRL write %h refused", p, ctrl_word(rx, tx, rx_fill, tx_fill)));
      sb.rx_mode[p] = rx_mode_was;
      sb.tx_mode[p] = tx_mode_was;
      return;
    end
    sb.rx_fill[p] = rx_fill;
    sb.tx_fill[p] = tx_fill;
    ctrl_rx[p] = rx;
    ctrl_tx[p] = tx;
    ctrl_rx_fill[p] = rx_fill;
    ctrl_tx_fill[p] = tx_fill;
    if (rx != rx_was) begin
      rx_settle_mode[p] = rx ? PORT_RUN : PORT_OFF;
      rx_settle_at[p] = cyc + SETTLE_CYCLES;
    end
  endtask

  // a PORT_CTRL write with a fill above DEPTH - 2 ends with pslverr and changes nothing, its enables included
  task automatic ctrl_refused(input int p, input bit rx, input bit tx, input int rx_fill, input int tx_fill);
    logic [31:0] status;
    apb_read(port_address(p, PORT_STATUS), status);
    apb_write(port_address(p, PORT_CTRL), ctrl_word(rx, tx, rx_fill, tx_fill), 1'b1);
    apb_expect(port_address(p, PORT_CTRL), ctrl_word(ctrl_rx[p], ctrl_tx[p], ctrl_rx_fill[p], ctrl_tx_fill[p]));
    line_cycles(SETTLE_CYCLES);
    apb_expect(port_address(p, PORT_STATUS), status, 32'h3);
  endtask

  task automatic rx_enable(input int p, input bit on);
    port_ctrl(p, on, ctrl_tx[p], ctrl_rx_fill[p], ctrl_tx_fill[p]);
  endtask

  task automatic tx_enable(input int p, input bit on);
    port_ctrl(p, ctrl_rx[p], on, ctrl_rx_fill[p], ctrl_tx_fill[p]);
  endtask

  // waits until the transmitter reports stopped, then expects idle words only
  task automatic tx_wait_stopped(input int p);
    logic [31:0] data;
    int tries;
    tries = 0;
    forever begin
      apb_read(port_address(p, PORT_STATUS), data);
      if (data[1] === 1'b0) begin
        break;
      end
      tries++;
      if (tries > 200) begin
        fail($sformatf("transmitter %0d does not stop", p));
        break;
      end
    end
    while (sb.tx_busy(p)) begin
      @(negedge clk_line);
    end
    sb.run_stopped(p);
    sb.tx_mode[p] = PORT_OFF;
    if (sb.verbose) begin
      $display("%0d: transmitter %0d stopped", cyc, p);
    end
  endtask

  task automatic rx_wait_stopped(input int p);
    logic [31:0] data;
    int tries;
    tries = 0;
    forever begin
      apb_read(port_address(p, PORT_STATUS), data);
      if (data[0] === 1'b0) begin
        break;
      end
      tries++;
      if (tries > 200) begin
        fail($sformatf("receiver %0d does not stop", p));
        break;
      end
    end
  endtask

  task automatic wait_tx_running(input int p);
    int waited;
    waited = 0;
    while (sb.tx_mode[p] != PORT_RUN) begin
      @(negedge clk_line);
      waited++;
      if (waited > 4 * 2 * sb.cycle_len + 400) begin
        fail($sformatf("transmitter %0d sends no frame after its enable", p));
        break;
      end
    end
  endtask

  task automatic write_entry(input int o, input int e, input logic [31:0] value);
    apb_write(entry_address(o, e), value);
    sb.set_entry(o, e, value);
  endtask

  // the old L holds until the position next returns to 0
  task automatic set_cycle_len(input int length);
    int old_length;
    longint started;
    old_length = sb.cycle_len;
    started = cyc;
    apb_write(ADDR_CYCLE_LEN, 32'(length));
    sb.set_cycle_len(length, started, cyc);
    line_cycles(2 * old_length + FIRST_ENTRY_CYCLE + 8);
  endtask

  task automatic clear_counters(input int p);
    for (int k = 0; k < COUNTERS; k++) begin
      apb_write(counter_address(p, k), 32'h0);
    end
    sb.counters_cleared(p);
  endtask

  // reads every counter of port p and compares it with the model's range
  task automatic check_counters(input int p);
    logic [31:0] value;
    longint low;
    longint high;
    sb.settle(1'b1);
    for (int k = 0; k < COUNTERS; k++) begin
      apb_read(counter_address(p, k), value);
      low = sb.count_min[p][k];
      high = sb.count_max[p][k];
      if (k >= CNT_HEADER && k <= CNT_SCHEDULE) begin
        if (low > 16'hFFFF) begin
          low = 16'hFFFF;
        end
        if (high > 16'hFFFF) begin
          high = 16'hFFFF;
        end
      end else begin
        low = low % 64'h1_0000_0000;
        high = high % 64'h1_0000_0000;
      end
      if (value < low || value > high) begin
        fail($sformatf("port %0d %s reads %0d, expected %0d to %0d", p, counter_name(k), value, low, high));
      end
    end
  endtask

  // schedule helpers

  logic [31:0] plan[PORTS][256];

  function automatic void plan_clear(input int o);
    for (int e = 0; e < 256; e++) begin
      plan[o][e] = entry_word(1'b0, 0, 0, 0, 1'b0, 1'b0, 0);
    end
  endfunction

  // one frame of count slots at entry start, reading the given sources and addresses
  function automatic void plan_frame(input int o, input int start, input int count, input int first,
                                     ref int sources[$], ref int addresses[$]);
    for (int k = 0; k < count; k++) begin
      plan[o][start + k] = entry_word(1'b1, sources[k], addresses[k], (first + k) % 256, k == 0, k == count - 1,
                                      k == 0 ? count : 0);
    end
  endfunction

  task automatic load_plan(input int o, input int length);
    for (int e = 0; e < length; e++) begin
      write_entry(o, e, plan[o][e]);
    end
  endtask

  // start-up

  // all three resets from just after time zero, each released after the given number of its periods
  task automatic power_up(input int line_periods, input int pclk_periods, input int trc_periods);
    #0.02;
    line_rst_n = 1'b0;
    sb.idle_from = cyc + TX_IDLE_AFTER_POWER_UP;
    trc_rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        #(line_periods * line_ns + 0.001);
        @(negedge clk_line);
        line_rst_n = 1'b1;
        sb.line_released(cyc, 1'b0);
      end
      begin
        #(pclk_periods * pclk_ns + 0.001);
        presetn = 1'b1;
      end
      begin
        #(trc_periods * trc_ns + 0.001);
        trc_rst_n = 1'b1;
      end
    join
    wait_ready();
  endtask

  initial begin : monitor_start
    wait (clocks_ready);
    repeat (6) @(posedge clk_line);
    sb.monitor_on = 1'b1;
  end

  task automatic finish_test();
    int errors;
    line_cycles(4);
    sb.settle(1'b1);
    errors = sb.errors;
    $display("statistics: %0d frames checked, %0d matched, %0d slots compared, %0d unknown, %0d ambiguous",
             sb.frames_seen, sb.frames_matched, sb.slots_compared, sb.slots_unknown, sb.slots_ambiguous);
    $display("statistics: %0d APB accesses, longest wait %0d pclk cycles, %0d trace cycles checked",
             apb_accesses, apb_longest, trace_checked);
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $fatal(1, "test %s failed", test_name);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // tests

  // every receive link carries one 255-slot frame per design cycle and every output sends one
  task automatic test_workload();
    int sources[$];
    int addresses[$];
    longint offset;
    longint window;
    real gbps;
    real slots;

    for (int p = 0; p < PORTS; p++) begin
      port_ctrl(p, 1'b1, 1'b0, (p % 4) >= 2 ? FILL_MAX : 0, (p % 2) == 1 ? FILL_MAX : 0);
    end

    for (int o = 0; o < PORTS; o++) begin
      plan_clear(o);
      sources.delete();
      addresses.delete();
      // outputs lag their slots by 0 to 6 indices, so that they do not all read one row
      for (int c = 1; c < 256; c++) begin
        sources.push_back((o + c) % PORTS);
        addresses.push_back((c - 1 - 2 * (o % 4) + 255) % 255);
      end
      plan_frame(o, 1, 255, 0, sources, addresses);
      load_plan(o, 256);
    end

    // the first output gives the design-cycle phase
    tx_enable(0, 1'b1);
    while (!sb.phase_known) begin
      @(negedge clk_line);
    end

    // each source's frames land half a design cycle before the entries that read them
    for (int s = 0; s < PORTS; s++) begin
      offset = wrap(sb.phase - 2 * sb.rx_fill[s] - 272 - cyc - 8, 512);
      src.push_idle(s, int'(offset) + 8);
      src.stream(s, 0, 255, 0, 0, 0, 255);
    end
    line_cycles(1100);

    for (int o = 1; o < PORTS; o++) begin
      tx_enable(o, 1'b1);
    end
    for (int o = 0; o < PORTS; o++) begin
      wait_tx_running(o);
    end
    line_cycles(600);

    window = 2 * 512;
    sb.window_start = cyc;
    sb.window_end = cyc + window;
    sb.window_on = 1'b1;
    $display("workload window from cycle %0d to %0d", sb.window_start, sb.window_end);
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    line_cycles(int'(window));
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    line_cycles(600);
    sb.window_on = 1'b0;

    for (int o = 0; o < PORTS; o++) begin
      tx_enable(o, 1'b0);
    end
    for (int o = 0; o < PORTS; o++) begin
      tx_wait_stopped(o);
    end
    for (int s = 0; s < PORTS; s++) begin
      src.stream_on[s] = 1'b0;
    end
    wait_rx_drained();
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
    end

    gbps = real'(sb.window_words) * WORD_BITS / (real'(window) * line_ns);
    slots = real'(sb.window_slots) / (real'(PORTS) * real'(window) / 2.0);
    $display("FIGURE throughput_gbps %0.3f", gbps);
    $display("FIGURE slots_per_cycle %0.4f", slots);
    if (sb.window_words != PORTS * window) begin
      fail($sformatf("%0d correct words at the transmit pins in the window, expected %0d", sb.window_words, PORTS * window));
    end
    if (sb.slots_ambiguous != 0) begin
      fail($sformatf("%0d slots of the workload have no single expected value", sb.slots_ambiguous));
    end
  endtask

  // relay latency for both receive word phases, at fill 0 and at the largest fills
  int latency_low[2][2];

  task automatic latency_trials(input int o, input int s, input int fills);
    longint t_rx;
    int phase_class;
    int latency;
    logic [31:0] header;
    logic [15:0] crc;
    for (int i = 0; i < 2; i++) begin
      latency_low[fills][i] = 1000;
    end
    // A trial takes 95 line cycles, one less than two design cycles at L = 24, so 2L trials put the
    // last word at every position of the design cycle whatever the clock periods.
    for (int trial = 0; trial < 2 * sb.cycle_len; trial++) begin
      line_cycles(trial == 0 ? 64 : 49);
      probe_value = src.random_slot();
      probe_port = o;
      probe_source = s;
      probe_time = -1;
      probe_rx_time = -1;
      probe_on = 1'b1;
      header = header_word(8'h37, 1);
      crc = crc16_word(crc16_word(crc16_word(CRC16_INIT, header), probe_value[63:32]), probe_value[31:0]);
      src.push_word(s, 1'b1, header);
      src.push_word(s, 1'b0, probe_value[63:32]);
      src.push_word(s, 1'b0, probe_value[31:0]);
      src.push_word(s, 1'b0, {16'h0, crc});
      line_cycles(46);
      t_rx = probe_rx_time;
      if (probe_time < 0 || t_rx < 0) begin
        fail($sformatf("latency trial %0d: slot never reaches output %0d", trial, o));
        continue;
      end
      latency = int'(probe_time - t_rx);
      phase_class = int'(wrap(t_rx - sb.phase, 2));
      $display("latency trial %0d (fills %0d): last word at %0d, phase %0d, first word out at %0d, %0d cycles",
               trial, fills * 2 * FILL_MAX, t_rx, phase_class, probe_time, latency);
      if (latency < latency_low[fills][phase_class]) begin
        latency_low[fills][phase_class] = latency;
      end
    end
    probe_on = 1'b0;
  endtask

  task automatic test_latency();
    int sources[$];
    int addresses[$];
    int o;
    int s;
    int worst;
    o = 5;
    s = 9;

    // an L that does not divide the old one, written just after entry 0, so that the first design
    // cycle of the new L can start at one time only
    wait_entry(2);
    set_cycle_len(24);
    if (!sb.phase_known) begin
      fail("bench: the change of L leaves more than one design-cycle phase");
    end
    plan_clear(o);
    for (int k = 0; k < 15; k++) begin
      sources.push_back(s);
      addresses.push_back(8'h37);
    end
    plan_frame(o, 1, 15, 8'h40, sources, addresses);
    load_plan(o, 24);
    port_ctrl(s, 1'b1, 1'b0, 0, 0);
    line_cycles(SETTLE_CYCLES + 4);
    src.push_frame(s, 8'h37, 1);
    line_cycles(40);
    port_ctrl(o, 1'b0, 1'b1, 0, 0);
    wait_tx_running(o);
    latency_trials(o, s, 0);

    tx_enable(o, 1'b0);
    tx_wait_stopped(o);
    rx_enable(s, 1'b0);
    rx_wait_stopped(s);
    ctrl_refused(s, 1'b1, 1'b0, FILL_MAX + 1, 0);
    ctrl_refused(o, 1'b0, 1'b1, 0, FILL_MAX + 1);
    port_ctrl(s, 1'b1, 1'b0, FILL_MAX, 0);
    port_ctrl(o, 1'b0, 1'b1, 0, FILL_MAX);
    wait_tx_running(o);
    latency_trials(o, s, 1);

    worst = 0;
    for (int i = 0; i < 2; i++) begin
      $display("phase %0d: latency %0d at fill 0, %0d at fills %0d and %0d", i, latency_low[0][i], latency_low[1][i],
               FILL_MAX, FILL_MAX);
      if (latency_low[0][i] > worst) begin
        worst = latency_low[0][i];
      end
      if (latency_low[1][i] != latency_low[0][i] + 4 * FILL_MAX) begin
        fail($sformatf("phase %0d: latency %0d at the largest fills, expected %0d", i, latency_low[1][i],
                       latency_low[0][i] + 4 * FILL_MAX));
      end
    end
    if (latency_low[0][0] == latency_low[0][1]) begin
      $display("note: both receive word phases give the same latency");
    end
    $display("FIGURE relay_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT) begin
      fail($sformatf("relay latency %0d cycles, above %0d", worst, LATENCY_LIMIT));
    end
    tx_enable(o, 1'b0);
    tx_wait_stopped(o);
    check_counters(o);
    check_counters(s);
  endtask

  // frames of 1, 4, 64 and 255 slots at L = 256 and L = 2, looped back to far-end receivers
  task automatic plan_sizes(input int o, ref int sizes[$], input int index_base);
    int sources[$];
    int addresses[$];
    int entry;
    int first;
    plan_clear(o);
    entry = 1;
    first = index_base;
    foreach (sizes[i]) begin
      sources.delete();
      addresses.delete();
      for (int k = 0; k < sizes[i]; k++) begin
        sources.push_back(4 + ((o + entry + k) % 4));
        addresses.push_back(((entry + k) * 7 + o) % 256);
      end
      plan_frame(o, entry, sizes[i], first, sources, addresses);
      entry += sizes[i] + 1;
      first = (first + 1) % 256;
    end
  endtask

  task automatic test_frames();
    int sizes[$];
    for (int s = 4; s < 8; s++) begin
      port_ctrl(s, 1'b1, 1'b0, 0, 0);
    end
    line_cycles(SETTLE_CYCLES + 4);
    src.push_frame(4, 1, 255);
    src.push_frame(4, 0, 1);
    src.preload(5, 0, 256, 64);
    src.preload(6, 0, 256, 4);
    src.preload(7, 0, 256, 1);
    wait_rx_drained();
    for (int s = 4; s < 8; s++) begin
      check_counters(s);
    end

    sizes = {255};
    plan_sizes(0, sizes, 8'h10);
    sizes = {64, 64, 64, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4};
    plan_sizes(1, sizes, 8'h20);
    sizes.delete();
    for (int i = 0; i < 127; i++) begin
      sizes.push_back(1);
    end
    plan_sizes(2, sizes, 8'h40);
    sizes = {64, 4, 1, 64, 4, 1, 64, 4, 1, 4, 4, 4, 4, 4, 4, 1, 1};
    plan_sizes(3, sizes, 8'h80);
    for (int o = 0; o < 4; o++) begin
      load_plan(o, 256);
    end
    for (int o = 0; o < 4; o++) begin
      loop_source[8 + o] = o;
      port_ctrl(8 + o, 1'b1, 1'b0, 0, 0);
    end
    line_cycles(SETTLE_CYCLES + 4);
    for (int o = 0; o < 4; o++) begin
      if (o == 3) begin
        ctrl_refused(o, 1'b0, 1'b1, 0, FILL_MAX + 1);
      end
      port_ctrl(o, 1'b0, 1'b1, 0, o == 3 ? FILL_MAX : 0);
    end
    for (int o = 0; o < 4; o++) begin
      wait_tx_running(o);
    end
    line_cycles(3 * 512);
    for (int o = 0; o < 4; o++) begin
      tx_enable(o, 1'b0);
    end
    for (int o = 0; o < 4; o++) begin
      tx_wait_stopped(o);
      check_counters(o);
    end
    line_cycles(40);
    for (int o = 0; o < 4; o++) begin
      check_counters(8 + o);
      clear_counters(8 + o);
      clear_counters(o);
    end

    // one-slot frames at L = 2 on every output
    set_cycle_len(2);
    for (int o = 0; o < PORTS; o++) begin
      plan[o][0] = entry_word(1'b0, 0, 0, 0, 1'b0, 1'b0, 0);
      plan[o][1] = entry_word(1'b1, 4 + (o % 4), 32 + 2 * (o % 4) + (o / 4) % 2, o, 1'b1, 1'b1, 1);
      load_plan(o, 2);
    end
    for (int o = 0; o < PORTS; o++) begin
      if (o < 8 || o >= 12) begin
        port_ctrl(o, ctrl_rx[o], 1'b1, 0, o % 5 == 4 ? FILL_MAX : 0);
      end else begin
        tx_enable(o, 1'b1);
      end
    end
    for (int o = 0; o < PORTS; o++) begin
      wait_tx_running(o);
    end
    line_cycles(400);
    for (int o = 0; o < PORTS; o++) begin
      tx_enable(o, 1'b0);
    end
    for (int o = 0; o < PORTS; o++) begin
      tx_wait_stopped(o);
    end
    line_cycles(40);
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
    end
  endtask

  // header, CRC-16, frame-mark, parity and schedule errors
  task automatic test_errors();
    int sources[$];
    int addresses[$];
    link_word_t words[$];
    logic [31:0] header;
    logic [23:0] fields;
    int last;
    int s;
    int o;
    s = 4;
    o = 0;

    port_ctrl(s, 1'b1, 1'b0, 0, 0);
    line_cycles(SETTLE_CYCLES + 4);
    src.push_frame(s, 0, 255);
    src.push_frame(s, 255, 1);
    plan_clear(o);
    for (int c = 1; c < 256; c++) begin
      sources.push_back(s);
      addresses.push_back(c - 1);
    end
    plan_frame(o, 1, 255, 0, sources, addresses);
    load_plan(o, 256);
    wait_rx_drained();
    port_ctrl(o, 1'b0, 1'b1, 0, 0);
    wait_tx_running(o);

    // single-bit errors at every header bit, each followed by a good frame elsewhere
    for (int b = 0; b < 32; b++) begin
      header = header_word(8'h10, 2) ^ (32'h1 << b);
      src.frame_words(header, 2, words);
      src.push_words(s, words);
      src.push_idle(s, 3);
      if (b % 4 == 3) begin
        src.push_frame(s, 8'hC0 + b, 1);
      end
    end

    // a count of zero and a wrong code, each under a good CRC-8
    fields = {HEADER_CODE, 8'h20, 8'h00};
    src.frame_words({fields, header_crc8(fields)}, 1, words);
    src.push_words(s, words);
    fields = {8'h5A, 8'h20, 8'h01};
    src.frame_words({fields, header_crc8(fields)}, 1, words);
    src.push_words(s, words);
    src.push_idle(s, 5);

    // CRC-16 errors: one bit low, the upper half set, a zero word
    src.frame_words(header_word(8'h50, 2), 2, words);
    last = words.size() - 1;
    words[last].data = words[last].data ^ 32'h1;
    src.push_words(s, words);
    src.frame_words(header_word(8'h52, 2), 2, words);
    last = words.size() - 1;
    words[last].data = words[last].data ^ 32'h0001_0000;
    src.push_words(s, words);
    src.frame_words(header_word(8'h54, 1), 1, words);
    last = words.size() - 1;
    if (words[last].data == 32'h0) begin
      words[last].data = 32'h1;
    end else begin
      words[last].data = 32'h0;
    end
    src.push_words(s, words);
    src.push_idle(s, 4);

    // frame marks in place of a low word, of a CRC word and of the first payload word
    src.frame_words(header_word(8'h60, 3), 3, words);
    words = words[0:3];
    src.push_words(s, words);
    src.push_frame(s, 8'h70, 1);
    src.frame_words(header_word(8'h64, 1), 1, words);
    words = words[0:2];
    src.push_words(s, words);
    src.push_frame(s, 8'h65, 1);
    src.frame_words(header_word(8'h68, 2), 2, words);
    words = words[0:0];
    src.push_words(s, words);
    src.push_frame(s, 8'h69, 1);
    src.push_idle(s, 4);

    wait_rx_drained();
    line_cycles(2 * 512);
    check_counters(s);
    tx_enable(o, 1'b0);
    tx_wait_stopped(o);
    check_counters(o);

    // parity and schedule errors, with the enable and disable far from the error entries so that
    // every count is exact, at an L that ends before the old one
    wait_entry(2);
    set_cycle_len(250);
    if (!sb.phase_known) begin
      fail("bench: the change of L leaves more than one design-cycle phase");
    end
    o = 1;
    plan_clear(o);
    plan[o][1] = entry_word(1'b1, s, 8'h11, 8'h20, 1'b1, 1'b0, 4);
    plan[o][2] = entry_word(1'b1, s, 8'h12, 8'h21, 1'b0, 1'b1, 0);
    plan[o][3] = entry_word(1'b1, s, 8'h13, 8'h22, 1'b0, 1'b0, 0) ^ 32'h0000_0100;
    plan[o][4] = entry_word(1'b1, s, 8'h14, 8'h23, 1'b0, 1'b0, 0);
    plan[o][6] = entry_word(1'b1, s, 8'h15, 8'h24, 1'b1, 1'b0, 3) ^ 32'h0000_0001;
    plan[o][7] = entry_word(1'b1, s, 8'h16, 8'h25, 1'b0, 1'b0, 0);
    plan[o][8] = entry_word(1'b1, s, 8'h17, 8'h26, 1'b0, 1'b1, 0);
    plan[o][10] = entry_word(1'b1, s, 8'h18, 8'h30, 1'b1, 1'b0, 2);
    plan[o][11] = entry_word(1'b1, s, 8'h19, 8'h31, 1'b0, 1'b1, 0);
    plan[o][12] = entry_word(1'b1, s, 8'h1A, 8'h32, 1'b0, 1'b0, 0);
    plan[o][13] = entry_word(1'b1, s, 8'h1B, 8'h40, 1'b1, 1'b0, 2);
    plan[o][14] = entry_word(1'b1, s, 8'h1C, 8'h41, 1'b0, 1'b1, 0);
    sources.delete();
    addresses.delete();
    for (int k = 0; k < 8; k++) begin
      sources.push_back(s);
      addresses.push_back(8'h30 + k);
    end
    plan_frame(o, 16, 8, 8'h50, sources, addresses);
    plan[o][30] = entry_word(1'b1, s, 8'h1D, 8'h60, 1'b1, 1'b1, 0);
    load_plan(o, 250);
    wait_entry(128);
    port_ctrl(o, 1'b0, 1'b1, 0, 0);
    wait_tx_running(o);
    line_cycles(8 * 500);
    wait_entry(128);
    tx_enable(o, 1'b0);
    tx_wait_stopped(o);
    check_counters(o);
    if (sb.count_min[o][CNT_PARITY] < 16 || sb.outside_parity[o] != 1 || sb.outside_schedule[o] != 2) begin
      fail("bench: the error schedule does not give the planned parity and schedule errors");
    end
    for (int k = CNT_PARITY; k <= CNT_SCHEDULE; k++) begin
      if (sb.count_min[o][k] != sb.count_max[o][k]) begin
        fail($sformatf("bench: %s of output %0d not exactly known", counter_name(k), o));
      end
    end
  endtask

  // waits for the cycle in which the given entry's first word is at the pins at fill 0
  task automatic wait_entry(input int entry);
    while (!sb.phase_known || sb.position(cyc + 1) != entry) begin
      @(negedge clk_line);
    end
  endtask

  function automatic longint common_divisor(input longint a, input longint b);
    while (b != 0) begin
      longint r;
      r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  // first header of one output from a given cycle on
  int header_watch_port = 0;
  longint header_watch_from = -1;
  longint header_seen_at = -1;

  always @(negedge clk_line) begin
    if (header_watch_from >= 0 && header_seen_at < 0 && cyc >= header_watch_from
        && tx_mark[header_watch_port] === 1'b1) begin
      header_seen_at = cyc;
    end
  end

  // The first entry that a transmitter uses after it starts opens no frame and counts no
  // schedule error, but its parity counts. In entries 0 to 127 free entries with bad parity
  // alternate with one-slot frames, so one parity error comes before the first frame whichever
  // entry the run starts on, and the rest of the design cycle is free. Every run starts and
  // stops far from the ends of that span, so each count is exact. Enables are taken on
  // clk_quarter edges, so runs start on entries of one parity, and the bad entries take the
  // odd positions for two runs and the even ones for two more.
  //
  // The runs start a whole number of design cycles and of pclk periods apart, so at the same phase
  // of every clock against the design cycle. A restart after a stop must then send its first header
  // as many cycles after its enable as the first start did.
  task automatic test_first_entry();
    int o;
    bit bad;
    longint line_ps;
    longint pclk_ps;
    longint repeat_cycles;
    longint anchor;
    longint started;
    int waited;
    int delay[4];
    longint design_cycle;
    o = 10;
    design_cycle = 2 * 250;

    line_ps = line_high_ps + line_low_ps;
    pclk_ps = longint'($rtoi(pclk_ns * 1000.0 + 0.5));
    repeat_cycles = pclk_ps / common_divisor(line_ps, pclk_ps);
    repeat_cycles = repeat_cycles * design_cycle / common_divisor(repeat_cycles, design_cycle);
    if (repeat_cycles > 20000) begin
      fail($sformatf("bench: the design cycle, clk_line and pclk repeat their phases only after %0d line cycles",
                     repeat_cycles));
      return;
    end

    wait_entry(2);
    set_cycle_len(250);
    if (!sb.phase_known) begin
      fail("bench: the change of L leaves more than one design-cycle phase");
    end
    plan_clear(o);
    load_plan(o, 250);

    for (int trial = 0; trial < 4; trial++) begin
      if (trial % 2 == 0) begin
        for (int e = 0; e < 128; e++) begin
          bad = (e % 2) != (trial / 2);
          if (bad) begin
            write_entry(o, e, entry_word(1'b0, 0, 0, 0, 1'b0, 1'b0, 0) ^ 32'h1);
          end else begin
            write_entry(o, e, entry_word(1'b1, 3, e, e, 1'b1, 1'b1, 1));
          end
        end
      end

      if (trial == 0) begin
        wait_entry(40);
        anchor = cyc;
      end else begin
        started = anchor + repeat_cycles * ((cyc - anchor) / repeat_cycles + 1);
        while (cyc < started) begin
          @(negedge clk_line);
        end
      end
      started = cyc;
      header_watch_port = o;
      header_seen_at = -1;
      header_watch_from = started;
      port_ctrl(o, 1'b0, 1'b1, 0, 0);
      waited = 0;
      while (header_seen_at < 0 && waited < 1000) begin
        @(negedge clk_line);
        waited++;
      end
      header_watch_from = -1;
      delay[trial] = int'(header_seen_at - started);
      if (trial % 2 == 1 && delay[trial] != delay[trial - 1]) begin
        fail($sformatf("transmitter %0d: first header %0d cycles after the enable, %0d in the run before at the same clock phases",
                       o, delay[trial], delay[trial - 1]));
      end

      wait_entry(128);
      tx_enable(o, 1'b0);
      tx_wait_stopped(o);
      check_counters(o);
      for (int k = CNT_PARITY; k <= CNT_SCHEDULE; k++) begin
        if (sb.count_min[o][k] != sb.count_max[o][k]) begin
          fail($sformatf("bench: %s of output %0d not exactly known", counter_name(k), o));
        end
      end
    end
  endtask

  // bank conflicts: shared addresses, different addresses, a disabled winner
  task automatic test_conflicts();
    int sources[$];
    int addresses[$];
    int a;
    set_cycle_len(16);
    port_ctrl(3, 1'b1, 1'b0, 0, 0);
    port_ctrl(5, 1'b1, 1'b0, FILL_MAX, 0);
    line_cycles(SETTLE_CYCLES + 4);
    src.preload(3, 0, 64, 64);
    src.preload(5, 0, 64, 32);
    for (int o = 0; o < 8; o++) begin
      plan_clear(o);
    end
    for (int c = 1; c < 16; c++) begin
      a = 2 * c;
      plan[0][c] = entry_word(1'b1, 3, a, c - 1, c == 1, c == 15, c == 1 ? 15 : 0);
      plan[1][c] = entry_word(1'b1, 3, c % 3 == 0 ? a : a + 2, 8'h10 + c - 1, c == 1, c == 15, c == 1 ? 15 : 0);
      plan[2][c] = entry_word(1'b1, 3, a, 8'h20 + c - 1, c == 1, c == 15, c == 1 ? 15 : 0);
      plan[3][c] = entry_word(1'b1, 3, a + 1, 8'h30 + c - 1, c == 1, c == 15, c == 1 ? 15 : 0);
      plan[4][c] = entry_word(1'b1, 5, a + 1, 8'h40 + c - 1, c == 1, c == 15, c == 1 ? 15 : 0);
      plan[5][c] = entry_word(1'b1, 5, a + 3, 8'h50 + c - 1, c == 1, c == 15, c == 1 ? 15 : 0);
      plan[6][c] = entry_word(1'b1, 5, c % 2 == 0 ? a + 3 : a + 1, 8'h60 + c - 1, c == 1, c == 15, c == 1 ? 15 : 0);
      plan[7][c] = entry_word(1'b1, c % 4 == 0 ? 5 : 3, a + 5, 8'h70 + c - 1, c == 1, c == 15, c == 1 ? 15 : 0);
    end
    for (int o = 0; o < 8; o++) begin
      load_plan(o, 16);
    end
    wait_rx_drained();
    for (int o = 0; o < 8; o++) begin
      if (o == 6) begin
        ctrl_refused(o, ctrl_rx[o], 1'b1, ctrl_rx_fill[o], FILL_MAX + 1);
      end
      port_ctrl(o, ctrl_rx[o], 1'b1, ctrl_rx_fill[o], o == 1 || o == 6 ? FILL_MAX : 0);
    end
    for (int o = 0; o < 8; o++) begin
      wait_tx_running(o);
    end
    line_cycles(4 * 32);

    // without output 0 the next requester wins
    tx_enable(0, 1'b0);
    tx_wait_stopped(0);
    line_cycles(6 * 32);
    for (int o = 1; o < 8; o++) begin
      tx_enable(o, 1'b0);
    end
    for (int o = 1; o < 8; o++) begin
      tx_wait_stopped(o);
    end
    for (int o = 0; o < 8; o++) begin
      check_counters(o);
    end
    if (sb.count_min[1][CNT_CONFLICT] == 0 || sb.count_min[2][CNT_CONFLICT] == 0 || sb.count_min[7][CNT_CONFLICT] == 0) begin
      fail("bench: the conflict schedule gives no certain conflicts");
    end
  endtask

  // every port at once: reads at the visibility limit of each receiver's writes, errors on every link
  // and in every schedule, then every output asking one bank for different slots
  task automatic test_fabric();
    int sources[$];
    int addresses[$];
    link_word_t words[$];
    logic [31:0] header;
    int last;
    int source;
    int bank;
    int row;
    int starts[$];
    int sizes[$];

    set_cycle_len(16);
    for (int p = 0; p < PORTS; p++) begin
      port_ctrl(p, 1'b1, 1'b0, 0, 0);
    end
    line_cycles(SETTLE_CYCLES + 4);

    // slots 0 to 47 for the bank sweep, then a header, a CRC-16 and a frame-mark error on each link,
    // then one-slot frames at 0x80 + p, five to seven words apart, so that each receive FIFO entry
    // takes writes in both clk_half phases
    for (int p = 0; p < PORTS; p++) begin
      src.push_frame(p, 0, 48);
      for (int k = 0; k < 8; k++) begin
        src.push_frame(p, $urandom_range(8'hC0, 8'hFF), $urandom_range(1, 3));
      end
      header = header_word(8'h40 + p, 2) ^ (32'h1 << (p % 8));
      src.frame_words(header, 2, words);
      src.push_words(p, words);
      src.frame_words(header_word(8'h50 + p, 2), 2, words);
      last = words.size() - 1;
      words[last].data = words[last].data ^ (32'h1 << p);
      src.push_words(p, words);
      src.frame_words(header_word(8'h60 + p, 3), 3, words);
      words = words[0:4];
      src.push_words(p, words);
      src.stream(p, 8'h80 + p, 1, 0, 1, 8'h80 + p, 8'h80 + p);
      src.stream_spread[p] = 2;
    end

    // output o reads source o + 5 in four frames of random first index, with a bad-parity entry, a free
    // entry and a wrong frame-end bit inside frames, and a bad-parity entry outside
    for (int o = 0; o < PORTS; o++) begin
      source = (o + 5) % PORTS;
      plan_clear(o);
      starts = {1, 5, 10, 13};
      sizes = {3, 4, 2, 1};
      foreach (starts[f]) begin
        sources.delete();
        addresses.delete();
        for (int k = 0; k < sizes[f]; k++) begin
          sources.push_back(source);
          addresses.push_back(8'h80 + source);
        end
        plan_frame(o, starts[f], sizes[f], $urandom_range(0, 255), sources, addresses);
      end
      starts = {3, 7, 8};
      plan[o][starts[o % 3]] = plan[o][starts[o % 3]] ^ 32'h0000_0100;
      starts = {6, 2, 7};
      plan[o][starts[o % 3]] = entry_word(1'b0, source, 8'h80 + source, 0, 1'b0, 1'b0, 0);
      plan[o][10] = plan[o][10] ^ 32'h0000_0201;
      plan[o][15] = entry_word(1'b0, 0, 0, 0, 1'b0, 1'b0, 0) ^ 32'h0000_0001;
      load_plan(o, 16);
    end
    for (int o = 0; o < PORTS; o++) begin
      tx_enable(o, 1'b1);
    end
    for (int o = 0; o < PORTS; o++) begin
      wait_tx_running(o);
    end
    line_cycles(8 * 32);
    for (int o = 0; o < PORTS; o++) begin
      tx_enable(o, 1'b0);
    end
    for (int o = 0; o < PORTS; o++) begin
      tx_wait_stopped(o);
    end
    for (int p = 0; p < PORTS; p++) begin
      src.stream_on[p] = 1'b0;
    end
    wait_rx_drained();
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
      if (sb.count_min[p][CNT_HEADER] != 1 || sb.count_min[p][CNT_CRC] != 1 || sb.count_min[p][CNT_FRAME] != 1
          || sb.count_min[p][CNT_PARITY] == 0) begin
        fail($sformatf("bench: port %0d misses one of its planned errors", p));
      end
      clear_counters(p);
    end

    // bank b is read by every output at entry b + 1, at different rows in odd entries and in pairs
    // of outputs in even entries
    set_cycle_len(34);
    for (int o = 0; o < PORTS; o++) begin
      plan_clear(o);
      sources.delete();
      addresses.delete();
      for (int c = 1; c <= 32; c++) begin
        bank = c - 1;
        row = ((c % 2 == 1 ? o : o % 8) + c) % 24;
        sources.push_back(bank / 2);
        addresses.push_back(2 * row + bank % 2);
      end
      plan_frame(o, 1, 32, 8'h20 * (o % 8), sources, addresses);
      load_plan(o, 34);
    end
    for (int o = 0; o < PORTS; o++) begin
      tx_enable(o, 1'b1);
    end
    for (int o = 0; o < PORTS; o++) begin
      wait_tx_running(o);
    end
    line_cycles(4 * 68);
    for (int o = 0; o < PORTS; o++) begin
      tx_enable(o, 1'b0);
    end
    for (int o = 0; o < PORTS; o++) begin
      tx_wait_stopped(o);
    end
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
    end
    if (sb.count_min[15][CNT_CONFLICT] == 0 || sb.count_max[0][CNT_CONFLICT] != 0) begin
      fail("bench: the bank sweep does not give the planned conflicts");
    end

    // every receiver disabled in a long frame finishes it, CRC check included
    for (int p = 0; p < PORTS; p++) begin
      clear_counters(p);
      src.frame_words(header_word(8'hC0, 120), 120, words);
      if (p % 2 == 1) begin
        last = words.size() - 1;
        words[last].data = words[last].data ^ 32'h0000_8000;
      end
      src.push_words(p, words);
      line_cycles(12);
      rx_enable(p, 1'b0);
    end
    for (int p = 0; p < PORTS; p++) begin
      rx_wait_stopped(p);
    end
    wait_rx_drained();
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
      if (sb.count_min[p][CNT_RX_SLOTS] != 120 || sb.count_min[p][CNT_CRC] != p % 2) begin
        fail($sformatf("bench: receiver %0d was not disabled inside its last frame", p));
      end
    end
  endtask

  // schedule access over APB, refused writes and unmapped addresses
  task automatic test_schedule();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] random_entries[256];
    int sources[$];
    int addresses[$];
    int entries[$];

    apb_expect(ADDR_ID, BLOCK_ID);
    apb_expect(ADDR_ID | 16'h3, BLOCK_ID);
    apb_expect(ADDR_CYCLE_LEN, 32'd256);
    apb_expect(ADDR_CYCLE_LEN | 16'h2, 32'd256);
    apb_expect(ADDR_STATUS, 32'h3, 32'h3);

    // a whole schedule, then a few entries of every port
    for (int e = 0; e < 256; e++) begin
      random_entries[e] = $urandom();
      write_entry(3, e, random_entries[e]);
    end
    for (int e = 0; e < 256; e++) begin
      apb_expect(entry_address(3, e), random_entries[e]);
    end
    for (int p = 0; p < PORTS; p++) begin
      entries = {p, 255 - p, 128 + p, 64};
      foreach (entries[i]) begin
        value = $urandom();
        write_entry(p, entries[i], value);
        apb_expect(entry_address(p, entries[i]) | 16'(i % 4), value);
      end
    end

    // L refusals while stopped
    apb_write(ADDR_CYCLE_LEN, 32'd7, 1'b1);
    apb_write(ADDR_CYCLE_LEN, 32'd0, 1'b1);
    apb_write(ADDR_CYCLE_LEN, 32'd1, 1'b1);
    apb_write(ADDR_CYCLE_LEN, 32'd258, 1'b1);
    apb_write(ADDR_CYCLE_LEN, 32'd257, 1'b1);
    apb_expect(ADDR_CYCLE_LEN, 32'd256);
    set_cycle_len(2);
    apb_expect(ADDR_CYCLE_LEN, 32'd2);
    set_cycle_len(8);
    apb_expect(ADDR_CYCLE_LEN, 32'd8);

    // a stopped port takes an enable and a new fill in one write
    apb_write(port_address(8, PORT_CTRL), ctrl_word(1'b1, 1'b0, FILL_MAX, FILL_MAX));
    apb_expect(port_address(8, PORT_CTRL), ctrl_word(1'b1, 1'b0, FILL_MAX, FILL_MAX));
    ctrl_rx[8] = 1'b1;
    ctrl_rx_fill[8] = FILL_MAX;
    ctrl_tx_fill[8] = FILL_MAX;
    sb.rx_mode[8] = PORT_RUN;
    sb.rx_fill[8] = FILL_MAX;
    sb.tx_fill[8] = FILL_MAX;

    // every fill above DEPTH - 2 is refused with its enables, on a stopped and on a running side
    for (int f = FILL_MAX + 1; f < 8; f++) begin
      ctrl_refused(10, 1'b1, 1'b0, f, 0);
      ctrl_refused(10, 1'b0, 1'b1, 0, f);
      ctrl_refused(11 + f % 2, f % 2, 1'b0, f, f);
      ctrl_refused(8, 1'b1, 1'b0, f, FILL_MAX);
      ctrl_refused(8, 1'b1, 1'b0, FILL_MAX, f);
    end

    // a running port refuses its schedule, L and fill changes
    port_ctrl(5, 1'b1, 1'b0, 0, 0);
    line_cycles(SETTLE_CYCLES + 4);
    src.preload(5, 0, 8, 8);
    for (int o = 5; o < 7; o++) begin
      plan_clear(o);
      sources = {5, 5, 5, 5, 5, 5};
      addresses = {0, 1, 2, 3, 4, 5};
      plan_frame(o, 1, 6, 8'h10 * o, sources, addresses);
      load_plan(o, 8);
    end
    wait_rx_drained();
    port_ctrl(5, 1'b1, 1'b1, 0, 0);
    wait_tx_running(5);
    apb_write(entry_address(5, 2), 32'h1234_5678, 1'b1);
    apb_read(entry_address(5, 2), data, 1'b1);
    apb_write(ADDR_CYCLE_LEN, 32'd16, 1'b1);
    apb_write(port_address(5, PORT_CTRL), ctrl_word(1'b1, 1'b1, 1, 0), 1'b1);
    apb_write(port_address(5, PORT_CTRL), ctrl_word(1'b1, 1'b1, 0, 1), 1'b1);
    apb_write(port_address(5, PORT_CTRL), ctrl_word(1'b0, 1'b1, 2, 0), 1'b1);
    apb_write(port_address(7, PORT_CTRL), ctrl_word(1'b0, 1'b0, FILL_MAX + 1, 0), 1'b1);
    apb_write(port_address(7, PORT_CTRL), ctrl_word(1'b0, 1'b0, 0, 7), 1'b1);
    apb_expect(port_address(5, PORT_CTRL), ctrl_word(1'b1, 1'b1, 0, 0));
    apb_expect(port_address(7, PORT_CTRL), 32'h0);
    apb_expect(ADDR_CYCLE_LEN, 32'd8);
    apb_expect(ADDR_STATUS, 32'h1, 32'h3);
    apb_expect(port_address(5, PORT_STATUS), 32'h3, 32'h3);

    // a schedule write right after an enable is refused
    tx_enable(6, 1'b1);
    apb_write(entry_address(6, 3), 32'h0BAD_0BAD, 1'b1);
    wait_tx_running(6);
    apb_write(port_address(7, PORT_CTRL), ctrl_word(1'b0, 1'b0, FILL_MAX, FILL_MAX));
    ctrl_rx_fill[7] = FILL_MAX;
    ctrl_tx_fill[7] = FILL_MAX;
    apb_expect(port_address(7, PORT_CTRL), ctrl_word(1'b0, 1'b0, FILL_MAX, FILL_MAX));

    tx_enable(5, 1'b0);
    tx_enable(6, 1'b0);
    tx_wait_stopped(5);
    tx_wait_stopped(6);
    apb_expect(entry_address(5, 2), plan[5][2]);
    apb_expect(entry_address(6, 3), plan[6][3]);
    check_counters(5);
    check_counters(6);

    // read-only registers and unlisted bits
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_write(ADDR_STATUS, 32'h0, 1'b1);
    apb_write(port_address(9, PORT_STATUS), 32'hFFFF_FFFF, 1'b1);
    apb_expect(ADDR_ID, BLOCK_ID);
    apb_write(ADDR_CYCLE_LEN, 32'h8000_FE10);
    apb_expect(ADDR_CYCLE_LEN, 32'd16);
    set_cycle_len(8);
    apb_write(port_address(9, PORT_CTRL), 32'hFFFF_F08C);
    apb_expect(port_address(9, PORT_CTRL), 32'h0);

    // unmapped addresses
    entries = {16'h000C, 16'h0010, 16'h00FC, 16'h012C, 16'h013C, 16'h04FC, 16'h0500, 16'h3FFC, 16'h8000, 16'hFFFC};
    foreach (entries[i]) begin
      apb_read(16'(entries[i]), data, 1'b1);
      apb_write(16'(entries[i]), 32'hFFFF_FFFF, 1'b1);
    end
    apb_expect(ADDR_ID, BLOCK_ID);
  endtask

  // enables at every word position, re-enable mid-frame, presetn at every word position
  function automatic int frame_position(input longint reference);
    return int'(wrap(cyc - reference, 8));
  endfunction

  task automatic wait_position(input longint reference, input int position);
    int tries;
    tries = 0;
    @(negedge pclk);
    while (frame_position(reference) != position && tries < 64) begin
      @(negedge pclk);
      tries++;
    end
    apb_free_at = $realtime;
  endtask

  task automatic test_enables();
    int sources[$];
    int addresses[$];
    longint rx_reference;
    longint tx_reference;
    logic [31:0] data;

    set_cycle_len(16);
    port_ctrl(2, 1'b1, 1'b0, 0, 0);
    port_ctrl(1, 1'b1, 1'b0, 0, 0);
    port_ctrl(3, 1'b1, 1'b0, 0, 0);
    line_cycles(SETTLE_CYCLES + 4);

    // running bits of every port, receivers 1 to 3 alone enabled
    for (int p = 0; p < PORTS; p++) begin
      apb_expect(port_address(p, PORT_STATUS), (p >= 1 && p <= 3) ? 32'h1 : 32'h0, 32'h3);
    end

    src.preload(2, 0, 32, 32);
    src.preload(1, 0, 32, 32);
    src.preload(1, 8'h40, 16, 16);
    src.preload(3, 8'h18, 24, 24);

    // output 0 sends four 3-slot frames per design cycle into receiver 1
    plan_clear(0);
    for (int f = 0; f < 4; f++) begin
      sources = {2, 2, 2};
      addresses = {3 * f, 3 * f + 1, 3 * f + 2};
      plan_frame(0, 4 * f + 1, 3, 8'h40 + 3 * f, sources, addresses);
    end
    load_plan(0, 16);

    // output 4 reads receiver 1's buffer, output 7 reads around receiver 3's frames
    plan_clear(4);
    sources = {1, 1, 1, 1, 1, 1, 1, 2, 2, 2, 2, 2, 2, 2};
    addresses = {8'h40, 8'h41, 8'h42, 8'h43, 8'h44, 8'h45, 8'h4B, 0, 1, 2, 3, 4, 5, 6};
    plan_frame(4, 1, 14, 8'h90, sources, addresses);
    load_plan(4, 16);
    plan_clear(7);
    sources = {3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3};
    addresses = {8'h1F, 8'h20, 8'h21, 8'h22, 8'h23, 8'h24, 8'h25, 8'h26, 8'h27, 8'h28, 8'h29, 8'h2A, 8'h2B, 8'h2C};
    plan_frame(7, 1, 14, 8'hA0, sources, addresses);
    load_plan(7, 16);
    wait_rx_drained();

    loop_source[1] = 0;
    rx_reference = cyc + 1;
    src.stream(3, 8'h20, 3, 3, 0, 8'h20, 8'h29);
    line_cycles(3 * 16);
    port_ctrl(0, 1'b0, 1'b1, 0, 0);
    ctrl_refused(4, 1'b0, 1'b1, 0, FILL_MAX + 2);
    port_ctrl(4, 1'b0, 1'b1, 0, FILL_MAX);
    port_ctrl(7, 1'b0, 1'b1, 0, 0);
    wait_tx_running(0);
    wait_tx_running(4);
    wait_tx_running(7);
    tx_reference = wrap(sb.phase + 1, 8);

    // transmit enable cleared and set at every word position
    for (int k = 0; k < 8; k++) begin
      wait_position(tx_reference, k);
      tx_enable(0, 1'b0);
      tx_wait_stopped(0);
      line_cycles(8);
      wait_position(tx_reference, (k + 3) % 8);
      tx_enable(0, 1'b1);
      wait_tx_running(0);
    end

    // receive enable cleared at every word position and set again in mid frame
    for (int k = 0; k < 8; k++) begin
      wait_position(tx_reference + 1, k);
      rx_enable(1, 1'b0);
      rx_wait_stopped(1);
      line_cycles(20);
      wait_position(tx_reference + 1, (k + 5) % 8);
      rx_enable(1, 1'b1);
      wait_position(rx_reference, k);
      rx_enable(3, 1'b0);
      rx_wait_stopped(3);
      line_cycles(20);
      wait_position(rx_reference, (k + 5) % 8);
      rx_enable(3, 1'b1);
      line_cycles(SETTLE_CYCLES);
    end
    line_cycles(64);

    // presetn asserted at every word position clears every enable
    for (int k = 0; k < 8; k++) begin
      while (frame_position(tx_reference) != k) begin
        @(negedge clk_line);
      end
      #0.05;
      presetn = 1'b0;
      presetn_asserted();
      repeat (2) @(posedge pclk);
      @(negedge pclk);
      presetn = 1'b1;
      presetn_released();
      apb_expect(port_address(4, PORT_CTRL), ctrl_word(1'b0, 1'b0, 0, FILL_MAX));
      apb_expect(ADDR_CYCLE_LEN, 32'd16);
      foreach (sb.tx_mode[p]) begin
        if (sb.tx_mode[p] != PORT_OFF) begin
          tx_wait_stopped(p);
        end
      end
      rx_wait_stopped(1);
      rx_wait_stopped(3);
      port_ctrl(1, 1'b1, 1'b0, 0, 0);
      port_ctrl(3, 1'b1, 1'b0, 0, 0);
      port_ctrl(0, 1'b0, 1'b1, 0, 0);
      port_ctrl(4, 1'b0, 1'b1, 0, FILL_MAX);
      port_ctrl(7, 1'b0, 1'b1, 0, 0);
      wait_tx_running(0);
      line_cycles(16);
    end

    src.stream_on[3] = 1'b0;
    for (int o = 0; o < 8; o++) begin
      if (ctrl_tx[o]) begin
        tx_enable(o, 1'b0);
      end
    end
    for (int o = 0; o < 8; o++) begin
      if (sb.tx_mode[o] != PORT_OFF) begin
        tx_wait_stopped(o);
      end
    end
    wait_rx_drained();
    check_counters(0);
    check_counters(1);
    check_counters(3);
    check_counters(4);
    check_counters(7);
    apb_read(counter_address(3, CNT_RX_SLOTS), data);
    if (data % 3 != 0) begin
      fail($sformatf("receiver 3 wrote %0d slots, not whole 3-slot frames", data));
    end
  endtask

  // resets alone and together, in traffic and at their minimum lengths
  task automatic line_reset_pulse(input real length_ns);
    line_rst_n = 1'b0;
    sb.now = cyc;
    sb.line_reset(cyc);
    if (sb.verbose) begin
      $display("%0d: line_rst_n asserted at %0t", cyc, $realtime);
    end
    for (int p = 0; p < PORTS; p++) begin
      ctrl_rx[p] = 1'b0;
      ctrl_tx[p] = 1'b0;
      ctrl_rx_fill[p] = 0;
      ctrl_tx_fill[p] = 0;
      rx_settle_at[p] = -1;
    end
    #(length_ns + 0.001);
    line_rst_n = 1'b1;
    sb.line_released(cyc, near_rising_edge());
  endtask

  // presetn clears every enable while it is low, so every running side stops at its next frame boundary
  function automatic void presetn_asserted();
    for (int p = 0; p < PORTS; p++) begin
      if (ctrl_rx[p]) begin
        sb.rx_mode[p] = PORT_STOPPING;
        rx_settle_mode[p] = PORT_OFF;
        rx_settle_at[p] = cyc + 64;
      end
      if (ctrl_tx[p]) begin
        sb.tx_mode[p] = PORT_STOPPING;
        sb.disable_low[p] = cyc;
        sb.disable_high[p] = cyc + 1000;
      end
    end
  endfunction

  function automatic void presetn_released();
    for (int p = 0; p < PORTS; p++) begin
      if (ctrl_tx[p]) begin
        sb.disable_high[p] = cyc;
      end
      ctrl_rx[p] = 1'b0;
      ctrl_tx[p] = 1'b0;
    end
    apb_wait_allowed = APB_WAIT_AFTER_PRESETN;
  endfunction

  task automatic presetn_pulse(input real length_ns);
    presetn = 1'b0;
    presetn_asserted();
    #(length_ns + 0.001);
    presetn = 1'b1;
    presetn_released();
  endtask

  int entries_to_check[$];

  task automatic check_reset_state(input int length);
    apb_expect(ADDR_CYCLE_LEN, 32'(length));
    apb_expect(ADDR_STATUS, 32'h3, 32'h3);
    foreach (entries_to_check[i]) begin
      apb_expect(port_address(entries_to_check[i], PORT_CTRL), 32'h0);
      apb_expect(port_address(entries_to_check[i], PORT_STATUS), 32'h0, 32'h7);
    end
  endtask

  // every output sends 15-slot frames from receiver 2, so that a reset finds every transmitter in a frame
  bit resets_loaded = 1'b0;

  task automatic resets_traffic_setup();
    int sources[$];
    int addresses[$];
    set_cycle_len(16);
    port_ctrl(2, 1'b1, 1'b0, 0, 0);
    line_cycles(SETTLE_CYCLES + 4);
    src.preload(2, 0, 48, 16);
    for (int k = 0; k < 15; k++) begin
      sources.push_back(2);
      addresses.push_back(k < 8 ? k : 16 + k);
    end
    for (int o = 0; o < PORTS; o++) begin
      plan_clear(o);
      plan_frame(o, 1, 15, 8'h55 + o, sources, addresses);
      if (!resets_loaded) begin
        load_plan(o, 16);
      end
    end
    resets_loaded = 1'b1;
    wait_rx_drained();
    src.stream(2, 16, 4, 4, 3, 16, 28);
    for (int o = 0; o < PORTS; o++) begin
      port_ctrl(o, 1'b0, 1'b1, 0, 0);
    end
    for (int o = 0; o < PORTS; o++) begin
      wait_tx_running(o);
    end
    line_cycles(100 + $urandom_range(0, 40));
  endtask

  task automatic stop_outputs();
    for (int o = 0; o < PORTS; o++) begin
      if (ctrl_tx[o]) begin
        tx_enable(o, 1'b0);
      end
    end
    for (int o = 0; o < PORTS; o++) begin
      if (sb.tx_mode[o] != PORT_OFF) begin
        tx_wait_stopped(o);
      end
    end
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int kind;
    real offset;
    int port;
    int entry;

    // every counter and control register at its reset value
    entries_to_check = {0, 7, 15};
    check_reset_state(256);
    for (int p = 0; p < PORTS; p++) begin
      apb_expect(counter_address(p, (p * 5) % COUNTERS), 32'h0);
    end
    for (int k = 0; k < COUNTERS; k++) begin
      apb_expect(counter_address(15, k), 32'h0);
    end

    // in a long line reset every access but ID ends with pslverr, reads zero and changes nothing
    write_entry(12, 5, 32'h1357_9BDF);
    fork
      line_reset_pulse(900.0);
      begin
        line_cycles(13);
        apb_write(port_address(3, PORT_CTRL), ctrl_word(1'b1, 1'b1, 0, 0), 1'b1);
        apb_write(entry_address(12, 5), 32'h0, 1'b1);
        apb_write(ADDR_CYCLE_LEN, 32'd8, 1'b1);
        apb_read(ADDR_CYCLE_LEN, data, 1'b1);
        apb_read(ADDR_STATUS, data, 1'b1);
        apb_read(entry_address(12, 5), data, 1'b1);
        apb_read(counter_address(3, CNT_TX_FRAMES), data, 1'b1);
        apb_read(port_address(3, PORT_STATUS), data, 1'b1);
        apb_expect(ADDR_ID, BLOCK_ID);
      end
    join
    wait_ready();
    apb_expect(port_address(3, PORT_CTRL), 32'h0);
    apb_expect(entry_address(12, 5), 32'h1357_9BDF);
    apb_expect(ADDR_CYCLE_LEN, 32'd256);

    // line reset alone in traffic, a schedule write in the first pclk cycle after it
    resets_traffic_setup();
    old_value = plan[0][3];
    @(negedge clk_line);
    #($urandom_range(0, 600) * 0.001);
    line_reset_pulse(4 * line_ns + $urandom_range(0, 4000) * 0.001);
    new_value = entry_word(1'b1, 2, 3, 8'h57, 1'b0, 1'b0, 0);
    apb_free_at = -1.0;
    @(posedge pclk);
    apb_transfer(1'b1, entry_address(0, 3), new_value, rdata, error, aborted);
    wait_ready();
    apb_read(entry_address(0, 3), data);
    if (!error && data !== new_value) begin
      fail($sformatf("schedule write accepted after the line reset, entry reads %h", data));
    end
    if (error && data !== old_value) begin
      fail($sformatf("schedule write refused after the line reset, entry reads %h, not %h", data, old_value));
    end
    write_entry(0, 3, old_value);
    entries_to_check = {0, 2};
    check_reset_state(256);
    for (int k = 0; k < COUNTERS; k++) begin
      apb_expect(counter_address(2, k), 32'h0);
    end
    for (int e = 0; e < 16; e++) begin
      apb_expect(entry_address(0, e), plan[0][e]);
    end
    src.stream_on[2] = 1'b0;
    wait_rx_drained();

    // frames again from the kept buffer and schedule
    set_cycle_len(16);
    port_ctrl(0, 1'b0, 1'b1, 0, 0);
    wait_tx_running(0);
    line_cycles(64);
    tx_enable(0, 1'b0);
    tx_wait_stopped(0);
    resets_traffic_setup();

    // presetn alone in traffic, with a read in flight, and a read in the first pclk cycle after it
    fork
      begin
        apb_transfer(1'b0, ADDR_CYCLE_LEN, 32'h0, rdata, error, aborted);
      end
      begin
        repeat ($urandom_range(1, 3)) @(posedge pclk);
        #($urandom_range(0, 9000) * 0.001);
        presetn_pulse(2 * pclk_ns + $urandom_range(0, 5000) * 0.001);
      end
    join
    apb_free_at = -1.0;
    @(posedge pclk);
    apb_transfer(1'b0, ADDR_CYCLE_LEN, 32'h0, rdata, error, aborted);
    if (error || aborted || rdata !== 32'd16) begin
      fail($sformatf("CYCLE_LEN read in the first cycle after presetn: pslverr %b, reads %0d, expected 16", error, rdata));
    end
    apb_expect(ADDR_CYCLE_LEN, 32'd16);
    apb_expect(port_address(0, PORT_CTRL), 32'h0);
    apb_expect(port_address(2, PORT_CTRL), 32'h0);
    stop_outputs();
    rx_wait_stopped(2);
    src.stream_on[2] = 1'b0;
    wait_rx_drained();
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
    end
    port_ctrl(2, 1'b1, 1'b0, 0, 0);
    port_ctrl(0, 1'b0, 1'b1, 0, 0);
    wait_tx_running(0);

    // trace reset alone in traffic
    @(negedge clk_trc);
    #($urandom_range(0, 990) * 0.001);
    trc_rst_n = 1'b0;
    #(3 * trc_ns + $urandom_range(0, 3000) * 0.001);
    trc_rst_n = 1'b1;
    line_cycles(30);
    tx_enable(0, 1'b0);
    tx_wait_stopped(0);
    rx_enable(2, 1'b0);
    rx_wait_stopped(2);
    check_counters(0);

    // minimum-length resets at 613 ps steps across a schedule write in flight
    for (int p = 9; p < 12; p++) begin
      for (int e = 0; e < 16; e++) begin
        write_entry(p, e, 32'h0);
      end
    end
    for (int i = 0; i < 133; i++) begin
      kind = i % 8;
      port = 9 + (i % 3);
      entry = i % 16;
      apb_read(entry_address(port, entry), old_value);
      new_value = $urandom();
      offset = i * 0.613;
      fork
        begin
          apb_transfer(1'b1, entry_address(port, entry), new_value, rdata, error, aborted);
        end
        begin
          #(offset);
          if (kind == 7) begin
            fork
              line_reset_pulse(4 * line_ns);
              presetn_pulse(2 * pclk_ns);
              begin
                trc_rst_n = 1'b0;
                #(3 * trc_ns + 0.001);
                trc_rst_n = 1'b1;
              end
            join
          end else if (kind == 3) begin
            presetn_pulse(2 * pclk_ns);
          end else if (kind == 5) begin
            trc_rst_n = 1'b0;
            #(3 * trc_ns + 0.001);
            trc_rst_n = 1'b1;
          end else begin
            line_reset_pulse(4 * line_ns);
          end
        end
      join
      apb_free_at = -1.0;
      if (kind == 7 || kind == 3 || kind == 5) begin
        line_cycles(4);
      end
      wait_ready();
      apb_read(entry_address(port, entry), data);
      if (!error && !aborted && data !== new_value) begin
        fail($sformatf("reset step %0d: schedule write ended without error, entry reads %h, not %h", i, data, new_value));
      end
      if ((error || aborted) && data !== new_value && data !== old_value) begin
        fail($sformatf("reset step %0d: entry reads %h, neither old %h nor new %h", i, data, old_value, new_value));
      end
      if (kind == 0 || kind == 7) begin
        apb_expect(ADDR_CYCLE_LEN, 32'd256);
      end
    end
    entries_to_check = {0, 9, 10, 11};
    check_reset_state(256);
  endtask

  // run

  initial begin : main
    sb = new();
    src = new();
    for (int p = 0; p < PORTS; p++) begin
      loop_source[p] = -1;
      loop_word[p] = '0;
      rx_settle_at[p] = -1;
      rx_settle_mode[p] = PORT_OFF;
      ctrl_rx[p] = 1'b0;
      ctrl_tx[p] = 1'b0;
      ctrl_rx_fill[p] = 0;
      ctrl_tx_fill[p] = 0;
    end
    for (int i = 0; i < 3; i++) begin
      trace_sent[i] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end else begin
      void'($urandom(1));
    end
    sb.verbose = $test$plusargs("verbose");
    $display("test %s, seed %0d", test_name, seed);
    wait (clocks_ready);

    if (test_name == "resets") begin
      power_up(4, 2, 3);
    end else begin
      power_up(8, 2, 4);
    end

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "frames": test_frames();
      "errors": test_errors();
      "conflicts": test_conflicts();
      "schedule": test_schedule();
      "fabric": test_fabric();
      "enables": test_enables();
      "resets": test_resets();
      "first_entry": test_first_entry();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  initial begin : watchdog
    wait (clocks_ready);
    #(2_000_000.0);
    fail("watchdog: the test did not finish in 2 ms");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
