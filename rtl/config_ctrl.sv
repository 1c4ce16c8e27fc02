module config_ctrl #(
  parameter int DEPTH = 2
) (
  input  logic quarter_clk,
  input  logic quarter_rst,
  input  logic presetn,
  input  logic request,
  input  logic [15:2] request_address,
  input  logic request_write,
  input  logic [31:0] request_data,
  output logic acknowledge,
  output logic [31:0] response_data,
  output logic response_error,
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
  output logic [3:0] counter_port,
  output logic [3:0] counter_offset,
  output logic counter_clear,
  input  logic [31:0] line_count,
  input  logic [31:0] half_count
);

  import vwr_pkg::*;

  localparam logic [2:0] FILL_LIMIT = 3'(DEPTH - 2);
  localparam logic [1:0] COUNT_WAIT = 2'd3;

  typedef enum logic [2:0] {
    LINE_IDLE,
    LINE_DECIDE,
    LINE_COUNTER,
    LINE_SCHEDULE,
    LINE_RESPOND
  } line_state_t;

  line_state_t state;
  logic request_synced;
  logic preset_n_async;
  logic preset_n_held;
  logic request_dropped;
  logic [1:0] wait_count;
  logic [13:0] address;
  logic write;
  logic [31:0] data;

  logic [5:0] port_block;
  logic [3:0] offset;
  logic [3:0] port;
  logic [3:0] schedule_port;
  logic is_cycle_len;
  logic is_status;
  logic is_port;
  logic is_schedule;
  logic is_counter;
  logic line_counter;
  logic [2:0] new_rx_fill;
  logic [2:0] new_tx_fill;
  logic [2:0] rx_fill;
  logic [2:0] tx_fill;
  logic ctrl_allowed;
  logic cycle_len_allowed;
  logic schedule_allowed;
  logic [31:0] ctrl_value;
  logic [31:0] port_status_value;
  logic [31:0] status_value;
  logic finish;

  // handshake and reset synchronizers
  sync_2ff u_request_sync (
    .clk(quarter_clk),
    .d(request),
    .q(request_synced)
  );

  reset_sync u_preset_sync (
    .clk(quarter_clk),
    .rst_n(presetn),
    .rst_n_sync(preset_n_async)
  );

  sync_2ff u_preset_retime (
    .clk(quarter_clk),
    .d(preset_n_async),
    .q(preset_n_held)
  );

  // address decode
  assign port_block = address[9:4];
  assign offset = address[3:0];
  assign port = 4'(port_block - 6'd4);
  assign schedule_port = address[11:8];
  assign is_cycle_len = address == ADDR_CYCLE_LEN[15:2];
  assign is_status = address == ADDR_STATUS[15:2];
  assign is_port = address[13:10] == 4'd0 && port_block >= 6'd4 && port_block <= 6'd19;
  assign is_schedule = address[13:12] == 2'b01;
  assign is_counter = offset >= 4'd2 && offset <= 4'd10;
  assign line_counter = offset == 4'd4 || offset == 4'd5 || offset == 4'd6 || offset == 4'd10;

  // access checks, from the working state of this domain
  assign new_rx_fill = data[6:4];
  assign new_tx_fill = data[10:8];
  assign rx_fill = cfg_rx_fill[3 * port +: 3];
  assign tx_fill = cfg_tx_fill[3 * port +: 3];

  assign ctrl_allowed = new_rx_fill <= FILL_LIMIT
                        && new_tx_fill <= FILL_LIMIT
                        && (new_rx_fill == rx_fill || !(rx_running[port] || cfg_rx_enable[port] || data[0]))
                        && (new_tx_fill == tx_fill || !(tx_running[port] || cfg_tx_enable[port] || data[1]));

  assign cycle_len_allowed = cfg_tx_enable == '0
                             && tx_running == '0
                             && !data[0]
                             && data[8:0] >= 9'd2
                             && data[8:0] <= 9'd256;

  assign schedule_allowed = !cfg_tx_enable[schedule_port] && !tx_running[schedule_port];

  // read values
  assign ctrl_value = {21'd0, tx_fill, 1'b0, rx_fill, 2'd0, cfg_tx_enable[port], cfg_rx_enable[port]};
  assign port_status_value = {29'd0, rx_in_frame[port], tx_running[port], rx_running[port]};
  assign status_value = {30'd0, rx_running == '0 && tx_running == '0, 1'b1};

  assign finish = request_synced && !request_dropped;

  // access sequencer
  // While the line group is in reset every request is answered at once with
  // an error. A request that falls before its answer is dropped unanswered.
  always_ff @(posedge quarter_clk) begin
    sched_request <= 1'b0;
    counter_clear <= 1'b0;
    if (quarter_rst) begin
      state <= LINE_IDLE;
      if (!request_synced) begin
        acknowledge <= 1'b0;
      end else if (!acknowledge) begin
        acknowledge <= 1'b1;
        response_error <= 1'b1;
        response_data <= '0;
      end
    end else begin
      case (state)
        LINE_IDLE: begin
          request_dropped <= 1'b0;
          if (!request_synced) begin
            acknowledge <= 1'b0;
          end else if (!acknowledge) begin
            state <= LINE_DECIDE;
            address <= request_address;
            write <= request_write;
            data <= request_data;
          end
        end
        LINE_DECIDE: begin
          state <= finish ? LINE_RESPOND : LINE_IDLE;
          acknowledge <= finish;
          response_error <= 1'b0;
          response_data <= '0;
          if (is_cycle_len) begin
            response_error <= write && !cycle_len_allowed;
            response_data <= write ? '0 : {23'd0, cfg_cycle_len};
          end else if (is_status) begin
            response_error <= write;
            response_data <= write ? '0 : status_value;
          end else if (is_port && offset == 4'd0) begin
            response_error <= write && !ctrl_allowed;
            response_data <= write ? '0 : ctrl_value;
          end else if (is_port && offset == 4'd1) begin
            response_error <= write;
            response_data <= write ? '0 : port_status_value;
          end else if (is_port && is_counter) begin
            counter_port <= port;
            counter_offset <= offset;
            counter_clear <= write;
            if (!write) begin
              state <= LINE_COUNTER;
              acknowledge <= 1'b0;
              wait_count <= '0;
            end
          end else if (is_schedule && schedule_allowed) begin
            state <= LINE_SCHEDULE;
            acknowledge <= 1'b0;
            sched_request <= 1'b1;
            sched_port <= schedule_port;
            sched_entry <= address[7:0];
            sched_write <= write;
            sched_wdata <= data;
          end else begin
            response_error <= 1'b1;
          end
        end
        LINE_COUNTER: begin
          wait_count <= wait_count + 2'd1;
          if (!request_synced) begin
            request_dropped <= 1'b1;
          end
          if (wait_count == COUNT_WAIT - 2'd1) begin
            state <= finish ? LINE_RESPOND : LINE_IDLE;
            acknowledge <= finish;
            response_data <= line_counter ? line_count : half_count;
          end
        end
        LINE_SCHEDULE: begin
          if (!request_synced) begin
            request_dropped <= 1'b1;
          end
          if (sched_done) begin
            state <= finish ? LINE_RESPOND : LINE_IDLE;
            acknowledge <= finish;
            response_data <= write ? '0 : sched_rdata;
          end
        end
        default: begin
          if (!request_synced) begin
            state <= LINE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // working configuration
  // presetn clears the enables and wins over a write in the same cycle.
  always_ff @(posedge quarter_clk) begin
    if (quarter_rst) begin
      cfg_rx_enable <= '0;
      cfg_tx_enable <= '0;
      cfg_rx_fill <= '0;
      cfg_tx_fill <= '0;
      cfg_cycle_len <= 9'd256;
    end else begin
      if (state == LINE_DECIDE && finish && write) begin
        if (is_cycle_len && cycle_len_allowed) begin
          cfg_cycle_len <= data[8:0];
        end
        if (is_port && offset == 4'd0 && ctrl_allowed) begin
          cfg_rx_enable[port] <= data[0];
          cfg_tx_enable[port] <= data[1];
          cfg_rx_fill[3 * port +: 3] <= new_rx_fill;
          cfg_tx_fill[3 * port +: 3] <= new_tx_fill;
        end
      end
      if (!preset_n_held) begin
        cfg_rx_enable <= '0;
        cfg_tx_enable <= '0;
      end
    end
  end

endmodule
