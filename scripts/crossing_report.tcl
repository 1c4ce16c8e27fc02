source [file join [file dirname [info script]] timing_session.tcl]

set ratio_clocks {clk_line clk_half clk_quarter}
set outside_clocks {clk_trc pclk}
set spread_limit 60

# The 1.6 GHz grade builds its tree for less spread on the clk_half to
# clk_line pairs, whose setup is the tightest at 625 ps. The aim is noted
# beside the limit and never fails the report.
set half_line_aim 30

if {![info exists env(TIMING_CORNER)]} {
  set report [setting TIMING_REPORT $project/build/nebo_vwr/reports/crossing_report.rst]
  lassign [corner_rows [info script] {SS FF} [file rootname $report].log PERIOD] failed rows tagged
  set header {corner launch capture endpoints "worst setup" "worst hold" "flop pairs" "worst spread" limit aim result}
  set table [print_table $header $rows]
  set ratio_paths 0
  set notes {}
  foreach row $rows {
    lassign $row corner launch capture endpoints setup hold pairs spread limit aim
    if {[lindex $row end] eq "MISSED"} {
      set failed [expr {max($failed, 1)}]
    }
    if {$limit ne "-"} {
      incr ratio_paths $endpoints
    }
    if {$aim ne "-" && $spread > $aim} {
      lappend notes "At $corner the $launch to $capture spread of $spread ps is over the aim of $aim ps."
    }
  }
  set period unknown
  if {[dict exists $tagged PERIOD]} {
    set period [lindex [dict get $tagged PERIOD] 0 1]
  }
  if {$failed < 2 && $ratio_paths == 0} {
    puts "ERROR: no path crosses between clk_line, clk_half and clk_quarter, so the spread is unjudged"
    set failed 2
  }
  set title "Clock crossings"
  set handle [open $report w]
  puts $handle "$title\n[string repeat = [string length $title]]\n"
  puts $handle "The crossings are timed with clk_line at $period ps in functional mode.\
    Slack and spread are in ps. Spread is the largest difference in clock arrival between a launching and\
    a capturing clock pin of one timed pair, at the late derate. The aim is the spread that the 1.6 GHz\
    grade's tree is built for, and a spread over it is noted but does not fail the report.\n"
  puts $handle $table
  if {[llength $notes]} {
    puts $handle "\n[join $notes "\n"]"
  }
  close $handle
  puts "clk_line period $period ps"
  puts $table
  foreach note $notes {
    puts "note: $note"
  }
  puts "written to $report"
  puts [expr {$failed == 0 ? "crossing report: PASS" : "crossing report: FAIL"}]
  exit $failed
}

proc path_ends {launch capture delay} {
  return [find_timing_paths -from $launch -to $capture -path_delay $delay \
    -group_path_count 10000000 -endpoint_path_count 1]
}

proc pin_has_clock {pin clock} {
  foreach found [get_property $pin clocks] {
    if {[get_name $found] eq $clock} {
      return 1
    }
  }
  return 0
}

set corner $env(TIMING_CORNER)
load_session $corner
puts [join [list PERIOD $corner [line_period]] "\t"]

foreach name [concat $ratio_clocks $outside_clocks] {
  if {[get_clocks -quiet $name] eq ""} {
    give_up "the constraints define no clock $name"
  }
}

set pairs {}
foreach launch $ratio_clocks {
  foreach capture $ratio_clocks {
    if {$launch ne $capture} {
      lappend pairs [list $launch $capture 1]
    }
  }
}
foreach outside $outside_clocks {
  foreach other [concat $ratio_clocks $outside_clocks] {
    if {$other ne $outside} {
      lappend pairs [list $outside $other 0]
      if {$other ni $outside_clocks} {
        lappend pairs [list $other $outside 0]
      }
    }
  }
}

# path ends die at the next search, so each search is read out at once
proc read_ends {launch capture delay endpoints} {
  set worst ""
  foreach end [path_ends [get_clocks $launch] [get_clocks $capture] $delay] {
    set slack [format %.1f [expr {[$end slack] * 1e12}]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set capture_pin ""
    if {[$end is_check]} {
      set capture_pin [get_full_name [[$end target_clk_path] pin]]
    }
    dict set endpoints [get_full_name [$end pin]] $capture_pin
  }
  return [list [expr {$worst eq "" ? "-" : $worst}] $endpoints]
}

foreach pair $pairs {
  lassign $pair launch capture ratio
  lassign [read_ends $launch $capture max [dict create]] worst_setup endpoints
  lassign [read_ends $launch $capture min $endpoints] worst_hold endpoints

  # spread over every launching clock pin in the fan-in of each captured pin
  set flop_pairs 0
  set spread -
  set limit -
  set aim -
  set result -
  if {$ratio} {
    set spread 0.0
    set worst_pair ""
    set gate_ends 0
    dict for {endpoint capture_pin} $endpoints {
      if {$capture_pin eq ""} {
        continue
      }
      # A clock gate's enable is no flop pair: the gate sits above the
      # subtree that it drives, by design, and its check is in the slacks.
      if {![get_property [get_pins $capture_pin] is_register_clock]} {
        incr gate_ends
        continue
      }
      set capture_arrival [picoseconds [clock_arrival [get_pins $capture_pin]]]
      foreach start [get_fanin -to [get_pins $endpoint] -startpoints_only -flat] {
        if {![pin_has_clock $start $launch]} {
          continue
        }
        incr flop_pairs
        set difference [expr {abs($capture_arrival - [picoseconds [clock_arrival $start]])}]
        if {$difference > $spread} {
          set worst_pair "[get_full_name $start] to $capture_pin"
        }
        set spread [expr {max($spread, $difference)}]
      }
    }
    puts "$corner $launch to $capture: worst spread $spread ps, $worst_pair;\
      $gate_ends clock-gate enable ends left out of the spread"
    if {$flop_pairs == 0 && [dict size $endpoints] > $gate_ends} {
      give_up "$launch to $capture: [dict size $endpoints] ends but no flop pair was read"
    }
    set limit $spread_limit
    if {$launch eq "clk_half" && $capture eq "clk_line"} {
      set aim $half_line_aim
    }
    set result [expr {$spread > $spread_limit ? "MISSED" : "met"}]
    set spread [format %.1f $spread]
  }
  puts [join [list ROW $corner $launch $capture [dict size $endpoints] $worst_setup $worst_hold \
    $flop_pairs $spread $limit $aim $result] "\t"]
}
