# Both modes share this file, so that port budgets, drivers and derates
# cannot drift apart. The mode comes from SIGNOFF_MODE (func or shift) and
# defaults to func.
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "nebo_vwr.sdc: unknown mode $mode"
}

# times in ps, loads in fF
# The clk_line period of functional mode is a parameter of the build:
# LINE_PERIOD_PS gives it for a speed grade (625 for the 1.6 GHz grade),
# and 666.667 (1.5 GHz) stands when it is unset. Every other figure below
# is absolute or follows from it.
set func_line_period 666.667
if {[info exists ::env(LINE_PERIOD_PS)] && $::env(LINE_PERIOD_PS) ne ""} {
    set func_line_period $::env(LINE_PERIOD_PS)
    if {![string is double -strict $func_line_period] || $func_line_period <= 0} {
        error "nebo_vwr.sdc: LINE_PERIOD_PS is not a period in ps: $func_line_period"
    }
}
set line_period [expr {$mode eq "func" ? $func_line_period : 10000.0}]
set trace_period [expr {$mode eq "func" ? 1000.0 : 10000.0}]
set apb_period 10000.0

# clk_line
create_clock -name clk_line -period $line_period [get_ports clk_line]

# clk_half and clk_quarter
# Generated clocks at the outputs of the divide-by-2 and divide-by-4 flops in
# clock_gen. In shift mode the bypass muxes pass the line branch instead, so
# the divided clocks do not exist there.
if {$mode eq "func"} {
    # divide-by-2 flop
    create_generated_clock -name clk_half -source [get_ports clk_line] -divide_by 2 \
        [get_pins clocks.u_half_flop/QN]
    # divide-by-4 flop
    create_generated_clock -name clk_quarter -source [get_ports clk_line] -divide_by 4 \
        [get_pins clocks.u_quarter_flop/QN]
}

# clk_trc
create_clock -name clk_trc -period $trace_period [get_ports clk_trc]

# pclk
create_clock -name pclk -period $apb_period [get_ports pclk]

# uncertainty, 3% of the 1.5 GHz periods for setup, the same at every
# grade, since the PHY clock's jitter does not shrink with the period
if {$mode eq "func"} {
    set_clock_uncertainty -setup 20 [get_clocks clk_line]
    set_clock_uncertainty -setup 40 [get_clocks clk_half]
    set_clock_uncertainty -setup 80 [get_clocks clk_quarter]
    set_clock_uncertainty -setup 30 [get_clocks clk_trc]
} else {
    set_clock_uncertainty -setup 300 [get_clocks {clk_line clk_trc}]
}
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
if {$mode eq "func"} {
    # functional mode selects the divided clocks at the bypass muxes
    set_case_analysis 0 [get_ports test_mode]
    # functional mode captures, scan shift is off
    set_case_analysis 0 [get_ports scan_en]
    # The timer keeps the AO22 arc of the test input open although its
    # select is held low, so clk_line would reach every divided register;
    # the arc is cut to match the mux's function in this mode.
    set_disable_timing -from B1 -to Y [get_cells {clocks.u_half_mux.u_cell clocks.u_quarter_mux.u_cell}]
} else {
    # shift mode selects the matched line branch at the bypass muxes
    set_case_analysis 1 [get_ports test_mode]
    # shift mode shifts every chain
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
# 5% on cells and nets; the macros have a typical view only and take 10%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

proc bus_ports {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    get_ports $bits
}

proc port_budget {clock input output inputs outputs} {
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $input $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $output $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# links, clk_line
if {$mode eq "func"} {
    port_budget clk_line 240 265 \
        [get_ports {rx_data[*] rx_mark[*]}] [get_ports {tx_data[*] tx_mark[*]}]
} else {
    port_budget clk_line 3000 3000 \
        [get_ports {rx_data[*] rx_mark[*]}] [get_ports {tx_data[*] tx_mark[*]}]
}

# trace bus, clk_trc
if {$mode eq "func"} {
    port_budget clk_trc 550 500 [get_ports {trc_in[*]}] [get_ports {trc_out[*]}]
} else {
    port_budget clk_trc 3000 3000 [get_ports {trc_in[*]}] [get_ports {trc_out[*]}]
}

# apb, pclk
port_budget pclk 4500 4500 \
    [get_ports {paddr[*] psel penable pwrite pwdata[*]}] [get_ports {prdata[*] pready pslverr}]

# scan chains, 30% of the period of each chain's clock
# In functional mode chains 0 to 13 hold clk_half flops, 14 to 16 clk_quarter
# flops and 17 to 28 clk_line flops; in shift mode these all run on the line
# branch. Chain 29 holds the clk_trc flops and chains 30 and 31 the pclk flops.
if {$mode eq "func"} {
    port_budget clk_half [expr {0.6 * $line_period}] [expr {0.6 * $line_period}] \
        [bus_ports scan_in 0 13] [bus_ports scan_out 0 13]
    port_budget clk_quarter [expr {1.2 * $line_period}] [expr {1.2 * $line_period}] \
        [bus_ports scan_in 14 16] [bus_ports scan_out 14 16]
    port_budget clk_line [expr {0.3 * $line_period}] [expr {0.3 * $line_period}] \
        [bus_ports scan_in 17 28] [bus_ports scan_out 17 28]
} else {
    port_budget clk_line [expr {0.3 * $line_period}] [expr {0.3 * $line_period}] \
        [bus_ports scan_in 0 28] [bus_ports scan_out 0 28]
}
port_budget clk_trc [expr {0.3 * $trace_period}] [expr {0.3 * $trace_period}] \
    [bus_ports scan_in 29 29] [bus_ports scan_out 29 29]
port_budget pclk [expr {0.3 * $apb_period}] [expr {0.3 * $apb_period}] \
    [bus_ports scan_in 30 31] [bus_ports scan_out 30 31]

# asynchronous resets
# Each reset is asserted without a clock and released through its own
# synchronizer. Its way to the synchronizer keeps a bound of one period of
# that clock, and removal is not timed.
foreach {reset clock period} [list line_rst_n clk_line $line_period trc_rst_n clk_trc $trace_period presetn pclk $apb_period] {
    set_input_delay 0 -clock $clock [get_ports $reset]
    # asserted asynchronously, bounded to one period of its clock
    set_max_delay -ignore_clock_latency $period -from [get_ports $reset]
    # released by its synchronizer, so no removal check at the pin
    set_false_path -hold -from [get_ports $reset]
}

# pclk crossings
# APB requests, answers, status and the synchronized presetn cross between
# pclk and the line group only through handshakes and two-flop
# synchronizers. Each way is bounded by one period of the line-group clock,
# which keeps the held data ahead of the synchronized request, and hold is
# not timed across.
set line_periods [list clk_line $line_period]
if {$mode eq "func"} {
    lappend line_periods clk_half [expr {2 * $line_period}] clk_quarter [expr {4 * $line_period}]
}
foreach {clock period} $line_periods {
    # handshake and synchronizer from pclk, bounded to one period of the line-group clock
    set_max_delay -ignore_clock_latency $period -from [get_clocks pclk] -to [get_clocks $clock]
    # handshake and synchronizer into pclk, bounded to one period of the line-group clock
    set_max_delay -ignore_clock_latency $period -from [get_clocks $clock] -to [get_clocks pclk]
    # synchronized crossing from pclk, hold not timed
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks $clock]
    # synchronized crossing into pclk, hold not timed
    set_false_path -hold -from [get_clocks $clock] -to [get_clocks pclk]
}
