source [file join [file dirname [info script]] timing_session.tcl]

# insertion limits in ps from the clk_line pin, none for the two outside clocks
set insertion_limits {clk_line 380 clk_half 450 clk_quarter 450 clk_trc {} pclk {}}
set skew_limit 60

if {![info exists env(TIMING_CORNER)]} {
  set log [setting TIMING_LOG $project/build/nebo_vwr/reports/clock_report.log]
  lassign [corner_rows [info script] {SS FF} $log] failed rows
  set header {corner clock sinks "insertion max" "insertion mean" limit skew "skew limit" "macro lead" result}
  puts [print_table $header $rows]
  foreach row $rows {
    if {[lindex $row end] ne "met"} {
      set failed [expr {max($failed, 1)}]
    }
  }
  puts "times in ps at the clock pins of registers and macros, late derate; skew over the registers,"
  puts "macro lead from the registers' mean to the earliest and latest macro clock pin; full log in $log"
  puts [expr {$failed == 0 ? "clock report: PASS" : "clock report: FAIL"}]
  exit $failed
}

set corner $env(TIMING_CORNER)
load_session $corner
puts "$corner divider flops left out: [divider_pins]"

foreach {name limit} $insertion_limits {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    give_up "the constraints define no clock $name"
  }
  set arrivals {}
  set registers {}
  set macros {}
  set named {}
  foreach pin [clock_sinks $clock] {
    set arrival [picoseconds [clock_arrival $pin]]
    lappend arrivals $arrival
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macros $arrival
    } else {
      lappend registers $arrival
    }
    lappend named [list $arrival [get_full_name $pin]]
  }
  set named [lsort -real -index 0 $named]
  foreach item [concat [lrange $named 0 4] [lrange $named end-4 end]] {
    puts "$corner $name sink [lindex $item 1] [lindex $item 0] ps"
  }
  if {[llength $registers] == 0} {
    give_up "clock $name reaches no register"
  }
  set arrivals [lsort -real $arrivals]
  set registers [lsort -real $registers]
  set latest [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set skew [expr {[lindex $registers end] - [lindex $registers 0]}]
  set lead "-"
  if {[llength $macros]} {
    set macros [lsort -real $macros]
    set lead [format "%.1f to %.1f" [expr {$mean - [lindex $macros end]}] [expr {$mean - [lindex $macros 0]}]]
  }
  set result met
  if {($limit ne "" && $latest > $limit) || $skew > $skew_limit} {
    set result MISSED
  }
  set shown_limit [expr {$limit eq "" ? "-" : $limit}]
  puts [join [list ROW $corner $name [llength $arrivals] $latest [format %.1f $mean] $shown_limit \
    [format %.1f $skew] $skew_limit $lead $result] "\t"]
}
