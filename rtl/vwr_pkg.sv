package vwr_pkg;

  // block sizes
  localparam int PORTS = 16;
  localparam int PORT_BITS = 4;
  localparam int WORD_BITS = 32;
  localparam int SLOT_BITS = 64;
  localparam int INDEX_BITS = 8;
  localparam int TRACE_BITS = 384;
  localparam int SCAN_CHAINS = 32;
  localparam int FILL_BITS = 3;
  localparam int LEN_BITS = 9;
  localparam int COUNTERS = 9;

  // header word
  localparam logic [7:0] HEADER_CODE = 8'hA5;

  function automatic logic [7:0] header_crc8(input logic [23:0] fields);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      if (crc[7] ^ fields[i]) begin
        crc = {crc[6:0], 1'b0} ^ 8'h07;
      end else begin
        crc = {crc[6:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // crc-16 ccitt over one 32-bit word, msb first
  function automatic logic [15:0] crc16_word(input logic [15:0] crc_in, input logic [31:0] word);
    logic [15:0] crc;
    crc = crc_in;
    for (int i = 31; i >= 0; i--) begin
      if (crc[15] ^ word[i]) begin
        crc = {crc[14:0], 1'b0} ^ 16'h1021;
      end else begin
        crc = {crc[14:0], 1'b0};
      end
    end
    return crc;
  endfunction

  localparam logic [15:0] CRC16_INIT = 16'hFFFF;

  // schedule entry fields
  localparam int ENTRY_VALID = 31;
  localparam int ENTRY_SOURCE_HI = 30;
  localparam int ENTRY_SOURCE_LO = 27;
  localparam int ENTRY_ADDR_HI = 26;
  localparam int ENTRY_ADDR_LO = 19;
  localparam int ENTRY_INDEX_HI = 18;
  localparam int ENTRY_INDEX_LO = 11;
  localparam int ENTRY_START = 10;
  localparam int ENTRY_END = 9;
  localparam int ENTRY_COUNT_HI = 8;
  localparam int ENTRY_COUNT_LO = 1;
  localparam int ENTRY_PARITY = 0;

  // transmit fifo tag
  localparam int TAG_SLOT = 0;
  localparam int TAG_ZERO = 1;
  localparam int TAG_CRC = 2;
  localparam int TAG_HEADER = 3;
  localparam int TX_TAG_BITS = 4;

  // apb map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CYCLE_LEN = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_PORT_BASE = 16'h0100;
  localparam logic [15:0] ADDR_SCHEDULE_BASE = 16'h4000;
  localparam logic [31:0] BLOCK_ID = 32'h4E56_5752;

  // per-port register offsets
  localparam logic [5:0] PORT_CTRL = 6'h00;
  localparam logic [5:0] PORT_STATUS = 6'h04;
  localparam logic [5:0] PORT_RX_SLOTS = 6'h08;
  localparam logic [5:0] PORT_TX_SLOTS = 6'h0C;
  localparam logic [5:0] PORT_HEADER_ERRORS = 6'h10;
  localparam logic [5:0] PORT_CRC_ERRORS = 6'h14;
  localparam logic [5:0] PORT_FRAME_ERRORS = 6'h18;
  localparam logic [5:0] PORT_PARITY_ERRORS = 6'h1C;
  localparam logic [5:0] PORT_CONFLICTS = 6'h20;
  localparam logic [5:0] PORT_SCHEDULE_ERRORS = 6'h24;
  localparam logic [5:0] PORT_TX_FRAMES = 6'h28;

endpackage
