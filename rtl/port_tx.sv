module port_tx
  import vwr_pkg::*;
(
  input  logic                   clk,
  input  logic                   line_rst,
  input  logic                   line_phase,
  input  logic                   enable,
  input  logic                   schedule_issuing,
  input  logic [2:0]             fill,
  input  logic                   head_valid,
  input  logic [63:0]            head_data,
  input  logic [TX_TAG_BITS-1:0] head_tag,
  output logic                   running,
  output logic [31:0]            pin_data,
  output logic                   pin_mark,
  output logic                   slot_sent,
  output logic                   frame_sent
);

  // clk_half cycles of entries still in flight when the schedule stops issuing
  localparam logic [3:0] DRAIN_CYCLES = 4'd5;

  logic        phase;
  logic        was_running;
  logic        issuing_seen;
  logic [3:0]  drain;
  logic        port_rst;
  logic        send_slot;
  logic        send_zero;
  logic        send_crc;
  logic        send_header;
  logic [31:0] next_word;
  logic        next_mark;
  logic [15:0] crc;

  assign port_rst = line_rst || !running;

  // a local copy of line_phase keeps its fan-out tree off the framer and crc
  // paths, and since the phase alternates the copy takes its complement
  always_ff @(posedge clk) begin
    phase <= !line_phase;
  end

  // run control, changed only where clk_half does not rise
  always_ff @(posedge clk) begin
    if (line_rst) begin
      running <= 1'b0;
      was_running <= 1'b0;
      issuing_seen <= 1'b0;
      drain <= 4'd0;
    end else if (!line_phase) begin
      was_running <= running;
      issuing_seen <= schedule_issuing;
      if (!running) begin
        running <= enable && !was_running;
      end else if (!enable && !issuing_seen && drain == 4'd0) begin
        running <= 1'b0;
      end

      if (!running || enable || issuing_seen) begin
        drain <= DRAIN_CYCLES + {1'b0, fill};
      end else if (drain != 4'd0) begin
        drain <= drain - 4'd1;
      end
    end
  end

  // framer select
  assign send_slot = head_valid && head_tag[TAG_SLOT];
  assign send_zero = head_valid && head_tag[TAG_ZERO];
  assign send_crc = head_valid && head_tag[TAG_CRC];
  assign send_header = head_valid && head_tag[TAG_HEADER];

  always_comb begin
    next_word = 32'h0000_0000;
    next_mark = 1'b0;
    if (phase) begin
      if (send_slot) begin
        next_word = head_data[63:32];
      end else if (send_crc) begin
        next_word = {16'h0000, crc};
      end
    end else if (send_slot || send_header) begin
      next_word = head_data[31:0];
      next_mark = send_header;
    end
  end

  // crc-16 over header and payload as sent
  always_ff @(posedge clk) begin
    if (next_mark) begin
      crc <= crc16_word(CRC16_INIT, next_word);
    end else begin
      crc <= crc16_word(crc, next_word);
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (port_rst) begin
      pin_data <= 32'h0000_0000;
      pin_mark <= 1'b0;
      slot_sent <= 1'b0;
      frame_sent <= 1'b0;
    end else begin
      pin_data <= next_word;
      pin_mark <= next_mark;
      frame_sent <= next_mark;
      if (phase) begin
        slot_sent <= send_slot || send_zero;
      end
    end
  end

endmodule
