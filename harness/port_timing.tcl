source [file join [file dirname [info script]] .. scripts timing_session.tcl]

set views [setting HARNESS_VIEWS $project/build/nebo_vwr/views]
set arrivals [setting HARNESS_ARRIVALS $views]

# functional clk_line period in ps, as the constraints take it
set line_period [setting LINE_PERIOD_PS 666.667]
if {![string is double -strict $line_period] || $line_period <= 0} {
  give_up "LINE_PERIOD_PS is not a period in ps: $line_period"
}

if {![info exists env(TIMING_CORNER)]} {
  set log [setting HARNESS_LOG $views/port_timing.log]
  lassign [corner_rows [info script] {SS TT FF} $log] failed rows
  set header {corner ports clock budget "mean arrival" "setup slack" "hold slack" "worst setup at" "worst hold at" result}
  puts [print_table $header $rows]
  foreach row $rows {
    if {[lindex $row end] ne "met"} {
      set failed [expr {max($failed, 1)}]
    }
  }
  puts "clk_line period $line_period ps; times in ps, budgets outside the block from its mean clock arrival,"
  puts "full log in $log"
  puts [expr {$failed == 0 ? "port timing: PASS" : "port timing: FAIL"}]
  exit $failed
}

set corner $env(TIMING_CORNER)
puts "$corner clk_line period $line_period ps"
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set model $views/nebo_vwr_$corner.lib
set arrival_file $arrivals/nebo_vwr_${corner}_arrival.tcl
foreach required [list $views/nebo_vwr.lef $model $arrival_file] {
  if {![file exists $required]} {
    give_up "missing $required"
  }
}

# kit and block views, no netlist of the block
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $views/nebo_vwr.lef
foreach flavour {RVT LVT SLVT} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*]] {
    read_liberty $library
  }
}
read_liberty $model
read_verilog $project/harness/nebo_vwr_harness.v
link_design nebo_vwr_harness
source $arrival_file

# clocks at the top's pins
create_clock -name clk_line -period $line_period [get_ports clk_line]
create_clock -name clk_trc -period 1000.0 [get_ports clk_trc]
create_clock -name pclk -period 10000.0 [get_ports pclk]
set_clock_uncertainty -setup 20 [get_clocks clk_line]
set_clock_uncertainty -setup 30 [get_clocks clk_trc]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The block's model counts from its clock pins, so the clocks are
# propagated there. The harness registers stand where a balanced top tree
# puts them, as early and as late as the block's register nearest its mean
# clock arrival.
foreach pin {clk_line clk_trc pclk} {
  set_propagated_clock [get_pins block/$pin]
}
foreach {register clock} {link_launch clk_line link_capture clk_line trace_capture clk_trc apb_capture pclk} {
  set_clock_latency -min $early_arrival($clock) [get_pins $register/CLK]
  set_clock_latency -max $late_arrival($clock) [get_pins $register/CLK]
}

# The model's delay arcs take sign-off's 5% derate like every cell; its
# checks already hold it.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

proc bits {name first last} {
  set ports {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend ports "$name\[$bit\]"
  }
  return $ports
}

# the scan budgets are 30% of each chain's period, rounded to 0.1 ps
proc line_share {fraction} {
  global line_period
  return [expr {round($fraction * $line_period * 10) / 10.0}]
}

# port budgets outside the block, ps
set budgets [list \
  "link receive" {rx_data[*] rx_mark[*]} clk_line input 240 \
  "link transmit" {tx_data[*] tx_mark[*]} clk_line output 265 \
  "trace in" {trc_in[*]} clk_trc input 550 \
  "trace out" {trc_out[*]} clk_trc output 500 \
  "APB in" {paddr[*] psel penable pwrite pwdata[*]} pclk input 4500 \
  "APB out" {prdata[*] pready pslverr} pclk output 4500 \
  "scan in, half" [bits scan_in 0 13] clk_line input [line_share 0.6] \
  "scan out, half" [bits scan_out 0 13] clk_line output [line_share 0.6] \
  "scan in, quarter" [bits scan_in 14 16] clk_line input [line_share 1.2] \
  "scan out, quarter" [bits scan_out 14 16] clk_line output [line_share 1.2] \
  "scan in, line" [bits scan_in 17 28] clk_line input [line_share 0.3] \
  "scan out, line" [bits scan_out 17 28] clk_line output [line_share 0.3] \
  "scan in, trace" [bits scan_in 29 29] clk_trc input 300 \
  "scan out, trace" [bits scan_out 29 29] clk_trc output 300 \
  "scan in, APB" [bits scan_in 30 31] pclk input 3000 \
  "scan out, APB" [bits scan_out 30 31] pclk output 3000]

# Budgets count from the block's register nearest the mean clock arrival,
# so the outside launches and captures at that register's arrival.
foreach {label patterns clock direction budget} $budgets {
  set ports [get_ports $patterns]
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max [expr {$budget + $late_arrival($clock)}] $ports
    set_input_delay -clock $clock -min $early_arrival($clock) $ports
  } else {
    set_output_delay -clock $clock -max [expr {$budget - $early_arrival($clock)}] $ports
    set_output_delay -clock $clock -min [expr {-$late_arrival($clock)}] $ports
  }
}

# Chains 0 to 13 and 14 to 16 run on clk_half and clk_quarter inside the
# block, which its model shows only through the clk_line pin, so their scan
# ports have two and four clk_line periods.
foreach {first last cycles} {0 13 2 14 16 4} {
  set_multicycle_path $cycles -setup -from [get_ports [bits scan_in $first $last]]
  set_multicycle_path [expr {$cycles - 1}] -hold -from [get_ports [bits scan_in $first $last]]
  set_multicycle_path $cycles -setup -to [get_ports [bits scan_out $first $last]]
  set_multicycle_path [expr {$cycles - 1}] -hold -to [get_ports [bits scan_out $first $last]]
}

# worst slack and its far end over the paths that a selection gives
proc worst {kind selection} {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind {*}$selection -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    give_up "no $kind path for $selection"
  }
  set start [get_full_name [[$worst startpoint] pin]]
  set end [get_full_name [[$worst endpoint] pin]]
  return [list [format %.1f [sta::time_sta_ui [$worst slack]]] $start $end]
}

proc result {setup hold} {
  expr {$setup >= 0 && $hold >= 0 ? "met" : "MISSED"}
}

foreach {label patterns clock direction budget} $budgets {
  set ports [get_ports $patterns]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  lassign [worst max [list $side $ports]] setup setup_start setup_end
  lassign [worst min [list $side $ports]] hold hold_start hold_end
  set setup_at [expr {$direction eq "input" ? $setup_start : $setup_end}]
  set hold_at [expr {$direction eq "input" ? $hold_start : $hold_end}]
  puts [join [list ROW $corner $label $clock [format %g $budget] $mean_arrival($clock) $setup $hold $setup_at $hold_at \
    [result $setup $hold]] "\t"]
}

# register paths through the block's pins
foreach {label clock selection} [list \
  "register to rx_data\[0\]" clk_line [list -through [get_pins {block/rx_data[0]}]] \
  "tx_data\[0\] to register" clk_line [list -to [get_pins link_capture/D]] \
  "trc_out\[0\] to register" clk_trc [list -to [get_pins trace_capture/D]] \
  "prdata\[0\] to register" pclk [list -to [get_pins apb_capture/D]]] {
  lassign [worst max $selection] setup
  lassign [worst min $selection] hold
  puts [join [list ROW $corner $label $clock - $mean_arrival($clock) $setup $hold - - [result $setup $hold]] "\t"]
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
