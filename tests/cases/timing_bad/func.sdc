create_clock -name clk_line -period 666.667 [get_ports clk_line]
create_generated_clock -name clk_half -source [get_ports clk_line] -divide_by 2 [get_pins u_half_buf/Y]
create_generated_clock -name clk_quarter -source [get_pins u_half_buf/Y] -master_clock clk_half -divide_by 2 [get_pins u_quarter_buf/Y]
create_clock -name clk_trc -period 1000 [get_ports clk_trc]
create_clock -name pclk -period 10000 [get_ports pclk]

# the trace and APB clocks share nothing with the line group in this case
set_clock_groups -asynchronous -group {clk_line clk_half clk_quarter} -group clk_trc -group pclk
