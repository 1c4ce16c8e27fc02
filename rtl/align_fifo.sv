module align_fifo #(
  parameter int DEPTH = 6,
  parameter int TAG_BITS = 8,
  parameter bit WRITE_IS_HALF = 1'b0
) (
  input  logic                write_clk,
  input  logic                write_rst,
  input  logic                line_phase,
  input  logic                write_valid,
  input  logic [63:0]         write_data,
  input  logic [TAG_BITS-1:0] write_tag,
  input  logic                read_clk,
  input  logic                read_rst,
  input  logic                read_enable,
  input  logic [2:0]          fill,
  output logic                read_valid,
  output logic [63:0]         read_data,
  output logic [TAG_BITS-1:0] read_tag,
  output logic                drained
);

  // the half-rate side moves one entry in every clk_half cycle, so the fill
  // is a tap on a line of DEPTH - 1 entries clocked by clk_half
  localparam int ENTRY_BITS = TAG_BITS + 64;
  localparam int STAGES = (DEPTH > 2) ? DEPTH - 1 : 1;

  logic                  half_clk;
  logic                  half_rst;
  logic                  input_valid;
  logic [ENTRY_BITS-1:0] stage_input;
  logic [STAGES-1:0]     stage_valid;
  logic [ENTRY_BITS-1:0] stage [STAGES];
  logic                  tapped_valid;
  logic [ENTRY_BITS-1:0] tapped;

  // delay line
  always_ff @(posedge half_clk) begin
    if (half_rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= STAGES'({stage_valid, input_valid});
    end
  end

  always_ff @(posedge half_clk) begin
    stage[0] <= stage_input;
    for (int index = 1; index < STAGES; index++) begin
      stage[index] <= stage[index-1];
    end
  end

  always_comb begin
    tapped_valid = stage_valid[0];
    tapped = stage[0];
    for (int index = 1; index < STAGES; index++) begin
      if (int'(fill) == index) begin
        tapped_valid = stage_valid[index];
        tapped = stage[index];
      end
    end
  end

  if (WRITE_IS_HALF) begin : half_write

    assign half_clk = write_clk;
    assign half_rst = write_rst;
    assign input_valid = write_valid;
    assign stage_input = {write_tag, write_data};

    // line side takes the tap at mid edges
    always_ff @(posedge read_clk) begin
      if (read_rst) begin
        read_valid <= 1'b0;
      end else if (read_enable) begin
        read_valid <= tapped_valid;
      end
    end

    always_ff @(posedge read_clk) begin
      if (read_enable) begin
        read_tag <= tapped[ENTRY_BITS-1:64];
        read_data <= tapped[63:0];
      end
    end

    assign drained = !(|stage_valid) && !read_valid;

  end else begin : line_write

    logic [63:0]         landing_data [2];
    logic [TAG_BITS-1:0] landing_tag [2];
    logic [1:0]          write_pointer;
    logic [1:0]          published_pointer;
    logic [1:0]          read_pointer;
    logic                available;

    assign half_clk = read_clk;
    assign half_rst = read_rst;

    // two landing entries, since writes come at least two clk_line cycles apart
    always_ff @(posedge write_clk) begin
      if (write_rst) begin
        write_pointer <= 2'd0;
      end else if (write_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
    end

    always_ff @(posedge write_clk) begin
      if (write_valid) begin
        landing_data[write_pointer[0]] <= write_data;
        landing_tag[write_pointer[0]] <= write_tag;
      end
    end

    // a write is published only at edges where clk_half does not rise, which
    // gives the same timing as a direct crossing and keeps the half side from
    // seeing a pointer that changes on its own edge
    always_ff @(posedge write_clk) begin
      if (write_rst) begin
        published_pointer <= 2'd0;
      end else if (!line_phase) begin
        published_pointer <= write_valid ? write_pointer + 2'd1 : write_pointer;
      end
    end

    // half side takes each landing entry at the next clk_half edge
    assign available = read_enable && published_pointer != read_pointer;

    always_ff @(posedge read_clk) begin
      if (read_rst) begin
        read_pointer <= 2'd0;
      end else if (available) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end

    assign input_valid = available;
    assign stage_input = {landing_tag[read_pointer[0]], landing_data[read_pointer[0]]};

    assign read_valid = tapped_valid;
    assign read_tag = tapped[ENTRY_BITS-1:64];
    assign read_data = tapped[63:0];
    assign drained = write_pointer == read_pointer && !(|stage_valid);

  end

endmodule
