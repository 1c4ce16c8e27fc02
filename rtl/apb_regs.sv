module apb_regs #(
  parameter int DEPTH = 2
) (
  input  logic pclk,
  input  logic presetn,
  // a transfer is taken from its setup phase, so penable is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] paddr,
  input  logic psel,
  input  logic penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  input  logic line_clk,
  input  logic half_clk,
  input  logic quarter_clk,
  input  logic line_rst,
  input  logic half_rst,
  input  logic quarter_rst,
  input  logic [1:0] quarter_phase,
  input  logic half_phase,
  output logic [15:0] cfg_rx_enable,
  output logic [15:0] cfg_tx_enable,
  output logic [47:0] cfg_rx_fill,
  output logic [47:0] cfg_tx_fill,
  output logic [8:0] cfg_cycle_len,
  output logic sched_request,
  output logic [3:0] sched_port,
  output logic [7:0] sched_entry,
  output logic sched_write,
  output logic [31:0] sched_wdata,
  input  logic sched_done,
  input  logic [31:0] sched_rdata,
  input  logic [15:0] rx_running,
  input  logic [15:0] tx_running,
  input  logic [15:0] rx_in_frame,
  input  logic [15:0] ev_header_error,
  input  logic [15:0] ev_crc_error,
  input  logic [15:0] ev_frame_error,
  input  logic [15:0] ev_tx_frame,
  input  logic [15:0] ev_rx_slot,
  input  logic [15:0] ev_tx_slot,
  input  logic [15:0] ev_parity_error,
  input  logic [15:0] ev_conflict,
  input  logic [15:0] ev_schedule_error
);

  logic request;
  logic [15:2] request_address;
  logic request_write;
  logic [31:0] request_data;
  logic acknowledge;
  logic [31:0] response_data;
  logic response_error;
  logic [15:0] rx_running_held;
  logic [15:0] tx_running_held;
  logic [15:0] rx_in_frame_held;
  logic [3:0] counter_port;
  logic [3:0] counter_offset;
  logic counter_clear;
  logic [31:0] line_count;
  logic [31:0] half_count;

  apb_slave u_apb_slave (
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr[15:2]),
    .psel(psel),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error)
  );

  // port status, held over each quarter edge
  // Loaded one line cycle before the quarter edge, never on it, so that the
  // configuration controller sees the same value in zero-delay simulation.
  always_ff @(posedge line_clk) begin
    if (quarter_phase == 2'd2) begin
      rx_running_held <= rx_running;
      tx_running_held <= tx_running;
      rx_in_frame_held <= rx_in_frame;
    end
  end

  config_ctrl #(
    .DEPTH(DEPTH)
  ) u_config_ctrl (
    .quarter_clk(quarter_clk),
    .quarter_rst(quarter_rst),
    .presetn(presetn),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .cfg_rx_enable(cfg_rx_enable),
    .cfg_tx_enable(cfg_tx_enable),
    .cfg_rx_fill(cfg_rx_fill),
    .cfg_tx_fill(cfg_tx_fill),
    .cfg_cycle_len(cfg_cycle_len),
    .sched_request(sched_request),
    .sched_port(sched_port),
    .sched_entry(sched_entry),
    .sched_write(sched_write),
    .sched_wdata(sched_wdata),
    .sched_done(sched_done),
    .sched_rdata(sched_rdata),
    .rx_running(rx_running_held),
    .tx_running(tx_running_held),
    .rx_in_frame(rx_in_frame_held),
    .counter_port(counter_port),
    .counter_offset(counter_offset),
    .counter_clear(counter_clear),
    .line_count(line_count),
    .half_count(half_count)
  );

  line_counters u_line_counters (
    .line_clk(line_clk),
    .line_rst(line_rst),
    .quarter_phase(quarter_phase),
    .ev_header_error(ev_header_error),
    .ev_crc_error(ev_crc_error),
    .ev_frame_error(ev_frame_error),
    .ev_tx_frame(ev_tx_frame),
    .counter_port(counter_port),
    .counter_offset(counter_offset),
    .counter_clear(counter_clear),
    .count_value(line_count)
  );

  half_counters u_half_counters (
    .line_clk(line_clk),
    .line_phase(quarter_phase[0]),
    .half_clk(half_clk),
    .half_rst(half_rst),
    .half_phase(half_phase),
    .ev_rx_slot(ev_rx_slot),
    .ev_tx_slot(ev_tx_slot),
    .ev_parity_error(ev_parity_error),
    .ev_conflict(ev_conflict),
    .ev_schedule_error(ev_schedule_error),
    .counter_port(counter_port),
    .counter_offset(counter_offset),
    .counter_clear(counter_clear),
    .count_value(half_count)
  );

endmodule
