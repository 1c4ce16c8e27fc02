# Nebo-VWR relay fabric, 1.6 GHz grade: the specification's limits for nebo_vwr at clk_line 1.6 GHz,
# on the outline and pins of the 1.5 GHz release

kind = "block"
kit = "asap7"
cells = 176000                      # ceiling: twice the planned 88,000 placed cells

[limits]
ir_drop_pct = 2.5                   # static drop per rail

[power]
macro_mw.fakeregfile_128x64 = 2.56  # slot-buffer macro, 2.4 mW at 750 MHz scaled to 800 MHz; estimate, the model carries no power
macro_mw.fakeram7_128x64 = 0.854    # schedule macro, 0.8 mW at 375 MHz scaled to 400 MHz; estimate, the model carries no power

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power only

# clocks in functional mode; setup uncertainty stays at the 1.5 GHz values (3% of those periods),
# since the PHY clock's jitter does not shrink with the period; hold 8 ps

[[timing.clock]]
name = "clk_line"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_quarter"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.080]

[[timing.clock]]
name = "clk_trc"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift at 100 MHz on every clock, dividers bypassed

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# port budgets in functional mode, counted from the mean clock arrival at the registers;
# the PHY and trace engine budgets are the 1.5 GHz grade's, in absolute time

[[timing.port]]
name = ["rx_data*", "rx_mark*"]
modes = ["func"]
input_ns = [0.0, 0.240]

[[timing.port]]
name = ["tx_data*", "tx_mark*"]
modes = ["func"]
output_ns = [0.0, 0.265]

[[timing.port]]
name = ["trc_in*"]
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["trc_out*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# scan shift: every timed port on the shift clock

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# drivers and loads of every port in every mode

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and relay latency, printed by the bench's FIGURE lines: 16 ports x 32 bits x 1.6 GHz

[[goal]]
figure = "bench_throughput_gbps"
min = 819.2

[[goal]]
figure = "bench_relay_latency_cycles"
max = 18

# the 1.5 GHz release's outline, frozen at 56% utilization of its netlist: die 270.810 x 194.670 um

[[goal]]
figure = "die_area_um2"
max = 52719
