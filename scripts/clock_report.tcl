source [file join [file dirname [info script]] timing_session.tcl]

# insertion limits in ps from the clk_line pin, none for the two outside clocks
set insertion_limits {clk_line 380 clk_half 450 clk_quarter 450 clk_trc {} pclk {}}
set skew_limit 60

# The mean clk_line arrival is kept near release 1.2's where the tree
# allows, so a difference over this is noted and never fails the report.
set reference_aim 10

# transmit port registers against the mean clk_line arrival, judged only when a limit is given
set transmit_limit [setting TX_REGISTER_LIMIT_PS ""]
if {$transmit_limit ne "" && (![string is double -strict $transmit_limit] || $transmit_limit < 0)} {
  give_up "TX_REGISTER_LIMIT_PS is not a time in ps: $transmit_limit"
}

if {![info exists env(TIMING_CORNER)]} {
  set log [setting TIMING_LOG $project/build/nebo_vwr/reports/clock_report.log]

  # release 1.2's mean clk_line arrival by corner
  set reference_file [setting CLOCK_REFERENCE $project/scripts/release_1.2_arrivals.txt]
  if {![file readable $reference_file]} {
    give_up "missing $reference_file"
  }
  set handle [open $reference_file]
  set reference [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^\s*(SS|TT|FF)\s+(-?[0-9.]+)\s*$} $line -> corner arrival]} {
      give_up "$reference_file: cannot read the line '$line'"
    }
    dict set reference $corner $arrival
  }
  close $handle
  foreach corner {SS TT FF} {
    if {![dict exists $reference $corner]} {
      give_up "$reference_file gives no mean arrival at $corner"
    }
  }

  # The typical corner gives only the mean clk_line arrival and the transmit registers.
  lassign [corner_rows [info script] {SS TT FF} $log {MEAN TRANSMIT}] failed rows tagged
  set header {corner clock sinks "insertion max" "insertion mean" limit skew "skew limit" "macro lead" result}
  puts [print_table $header $rows]
  foreach row $rows {
    if {[lindex $row end] ne "met"} {
      set failed [expr {max($failed, 1)}]
    }
  }
  puts "times in ps at the clock pins of registers and macros, late derate; skew over the registers,"
  puts "macro lead from the registers' mean to the earliest and latest macro clock pin; full log in $log"

  # clk_line mean arrival beside release 1.2's
  set means {}
  set notes {}
  foreach row [expr {[dict exists $tagged MEAN] ? [dict get $tagged MEAN] : {}}] {
    lassign $row corner period mean
    set difference [format %.1f [expr {$mean - [dict get $reference $corner]}]]
    set note "within $reference_aim ps"
    if {abs($difference) > $reference_aim} {
      set note "over $reference_aim ps"
      lappend notes "at $corner the mean clk_line arrival is $difference ps from release 1.2's"
    }
    lappend means [list $corner $period $mean [dict get $reference $corner] $difference $note]
  }
  puts ""
  puts [print_table {corner "clk_line period" "mean arrival" "release 1.2" difference "release 1.2 aim"} $means]
  foreach note $notes {
    puts "note: $note, over the $reference_aim ps aimed at where the tree allows"
  }

  # transmit port registers against the mean
  set transmit_rows {}
  foreach row [expr {[dict exists $tagged TRANSMIT] ? [dict get $tagged TRANSMIT] : {}}] {
    lassign $row corner registers earliest latest
    set result -
    if {$transmit_limit ne ""} {
      set result met
      if {max(abs($earliest), abs($latest)) > $transmit_limit} {
        set result MISSED
        set failed [expr {max($failed, 1)}]
      }
    }
    lappend transmit_rows [list $corner $registers $earliest $latest [expr {$transmit_limit eq "" ? "-" : $transmit_limit}] $result]
  }
  puts ""
  puts [print_table {corner "transmit registers" "earliest from mean" "latest from mean" limit result} $transmit_rows]
  puts "registers driving tx_data and tx_mark, clk_line arrival less the mean clk_line register arrival, ps"

  # every corner must have given both
  foreach corner {SS TT FF} {
    foreach {tag given} [list MEAN $means TRANSMIT $transmit_rows] {
      if {[lsearch -index 0 $given $corner] < 0 && $failed < 2} {
        puts "ERROR: the $corner session gave no [string tolower $tag] row"
        set failed 2
      }
    }
  }
  puts [expr {$failed == 0 ? "clock report: PASS" : "clock report: FAIL"}]
  exit $failed
}

