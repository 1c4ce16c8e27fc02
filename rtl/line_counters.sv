module line_counters (
  input  logic line_clk,
  input  logic line_rst,
  input  logic [1:0] quarter_phase,
  input  logic [15:0] ev_header_error,
  input  logic [15:0] ev_crc_error,
  input  logic [15:0] ev_frame_error,
  input  logic [15:0] ev_tx_frame,
  input  logic [3:0] counter_port,
  input  logic [3:0] counter_offset,
  input  logic counter_clear,
  output logic [31:0] count_value
);

  import vwr_pkg::*;

  logic [15:0] port_select;
  logic [3:0] type_select;
  logic clear_now;
  logic [15:0] clear_header;
  logic [15:0] clear_crc;
  logic [15:0] clear_frame;
  logic [15:0] clear_tx_frames;
  logic [15:0] header_count [PORTS];
  logic [15:0] crc_count [PORTS];
  logic [15:0] frame_count [PORTS];
  logic [31:0] tx_frames_count [PORTS];
  logic [15:0] header_mux;
  logic [15:0] crc_mux;
  logic [15:0] frame_mux;
  logic [31:0] tx_frames_mux;
  logic [15:0] header_selected;
  logic [15:0] crc_selected;
  logic [15:0] frame_selected;
  logic [31:0] tx_frames_selected;
  logic [31:0] type_mux;

  // selection and clear from the quarter domain
  // The clear is taken in the first line cycle of the quarter cycle that
  // carries it, so it lasts exactly one line cycle.
  assign clear_now = counter_clear && quarter_phase == 2'd0;

  always_ff @(posedge line_clk) begin
    port_select <= 16'd1 << counter_port;
    type_select <= {counter_offset == PORT_TX_FRAMES[5:2],
                    counter_offset == PORT_FRAME_ERRORS[5:2],
                    counter_offset == PORT_CRC_ERRORS[5:2],
                    counter_offset == PORT_HEADER_ERRORS[5:2]};
    clear_header <= clear_now && counter_offset == PORT_HEADER_ERRORS[5:2] ? 16'd1 << counter_port : '0;
    clear_crc <= clear_now && counter_offset == PORT_CRC_ERRORS[5:2] ? 16'd1 << counter_port : '0;
    clear_frame <= clear_now && counter_offset == PORT_FRAME_ERRORS[5:2] ? 16'd1 << counter_port : '0;
    clear_tx_frames <= clear_now && counter_offset == PORT_TX_FRAMES[5:2] ? 16'd1 << counter_port : '0;
  end

  // counters
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    event_counter #(
      .WIDTH(16),
      .SATURATE(1'b1)
    ) u_header (
      .clk(line_clk),
      .rst(line_rst),
      .count_event(ev_header_error[p]),
      .clear(clear_header[p]),
      .value(header_count[p])
    );

    event_counter #(
      .WIDTH(16),
      .SATURATE(1'b1)
    ) u_crc (
      .clk(line_clk),
      .rst(line_rst),
      .count_event(ev_crc_error[p]),
      .clear(clear_crc[p]),
      .value(crc_count[p])
    );

    event_counter #(
      .WIDTH(16),
      .SATURATE(1'b1)
    ) u_frame (
      .clk(line_clk),
      .rst(line_rst),
      .count_event(ev_frame_error[p]),
      .clear(clear_frame[p]),
      .value(frame_count[p])
    );

    event_counter #(
      .WIDTH(32),
      .SATURATE(1'b0)
    ) u_tx_frames (
      .clk(line_clk),
      .rst(line_rst),
      .count_event(ev_tx_frame[p]),
      .clear(clear_tx_frames[p]),
      .value(tx_frames_count[p])
    );
  end

  // port selection, one stage
  always_comb begin
    header_mux = '0;
    crc_mux = '0;
    frame_mux = '0;
    tx_frames_mux = '0;
    for (int p = 0; p < PORTS; p++) begin
      header_mux = header_mux | (header_count[p] & {16{port_select[p]}});
      crc_mux = crc_mux | (crc_count[p] & {16{port_select[p]}});
      frame_mux = frame_mux | (frame_count[p] & {16{port_select[p]}});
      tx_frames_mux = tx_frames_mux | (tx_frames_count[p] & {32{port_select[p]}});
    end
  end

  assign type_mux = ({16'd0, header_selected} & {32{type_select[0]}})
                    | ({16'd0, crc_selected} & {32{type_select[1]}})
                    | ({16'd0, frame_selected} & {32{type_select[2]}})
                    | (tx_frames_selected & {32{type_select[3]}});

  // snapshot for the quarter domain
  // Loaded one line cycle before each quarter edge and held across it, to
  // keep it off the edge where the configuration controller samples it.
  always_ff @(posedge line_clk) begin
    header_selected <= header_mux;
    crc_selected <= crc_mux;
    frame_selected <= frame_mux;
    tx_frames_selected <= tx_frames_mux;
    if (quarter_phase == 2'd2) begin
      count_value <= type_mux;
    end
  end

endmodule
