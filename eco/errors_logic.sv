// Logic that the error summary adds to the routed layout. Every input is a
// register output as the layout has it (complemented) or the data input
// that a changed register had before, so the ECO joins it by net names.
module errors_logic (
  input  logic [767:0] line_counts_n,
  input  logic [767:0] half_counts_n,
  input  logic mirror_half_n,
  input  logic mirror_quarter_n,
  input  logic [13:0] address_n,
  input  logic [2:0] state_n,
  input  logic write_n,
  input  logic quarter_rst_n,
  input  logic errors_held_n,
  input  logic port_errors_held_n,
  input  logic status_data_before,
  input  logic port_status_data_before,
  output logic errors_held_next,
  output logic port_errors_held_next,
  output logic status_data,
  output logic port_status_data
);

  (* keep *) logic [15:0] line_errors;
  (* keep *) logic [15:0] half_errors;
  logic [15:0] port_errors;
  logic [1:0] quarter_phase;
  logic [13:0] address;
  logic [5:0] port_block;
  logic [3:0] status_port;
  logic decide;
  logic status_read;
  logic port_status_read;

  // per port, three line and three half counters of 16 bits
  // The line and half counters of a port lie far apart, so each unit's part
  // is reduced on its own before the two meet.
  for (genvar p = 0; p < 16; p++) begin : g_port
    assign line_errors[p] = line_counts_n[48 * p +: 48] != '1;
    assign half_errors[p] = half_counts_n[48 * p +: 48] != '1;
  end
  assign port_errors = line_errors | half_errors;

  // held summary, loaded in the third line cycle of each quarter cycle
  assign quarter_phase = {mirror_quarter_n, mirror_half_n};
  assign address = ~address_n;
  assign port_block = address[9:4];
  assign status_port = 4'(port_block - 6'd4);
  assign errors_held_next = quarter_phase == 2'd2 ? port_errors != '0 : ~errors_held_n;
  assign port_errors_held_next = quarter_phase == 2'd2 ? port_errors[status_port] : ~port_errors_held_n;

  // answer bits, set over the data that the reads had before
  assign decide = ~state_n == 3'd1 && quarter_rst_n;
  assign status_read = decide && address == 14'd2 && write_n;
  assign port_status_read = decide && address[13:10] == 4'd0 && port_block >= 6'd4 && port_block <= 6'd19
                            && address[3:0] == 4'd1 && write_n;
  assign status_data = status_data_before || (status_read && ~errors_held_n);
  assign port_status_data = port_status_data_before || (port_status_read && ~port_errors_held_n);

endmodule
