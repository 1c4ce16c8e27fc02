# The added logic sits between registers of a 666.7 ps clock. About 300 ps
# are left to it once clock-to-output, setup, uncertainty, the spread of the
# trees and the long wires between the counters and the held flops are paid.
create_clock -name budget -period 300
set_input_delay 0 -clock budget [all_inputs]
set_output_delay 0 -clock budget [all_outputs]
