module half_counters (
  input  logic line_clk,
  input  logic line_phase,
  input  logic half_clk,
  input  logic half_rst,
  input  logic half_phase,
  input  logic [15:0] ev_rx_slot,
  input  logic [15:0] ev_tx_slot,
  input  logic [15:0] ev_parity_error,
  input  logic [15:0] ev_conflict,
  input  logic [15:0] ev_schedule_error,
  input  logic [3:0] counter_port,
  input  logic [3:0] counter_offset,
  input  logic counter_clear,
  output logic [31:0] count_value
);

  import vwr_pkg::*;

  logic [15:0] port_select;
  logic [4:0] type_select;
  logic clear_now;
  logic [15:0] tx_slot_seen;
  logic [15:0] clear_rx_slots;
  logic [15:0] clear_tx_slots;
  logic [15:0] clear_parity;
  logic [15:0] clear_conflicts;
  logic [15:0] clear_schedule;
  logic [31:0] rx_slots_count [PORTS];
  logic [31:0] tx_slots_count [PORTS];
  logic [15:0] parity_count [PORTS];
  logic [15:0] conflicts_count [PORTS];
  logic [15:0] schedule_count [PORTS];
  logic [31:0] rx_slots_mux;
  logic [31:0] tx_slots_mux;
  logic [15:0] parity_mux;
  logic [15:0] conflicts_mux;
  logic [15:0] schedule_mux;
  logic [31:0] rx_slots_selected;
  logic [31:0] tx_slots_selected;
  logic [15:0] parity_selected;
  logic [15:0] conflicts_selected;
  logic [15:0] schedule_selected;
  logic [31:0] type_mux;

  // selection and clear from the quarter domain
  // The clear is taken in the first half cycle of the quarter cycle that
  // carries it, so it lasts exactly one half cycle.
  assign clear_now = counter_clear && !half_phase;

  always_ff @(posedge half_clk) begin
    port_select <= 16'd1 << counter_port;
    type_select <= {counter_offset == PORT_SCHEDULE_ERRORS[5:2],
                    counter_offset == PORT_CONFLICTS[5:2],
                    counter_offset == PORT_PARITY_ERRORS[5:2],
                    counter_offset == PORT_TX_SLOTS[5:2],
                    counter_offset == PORT_RX_SLOTS[5:2]};
    clear_rx_slots <= clear_now && counter_offset == PORT_RX_SLOTS[5:2] ? 16'd1 << counter_port : '0;
    clear_tx_slots <= clear_now && counter_offset == PORT_TX_SLOTS[5:2] ? 16'd1 << counter_port : '0;
    clear_parity <= clear_now && counter_offset == PORT_PARITY_ERRORS[5:2] ? 16'd1 << counter_port : '0;
    clear_conflicts <= clear_now && counter_offset == PORT_CONFLICTS[5:2] ? 16'd1 << counter_port : '0;
    clear_schedule <= clear_now && counter_offset == PORT_SCHEDULE_ERRORS[5:2] ? 16'd1 << counter_port : '0;
  end

  // transmit slot events
  // The transmitters raise this pulse on their line clock, on a rising
  // clk_half edge. It is retimed on the line edge between two half edges so
  // that the half counters never sample it on the edge where it changes.
  always_ff @(posedge line_clk) begin
    if (!line_phase) begin
      tx_slot_seen <= ev_tx_slot;
    end
  end

  // counters
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    event_counter #(
      .WIDTH(32),
      .SATURATE(1'b0)
    ) u_rx_slots (
      .clk(half_clk),
      .rst(half_rst),
      .count_event(ev_rx_slot[p]),
      .clear(clear_rx_slots[p]),
      .value(rx_slots_count[p])
    );

    event_counter #(
      .WIDTH(32),
      .SATURATE(1'b0)
    ) u_tx_slots (
      .clk(half_clk),
      .rst(half_rst),
      .count_event(tx_slot_seen[p]),
      .clear(clear_tx_slots[p]),
      .value(tx_slots_count[p])
    );

    event_counter #(
      .WIDTH(16),
      .SATURATE(1'b1)
    ) u_parity (
      .clk(half_clk),
      .rst(half_rst),
      .count_event(ev_parity_error[p]),
      .clear(clear_parity[p]),
      .value(parity_count[p])
    );

    event_counter #(
      .WIDTH(16),
      .SATURATE(1'b1)
    ) u_conflicts (
      .clk(half_clk),
      .rst(half_rst),
      .count_event(ev_conflict[p]),
      .clear(clear_conflicts[p]),
      .value(conflicts_count[p])
    );

    event_counter #(
      .WIDTH(16),
      .SATURATE(1'b1)
    ) u_schedule (
      .clk(half_clk),
      .rst(half_rst),
      .count_event(ev_schedule_error[p]),
      .clear(clear_schedule[p]),
      .value(schedule_count[p])
    );
  end

  // port selection, one stage
  always_comb begin
    rx_slots_mux = '0;
    tx_slots_mux = '0;
    parity_mux = '0;
    conflicts_mux = '0;
    schedule_mux = '0;
    for (int p = 0; p < PORTS; p++) begin
      rx_slots_mux = rx_slots_mux | (rx_slots_count[p] & {32{port_select[p]}});
      tx_slots_mux = tx_slots_mux | (tx_slots_count[p] & {32{port_select[p]}});
      parity_mux = parity_mux | (parity_count[p] & {16{port_select[p]}});
      conflicts_mux = conflicts_mux | (conflicts_count[p] & {16{port_select[p]}});
      schedule_mux = schedule_mux | (schedule_count[p] & {16{port_select[p]}});
    end
  end

  assign type_mux = (rx_slots_selected & {32{type_select[0]}})
                    | (tx_slots_selected & {32{type_select[1]}})
                    | ({16'd0, parity_selected} & {32{type_select[2]}})
                    | ({16'd0, conflicts_selected} & {32{type_select[3]}})
                    | ({16'd0, schedule_selected} & {32{type_select[4]}});

  // snapshot, loaded on quarter edges and held for the quarter domain
  always_ff @(posedge half_clk) begin
    rx_slots_selected <= rx_slots_mux;
    tx_slots_selected <= tx_slots_mux;
    parity_selected <= parity_mux;
    conflicts_selected <= conflicts_mux;
    schedule_selected <= schedule_mux;
    if (half_phase) begin
      count_value <= type_mux;
    end
  end

endmodule