set corner $env(TIMING_CORNER)
load_session $corner
puts "$corner divider flops left out: [divider_pins]"
puts "$corner clk_line period [line_period] ps"

set clocks [expr {$corner eq "TT" ? {clk_line 380} : $insertion_limits}]
foreach {name limit} $clocks {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    give_up "the constraints define no clock $name"
  }
  set arrivals {}
  set registers {}
  set macros {}
  set named {}
  set midway {}
  foreach pin [clock_sinks $clock] {
    set arrival [picoseconds [clock_arrival $pin]]
    lappend arrivals $arrival
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macros $arrival
    } else {
      lappend registers $arrival
      lappend midway [expr {([picoseconds [get_property $pin arrival_min_rise]] + $arrival) / 2}]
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
  if {$name eq "clk_line"} {
    set line_mean $mean
    puts [format "%s clk_line register mean %.1f ps late, %.1f ps midway between early and late" \
      $corner $mean [expr {[tcl::mathop::+ {*}$midway] / [llength $midway]}]]
    puts [join [list MEAN $corner [line_period] [format %.1f $mean]] "\t"]
  }
  if {$corner eq "TT"} {
    continue
  }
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

# Transmit port registers are the clock pins in the fan-in of tx_data and
# tx_mark, each port behind one register and buffers or inverters only.
set ports [get_ports -quiet {tx_data[*] tx_mark[*]}]
if {[llength $ports] == 0 && $transmit_limit ne ""} {
  give_up "no tx_data or tx_mark port, so the transmit registers cannot be judged"
}
set transmit {}
set other_cells 0
foreach port $ports {
  set starts [get_fanin -to $port -startpoints_only -flat]
  if {[llength $starts] != 1} {
    give_up "[get_full_name $port] has [llength $starts] start points, want one register"
  }
  set start [lindex $starts 0]
  if {![get_property $start is_register_clock] || [lmap found [get_property $start clocks] {get_name $found}] ne "clk_line"} {
    give_up "[get_full_name $port] starts at [get_full_name $start], which is no clk_line register clock pin"
  }
  set register [get_full_name [get_cells -of_objects $start]]
  foreach cell [get_fanin -to $port -flat -only_cells] {
    set name [get_full_name $cell]
    if {$name eq "" || $name eq $register} {
      continue
    }
    set library_cell [get_lib_cells -of_objects $cell]
    if {![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]} {
      incr other_cells
    }
  }
  dict set transmit [get_full_name $start] [picoseconds [clock_arrival $start]]
}
if {$other_cells} {
  puts "$corner transmit ports: $other_cells cells that are neither buffer nor inverter between register and port"
}
set deviations {}
dict for {pin arrival} $transmit {
  lappend deviations [list [format %.1f [expr {$arrival - $line_mean}]] $pin]
}
set deviations [lsort -real -index 0 $deviations]
foreach item [concat [lrange $deviations 0 2] [lrange $deviations end-2 end]] {
  puts "$corner transmit register [lindex $item 1] [lindex $item 0] ps from the mean"
}
if {[llength $deviations]} {
  puts [join [list TRANSMIT $corner [llength $deviations] [lindex $deviations 0 0] [lindex $deviations end 0]] "\t"]
} else {
  puts [join [list TRANSMIT $corner 0 - -] "\t"]
}
