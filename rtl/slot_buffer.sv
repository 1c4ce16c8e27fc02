module slot_buffer
  import vwr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          write_valid,
  input  logic [INDEX_BITS-1:0]         write_index,
  input  logic [SLOT_BITS-1:0]          write_data,
  input  logic [1:0]                    read_enable,
  input  logic [1:0][INDEX_BITS-2:0]    read_address,
  output logic [1:0][SLOT_BITS-1:0]     read_data,
  output logic                          slot_written
);

  logic [1:0]            bank_write;
  logic [INDEX_BITS-2:0] row;
  logic [SLOT_BITS-1:0]  stage_data;

  // write stage
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_write <= 2'b00;
    end else begin
      bank_write[0] <= write_valid && !write_index[0];
      bank_write[1] <= write_valid && write_index[0];
    end
  end

  always_ff @(posedge clk) begin
    row <= write_index[INDEX_BITS-1:1];
    stage_data <= write_data;
  end

  assign slot_written = |bank_write;

  // bank 0 holds even indices, bank 1 odd
  for (genvar bank = 0; bank < 2; bank++) begin : banks
    sram_1r1w_128x64 memory (
      .clk           (clk),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address[bank]),
      .read_data     (read_data[bank]),
      .write_enable  (bank_write[bank]),
      .write_address (row),
      .write_data    (stage_data)
    );
  end

endmodule
