module nebo_vwr
  import vwr_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic                         clk_line,
  input  logic                         clk_trc,
  input  logic                         pclk,
  input  logic                         line_rst_n,
  input  logic                         trc_rst_n,
  input  logic                         presetn,
  input  logic [PORTS*WORD_BITS-1:0]   rx_data,
  input  logic [PORTS-1:0]             rx_mark,
  output logic [PORTS*WORD_BITS-1:0]   tx_data,
  output logic [PORTS-1:0]             tx_mark,
  input  logic [TRACE_BITS-1:0]        trc_in,
  output logic [TRACE_BITS-1:0]        trc_out,
  input  logic [15:0]                  paddr,
  input  logic                         psel,
  input  logic                         penable,
  input  logic                         pwrite,
  input  logic [31:0]                  pwdata,
  output logic [31:0]                  prdata,
  output logic                         pready,
  output logic                         pslverr,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  // clocks and resets
  logic       line_clk;
  logic       half_clk;
  logic       quarter_clk;
  logic       line_rst;
  logic       half_rst;
  logic       quarter_rst;
  logic       line_phase;
  logic [1:0] quarter_phase;
  logic       half_phase;

  clock_gen clocks (
    .clk_line      (clk_line),
    .line_rst_n    (line_rst_n),
    .test_mode     (test_mode),
    .line_clk      (line_clk),
    .half_clk      (half_clk),
    .quarter_clk   (quarter_clk),
    .line_rst      (line_rst),
    .half_rst      (half_rst),
    .quarter_rst   (quarter_rst),
    .line_phase    (line_phase),
    .quarter_phase (quarter_phase),
    .half_phase    (half_phase)
  );

  // registers
  logic [PORTS-1:0]           cfg_rx_enable;
  logic [PORTS-1:0]           cfg_tx_enable;
  logic [PORTS*FILL_BITS-1:0] cfg_rx_fill;
  logic [PORTS*FILL_BITS-1:0] cfg_tx_fill;
  logic [LEN_BITS-1:0]        cfg_cycle_len;
  logic                       sched_request;
  logic [PORT_BITS-1:0]       sched_port;
  logic [7:0]                 sched_entry;
  logic                       sched_write;
  logic [31:0]                sched_wdata;
  logic                       sched_done;
  logic [31:0]                sched_rdata;
  logic [PORTS-1:0]           rx_running;
  logic [PORTS-1:0]           tx_running;
  logic [PORTS-1:0]           rx_in_frame;
  logic [PORTS-1:0]           ev_header_error;
  logic [PORTS-1:0]           ev_crc_error;
  logic [PORTS-1:0]           ev_frame_error;
  logic [PORTS-1:0]           ev_tx_frame;
  logic [PORTS-1:0]           ev_rx_slot;
  logic [PORTS-1:0]           ev_tx_slot;
  logic [PORTS-1:0]           ev_parity_error;
  logic [PORTS-1:0]           ev_conflict;
  logic [PORTS-1:0]           ev_schedule_error;

  apb_regs #(
    .DEPTH (DEPTH)
  ) registers (
    .pclk              (pclk),
    .presetn           (presetn),
    .paddr             (paddr),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .line_clk          (line_clk),
    .half_clk          (half_clk),
    .quarter_clk       (quarter_clk),
    .line_rst          (line_rst),
    .half_rst          (half_rst),
    .quarter_rst       (quarter_rst),
    .quarter_phase     (quarter_phase),
    .half_phase        (half_phase),
    .cfg_rx_enable     (cfg_rx_enable),
    .cfg_tx_enable     (cfg_tx_enable),
    .cfg_rx_fill       (cfg_rx_fill),
    .cfg_tx_fill       (cfg_tx_fill),
    .cfg_cycle_len     (cfg_cycle_len),
    .sched_request     (sched_request),
    .sched_port        (sched_port),
    .sched_entry       (sched_entry),
    .sched_write       (sched_write),
    .sched_wdata       (sched_wdata),
    .sched_done        (sched_done),
    .sched_rdata       (sched_rdata),
    .rx_running        (rx_running),
    .tx_running        (tx_running),
    .rx_in_frame       (rx_in_frame),
    .ev_header_error   (ev_header_error),
    .ev_crc_error      (ev_crc_error),
    .ev_frame_error    (ev_frame_error),
    .ev_tx_frame       (ev_tx_frame),
    .ev_rx_slot        (ev_rx_slot),
    .ev_tx_slot        (ev_tx_slot),
    .ev_parity_error   (ev_parity_error),
    .ev_conflict       (ev_conflict),
    .ev_schedule_error (ev_schedule_error)
  );

  // trace bus
  trace_pipe trace (
    .clk      (clk_trc),
    .rst_n    (trc_rst_n),
    .data_in  (trc_in),
    .data_out (trc_out)
  );

  // fabric between the ports
  logic [PORTS-1:0]                   read_request;
  logic [PORTS-1:0][PORT_BITS-1:0]    read_source;
  logic [PORTS-1:0][INDEX_BITS-1:0]   read_address;
  logic [2*PORTS-1:0]                 bank_enable;
  logic [2*PORTS-1:0][INDEX_BITS-2:0] bank_address;
  logic [2*PORTS-1:0][SLOT_BITS-1:0]  bank_data;
  logic [PORTS-1:0][PORT_BITS:0]      bank_select;
  logic [PORTS-1:0]                   header_load;
  logic [PORTS-1:0][WORD_BITS-1:0]    header_word;
  logic [PORTS-1:0][SLOT_BITS-1:0]    relay_data;
  logic [PORTS-1:0]                   access_done;
  logic [PORTS-1:0][31:0]             access_rdata;

  read_xbar address_crossbar (
    .clk          (half_clk),
    .rst          (half_rst),
    .request      (read_request),
    .source       (read_source),
    .address      (read_address),
    .bank_enable  (bank_enable),
    .bank_address (bank_address),
    .select       (bank_select),
    .conflict     (ev_conflict)
  );

  data_xbar data_crossbar (
    .clk         (half_clk),
    .bank_data   (bank_data),
    .select      (bank_select),
    .header_load (header_load),
    .header_word (header_word),
    .data        (relay_data)
  );

  for (genvar port = 0; port < PORTS; port++) begin : ports
    logic                         clock_enable;
    logic                         half_enable;
    logic                         port_line_clk;
    logic                         port_half_clk;
    logic                         slot_valid;
    logic [SLOT_BITS-1:0]         slot_data;
    logic [INDEX_BITS-1:0]        slot_index;
    logic                         receive_drained;
    logic                         received_valid;
    logic [SLOT_BITS-1:0]         received_data;
    logic [INDEX_BITS-1:0]        received_index;
    logic                         issuing;
    logic                         transmit_drained;
    logic                         entry_valid;
    logic [TX_TAG_BITS-1:0]       entry_tag;
    logic                         head_valid;
    logic [SLOT_BITS-1:0]         head_data;
    logic [TX_TAG_BITS-1:0]       head_tag;

    // coarse clock gates
    port_clock_enable gating (
      .clk          (line_clk),
      .rst          (line_rst),
      .line_phase   (line_phase),
      .enable       ({cfg_tx_enable[port], cfg_rx_enable[port]}),
      .running      ({tx_running[port], rx_running[port]}),
      .clock_enable (clock_enable),
      .half_enable  (half_enable)
    );

    clock_gate line_gate (
      .clk         (line_clk),
      .enable      (clock_enable),
      .test_enable (scan_en),
      .gated_clk   (port_line_clk)
    );

    clock_gate half_gate (
      .clk         (half_clk),
      .enable      (half_enable),
      .test_enable (scan_en),
      .gated_clk   (port_half_clk)
    );

    // receive path
    port_rx receiver (
      .clk          (port_line_clk),
      .line_rst     (line_rst),
      .line_phase   (line_phase),
      .enable       (cfg_rx_enable[port]),
      .fifo_drained (receive_drained),
      .pin_data     (rx_data[WORD_BITS*port +: WORD_BITS]),
      .pin_mark     (rx_mark[port]),
      .running      (rx_running[port]),
      .in_frame     (rx_in_frame[port]),
      .slot_valid   (slot_valid),
      .slot_data    (slot_data),
      .slot_index   (slot_index),
      .header_error (ev_header_error[port]),
      .crc_error    (ev_crc_error[port]),
      .frame_error  (ev_frame_error[port])
    );

    align_fifo #(
      .DEPTH         (DEPTH),
      .TAG_BITS      (INDEX_BITS),
      .WRITE_IS_HALF (1'b0)
    ) receive_fifo (
      .write_clk   (port_line_clk),
      .write_rst   (line_rst || !rx_running[port]),
      .line_phase  (line_phase),
      .write_valid (slot_valid),
      .write_data  (slot_data),
      .write_tag   (slot_index),
      .read_clk    (port_half_clk),
      .read_rst    (half_rst || !rx_running[port]),
      .read_enable (1'b1),
      .fill        (cfg_rx_fill[FILL_BITS*port +: FILL_BITS]),
      .read_valid  (received_valid),
      .read_data   (received_data),
      .read_tag    (received_index),
      .drained     (receive_drained)
    );

    slot_buffer buffer (
      .clk          (half_clk),
      .rst          (half_rst),
      .write_valid  (received_valid),
      .write_index  (received_index),
      .write_data   (received_data),
      .read_enable  (bank_enable[2*port +: 2]),
      .read_address (bank_address[2*port +: 2]),
      .read_data    (bank_data[2*port +: 2]),
      .slot_written (ev_rx_slot[port])
    );

    // schedule
    schedule schedule_unit (
      .quarter_clk         (quarter_clk),
      .quarter_rst         (quarter_rst),
      .half_clk            (half_clk),
      .half_rst            (half_rst),
      .half_phase          (half_phase),
      .cycle_len           (cfg_cycle_len),
      .enable              (cfg_tx_enable[port]),
      .transmitter_running (tx_running[port]),
      .access_request      (sched_request && sched_port == PORT_BITS'(port)),
      .access_entry        (sched_entry),
      .access_write        (sched_write),
      .access_wdata        (sched_wdata),
      .access_done         (access_done[port]),
      .access_rdata        (access_rdata[port]),
      .read_request        (read_request[port]),
      .read_source         (read_source[port]),
      .read_address        (read_address[port]),
      .header_load         (header_load[port]),
      .header_word         (header_word[port]),
      .entry_valid         (entry_valid),
      .entry_tag           (entry_tag),
      .issuing             (issuing),
      .parity_error        (ev_parity_error[port]),
      .schedule_error      (ev_schedule_error[port])
    );

    // transmit path
    align_fifo #(
      .DEPTH         (DEPTH),
      .TAG_BITS      (TX_TAG_BITS),
      .WRITE_IS_HALF (1'b1)
    ) transmit_fifo (
      .write_clk   (port_half_clk),
      .write_rst   (half_rst || !tx_running[port]),
      .line_phase  (line_phase),
      .write_valid (entry_valid),
      .write_data  (relay_data[port]),
      .write_tag   (entry_tag),
      .read_clk    (port_line_clk),
      .read_rst    (line_rst || !tx_running[port]),
      .read_enable (!line_phase),
      .fill        (cfg_tx_fill[FILL_BITS*port +: FILL_BITS]),
      .read_valid  (head_valid),
      .read_data   (head_data),
      .read_tag    (head_tag),
      .drained     (transmit_drained)
    );

    port_tx transmitter (
      .clk              (port_line_clk),
      .line_rst         (line_rst),
      .line_phase       (line_phase),
      .enable           (cfg_tx_enable[port]),
      .schedule_issuing (issuing),
      .fill             (cfg_tx_fill[FILL_BITS*port +: FILL_BITS]),
      .head_valid       (head_valid),
      .head_data        (head_data),
      .head_tag         (head_tag),
      .running          (tx_running[port]),
      .pin_data         (tx_data[WORD_BITS*port +: WORD_BITS]),
      .pin_mark         (tx_mark[port]),
      .slot_sent        (ev_tx_slot[port]),
      .frame_sent       (ev_tx_frame[port])
    );
  end

  // schedule access answer, from the addressed port only
  always_comb begin
    sched_done = |access_done;
    sched_rdata = 32'h0000_0000;
    for (int port = 0; port < PORTS; port++) begin
      sched_rdata = sched_rdata | access_rdata[port];
    end
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
