module schedule
  import vwr_pkg::*;
(
  input  logic                   quarter_clk,
  input  logic                   quarter_rst,
  input  logic                   half_clk,
  input  logic                   half_rst,
  input  logic                   half_phase,
  input  logic [LEN_BITS-1:0]    cycle_len,
  input  logic                   enable,
  input  logic                   transmitter_running,
  input  logic                   access_request,
  input  logic [7:0]             access_entry,
  input  logic                   access_write,
  input  logic [31:0]            access_wdata,
  output logic                   access_done,
  output logic [31:0]            access_rdata,
  output logic                   read_request,
  output logic [PORT_BITS-1:0]   read_source,
  output logic [7:0]             read_address,
  output logic                   header_load,
  output logic [31:0]            header_word,
  output logic                   entry_valid,
  output logic [TX_TAG_BITS-1:0] entry_tag,
  output logic                   issuing,
  output logic                   parity_error,
  output logic                   schedule_error
);

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_MERGE
  } access_state_t;

  logic [6:0]    word_address;
  logic [7:0]    pair_count;
  access_state_t access_state;
  logic [6:0]    access_word;
  logic          access_high;
  logic          access_is_write;
  logic [31:0]   access_data;
  logic          macro_enable;
  logic          macro_write;
  logic [6:0]    macro_address;
  logic [63:0]   macro_wdata;
  logic [63:0]   macro_rdata;

  // quarter-rate sequencer, a new length takes effect at the end of a design cycle
  always_ff @(posedge quarter_clk) begin
    if (quarter_rst) begin
      word_address <= 7'd0;
      pair_count <= 8'd128;
    end else if ({1'b0, word_address} == pair_count - 8'd1) begin
      word_address <= 7'd0;
      pair_count <= cycle_len[8:1];
    end else begin
      word_address <= word_address + 7'd1;
    end
  end

  // apb access, read-modify-write because the macro has no write mask
  always_ff @(posedge quarter_clk) begin
    if (quarter_rst) begin
      access_state <= ACCESS_IDLE;
      access_done <= 1'b0;
      access_rdata <= 32'h0000_0000;
    end else begin
      access_done <= access_state == ACCESS_MERGE;
      access_rdata <= 32'h0000_0000;
      case (access_state)
        ACCESS_IDLE: begin
          if (access_request) begin
            access_state <= ACCESS_READ;
          end
        end
        ACCESS_READ: begin
          access_state <= ACCESS_MERGE;
        end
        default: begin
          access_state <= ACCESS_IDLE;
          access_rdata <= access_high ? macro_rdata[63:32] : macro_rdata[31:0];
        end
      endcase
    end
  end

  always_ff @(posedge quarter_clk) begin
    if (access_state == ACCESS_IDLE && access_request) begin
      access_word <= access_entry[7:1];
      access_high <= access_entry[0];
      access_is_write <= access_write;
      access_data <= access_wdata;
    end
  end

  assign macro_enable = !quarter_rst;
  assign macro_write = access_state == ACCESS_MERGE && access_is_write;
  assign macro_address = (access_state == ACCESS_IDLE) ? word_address : access_word;
  assign macro_wdata = access_high ? {access_data, macro_rdata[31:0]} : {macro_rdata[63:32], access_data};

  sram_1p_128x64 memory (
    .clk          (quarter_clk),
    .chip_enable  (macro_enable),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (macro_wdata),
    .read_data    (macro_rdata)
  );

  // entry unpacking, even entry in the low half
  logic [31:0] entry;

  always_ff @(posedge half_clk) begin
    entry <= half_phase ? macro_rdata[63:32] : macro_rdata[31:0];
  end

  logic       entry_good;
  logic       entry_used;
  logic       entry_start;
  logic       entry_end;
  logic [7:0] entry_count;

  assign entry_good = ~^entry;
  assign entry_used = entry[ENTRY_VALID];
  assign entry_start = entry[ENTRY_START];
  assign entry_end = entry[ENTRY_END];
  assign entry_count = entry[ENTRY_COUNT_HI:ENTRY_COUNT_LO];

  // frame state
  logic       processing;
  logic       in_frame;
  logic [7:0] remaining;
  logic       usable;
  logic       fresh;
  logic       current_valid;
  logic       current_slot;
  logic       current_zero;
  logic       current_crc;
  logic       current_last;

  logic       attempt;
  logic       open;
  logic       slot;
  logic       zero;
  logic       error;
  logic       last;
  logic       in_frame_next;
  logic [7:0] remaining_next;
  logic       usable_next;
  logic       start;
  logic       processing_next;

  always_comb begin
    attempt = 1'b0;
    open = 1'b0;
    slot = 1'b0;
    zero = 1'b0;
    error = 1'b0;
    last = 1'b0;
    in_frame_next = in_frame;
    remaining_next = remaining;
    usable_next = usable;
    if (processing) begin
      if (in_frame) begin
        slot = entry_used && entry_good;
        zero = !slot;
        error = entry_good && (!entry_used || entry_end != (remaining == 8'd1));
        last = remaining == 8'd1;
        in_frame_next = !last;
        remaining_next = remaining - 8'd1;
        usable_next = 1'b0;
      end else begin
        attempt = entry_used && entry_good && entry_start && enable;
        open = attempt && usable && entry_count != 8'd0;
        error = (attempt && !open && !fresh) || (open && entry_end != (entry_count == 8'd1));
        slot = open;
        last = open && entry_count == 8'd1;
        in_frame_next = open && !last;
        remaining_next = entry_count - 8'd1;
        usable_next = !entry_used || !entry_good;
      end
    end
  end

  // a transmitter that starts cannot open a frame at its first entry
  assign start = !processing && enable && transmitter_running;
  assign processing_next = (processing || start) && (enable || in_frame_next || last);

  always_ff @(posedge half_clk) begin
    if (half_rst) begin
      processing <= 1'b0;
      in_frame <= 1'b0;
      remaining <= 8'd0;
      usable <= 1'b0;
      fresh <= 1'b0;
      current_valid <= 1'b0;
      current_slot <= 1'b0;
      current_zero <= 1'b0;
      current_crc <= 1'b0;
      current_last <= 1'b0;
      read_request <= 1'b0;
      parity_error <= 1'b0;
      schedule_error <= 1'b0;
    end else begin
      processing <= processing_next;
      in_frame <= in_frame_next;
      remaining <= remaining_next;
      usable <= usable_next && !start;
      fresh <= start;
      current_valid <= processing;
      current_slot <= slot;
      current_zero <= zero;
      current_crc <= processing && current_last;
      current_last <= last;
      read_request <= slot;
      parity_error <= processing && !entry_good;
      schedule_error <= error;
    end
  end

  always_ff @(posedge half_clk) begin
    read_source <= entry[ENTRY_SOURCE_HI:ENTRY_SOURCE_LO];
    read_address <= entry[ENTRY_ADDR_HI:ENTRY_ADDR_LO];
  end

  assign issuing = processing || current_valid;

  // tag pipeline, aligned with the slot read for the same position
  logic [TX_TAG_BITS-1:0] tag;
  logic                   tag_valid;
  logic [15:0]            header_fields;
  logic [TX_TAG_BITS-1:0] tag_delayed;
  logic                   tag_delayed_valid;
  logic [15:0]            header_delayed;

  always_ff @(posedge half_clk) begin
    if (half_rst) begin
      tag_valid <= 1'b0;
      tag <= '0;
      tag_delayed_valid <= 1'b0;
      tag_delayed <= '0;
      entry_valid <= 1'b0;
      entry_tag <= '0;
    end else begin
      tag_valid <= current_valid;
      tag[TAG_SLOT] <= current_slot;
      tag[TAG_ZERO] <= current_zero;
      tag[TAG_CRC] <= current_crc;
      tag[TAG_HEADER] <= open;
      tag_delayed_valid <= tag_valid;
      tag_delayed <= tag;
      entry_valid <= tag_delayed_valid;
      entry_tag <= tag_delayed;
    end
  end

  always_ff @(posedge half_clk) begin
    header_fields <= {entry[ENTRY_INDEX_HI:ENTRY_INDEX_LO], entry_count};
    header_delayed <= header_fields;
  end

  assign header_load = tag_delayed_valid && tag_delayed[TAG_HEADER];
  assign header_word = {HEADER_CODE, header_delayed, header_crc8({HEADER_CODE, header_delayed})};

endmodule
