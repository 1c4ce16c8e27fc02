module apb_slave (
  input  logic pclk,
  input  logic presetn,
  input  logic [15:2] paddr,
  input  logic psel,
  input  logic pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  output logic request,
  output logic [15:2] request_address,
  output logic request_write,
  output logic [31:0] request_data,
  input  logic acknowledge,
  input  logic [31:0] response_data,
  input  logic response_error
);

  import vwr_pkg::*;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT_CLEAR,
    APB_WAIT_ANSWER,
    APB_RESPOND
  } apb_state_t;

  apb_state_t state;
  logic preset_n_async;
  logic preset_n_held;
  logic acknowledge_synced;

  // reset and handshake synchronizers
  reset_sync u_reset_sync (
    .clk(pclk),
    .rst_n(presetn),
    .rst_n_sync(preset_n_async)
  );

  sync_2ff u_reset_retime (
    .clk(pclk),
    .d(preset_n_async),
    .q(preset_n_held)
  );

  sync_2ff u_acknowledge_sync (
    .clk(pclk),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  // transfer control
  // A new request is raised only after the previous acknowledge has fallen,
  // also after presetn, so a late answer is never taken for a new access.
  always_ff @(posedge pclk) begin
    if (!preset_n_held) begin
      state <= APB_IDLE;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      case (state)
        APB_IDLE: begin
          if (psel) begin
            if (paddr == ADDR_ID[15:2]) begin
              state <= APB_RESPOND;
              pready <= 1'b1;
              pslverr <= pwrite;
              prdata <= pwrite ? '0 : BLOCK_ID;
            end else begin
              state <= APB_WAIT_CLEAR;
            end
          end
        end
        APB_WAIT_CLEAR: begin
          if (!acknowledge_synced) begin
            state <= APB_WAIT_ANSWER;
            request <= 1'b1;
          end
        end
        APB_WAIT_ANSWER: begin
          if (acknowledge_synced) begin
            state <= APB_RESPOND;
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= response_error;
            prdata <= response_data;
          end
        end
        default: begin
          state <= APB_IDLE;
        end
      endcase
    end
  end

  // request fields, held while the request is up
  always_ff @(posedge pclk) begin
    if (state == APB_WAIT_CLEAR && !acknowledge_synced) begin
      request_address <= paddr;
      request_write <= pwrite;
      request_data <= pwdata;
    end
  end

endmodule
