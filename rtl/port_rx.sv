module port_rx
  import vwr_pkg::*;
(
  input  logic        clk,
  input  logic        line_rst,
  input  logic        line_phase,
  input  logic        enable,
  input  logic        fifo_drained,
  input  logic [31:0] pin_data,
  input  logic        pin_mark,
  output logic        running,
  output logic        in_frame,
  output logic        slot_valid,
  output logic [63:0] slot_data,
  output logic [7:0]  slot_index,
  output logic        header_error,
  output logic        crc_error,
  output logic        frame_error
);

  logic        was_running;
  logic        port_rst;
  logic [31:0] word;
  logic        mark;
  logic        header_good;
  logic        expect_low;
  logic        expect_crc;
  logic [7:0]  remaining;
  logic [7:0]  index;
  logic [31:0] high_word;
  logic [15:0] crc;

  assign port_rst = line_rst || !running;

  // run control, changed only where clk_half does not rise
  always_ff @(posedge clk) begin
    if (line_rst) begin
      running <= 1'b0;
      was_running <= 1'b0;
    end else if (!line_phase) begin
      was_running <= running;
      if (!running) begin
        running <= enable && !was_running;
      end else if (!enable && !in_frame && fifo_drained) begin
        running <= 1'b0;
      end
    end
  end

  // input registers
  always_ff @(posedge clk) begin
    word <= pin_data;
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      mark <= 1'b0;
    end else begin
      mark <= pin_mark;
    end
  end

  // header check
  assign header_good = word[31:24] == HEADER_CODE
                    && word[7:0] == header_crc8(word[31:8])
                    && word[15:8] != 8'd0;

  // frame tracking
  always_ff @(posedge clk) begin
    if (port_rst) begin
      in_frame <= 1'b0;
      expect_low <= 1'b0;
      expect_crc <= 1'b0;
      header_error <= 1'b0;
      crc_error <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      header_error <= 1'b0;
      crc_error <= 1'b0;
      frame_error <= mark && in_frame;

      if (mark) begin
        expect_low <= 1'b0;
        expect_crc <= 1'b0;
        in_frame <= enable && header_good;
        header_error <= enable && !header_good;
      end else if (in_frame) begin
        if (expect_crc) begin
          in_frame <= 1'b0;
          crc_error <= word != {16'h0000, crc};
        end else if (!expect_low) begin
          expect_low <= 1'b1;
        end else begin
          expect_low <= 1'b0;
          expect_crc <= remaining == 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mark) begin
      index <= word[23:16];
      remaining <= word[15:8];
      crc <= crc16_word(CRC16_INIT, word);
    end else begin
      crc <= crc16_word(crc, word);
      if (in_frame && expect_low && !expect_crc) begin
        index <= index + 8'd1;
        remaining <= remaining - 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!expect_low) begin
      high_word <= word;
    end
  end

  // slot assembly
  assign slot_valid = in_frame && !mark && expect_low && !expect_crc;
  assign slot_data = {high_word, word};
  assign slot_index = index;

endmodule
