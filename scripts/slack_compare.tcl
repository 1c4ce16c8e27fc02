source [file join [file dirname [info script]] timing_session.tcl]

set session_corner [setting TIMING_CORNER SS]
set session_mode [setting SIGNOFF_MODE func]
set session_check [setting SLACK_CHECK [dict get {SS setup FF hold} $session_corner]]
set output_file [setting SLACK_OUTPUT ""]
set base_file [setting SLACK_BASE ""]
set rerouted_file [setting SLACK_REROUTED ""]
set loss_limit [setting SLACK_LOSS_PS 5]
if {$session_mode ni {func shift}} {
  give_up "unknown mode $session_mode"
}
if {$session_check ni {setup hold}} {
  give_up "unknown check $session_check"
}
if {$output_file eq ""} {
  give_up "SLACK_OUTPUT names no file"
}

# up to four sessions run side by side
set_thread_count 1

# base slacks of this corner and mode
set base_slacks [dict create]
if {$base_file ne ""} {
  if {![file exists $base_file]} {
    give_up "missing $base_file"
  }
  set handle [open $base_file]
  foreach line [split [read $handle] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "ENDPOINT"} {
      dict set base_slacks [lindex $fields 1] [lindex $fields 2]
    }
  }
  close $handle
}

# load_session reads the constraints in functional mode, so the mode is set
# again just before the constraints are read
trace add execution read_sdc enter [list apply {{mode args} {set ::env(SIGNOFF_MODE) $mode}} $session_mode]
load_session $session_corner
puts "slack session: $session_check, mode $session_mode"

proc pin_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  return [get_full_name $net]
}

proc add_net {list_name net} {
  upvar 1 $list_name nets
  if {$net ne "" && $net ni $nets} {
    lappend nets $net
  }
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "-"
  }
  return [get_name $clock]
}

# nets of the worst path to a pin, as data, launch clock and capture clock,
# and the clocks of its port budget
proc path_nets {pin delay} {
  set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]

  # A full adder's carry output is listed among the endpoints, because its
  # loop through the sum output is broken there, but no path ends at it.
  # Its slack is that of the worst path through it.
  if {[llength $ends] == 0} {
    set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    give_up "no $delay path to [get_full_name $pin]"
  }
  set start [get_full_name [$worst startpoint]]
  set pins [[$worst path] pins]
  set data {}
  set launch {}
  set part data
  foreach path_pin $pins {
    if {$part eq "data"} {
      add_net data [pin_net $path_pin]
    } else {
      add_net launch [pin_net $path_pin]
    }

    # the pins behind a register output are its launch clock path
    if {[get_full_name $path_pin] eq $start} {
      set part launch
    }
  }
  set capture {}
  set target [$worst target_clk_path]
  if {$target ne "" && $target ne "NULL"} {
    foreach path_pin [$target pins] {
      add_net capture [pin_net $path_pin]
    }
  }
  set budget -
  if {[$worst is_output_delay]} {
    set budget output
  } elseif {[get_ports -quiet $start] ne ""} {
    set budget input
  }
  set clocks [list [clock_name [$worst source_clk]] [clock_name [$worst target_clk]]]
  return [list $start $budget {*}$clocks $data $launch $capture]
}

set property [dict get {setup slack_max hold slack_min} $session_check]
set delay [dict get {setup max hold min} $session_check]
set scale [expr {[sta::unit_scale time] / 1e-12}]
set handle [open $output_file w]

# Port budgets are set against the register nearest the mean clock arrival,
# so a rerouted net anywhere in a clock tree can move the budgets of that
# clock's ports. Each clock's reference and its rerouted nets are listed.
if {[info commands at_mean_arrival] ne ""} {
  foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    set index [lsearch -exact $words -reference_pin]
    set reference -
    if {$index >= 0} {
      set reference [get_full_name [lindex $words $index+1]]
    }
    puts $handle [join [list REFERENCE [get_name $clock] $reference] "\t"]
  }
}
if {$rerouted_file ne ""} {
  if {![file exists $rerouted_file]} {
    give_up "missing $rerouted_file"
  }
  set rerouted [dict create]
  set list_handle [open $rerouted_file]
  foreach line [split [read $list_handle] "\n"] {
    if {$line ne ""} {
      dict set rerouted $line 1
    }
  }
  close $list_handle
  set tree_nets [dict create]
  foreach net [get_nets *] {
    set name [get_full_name $net]
    if {![dict exists $rerouted $name]} {
      continue
    }
    set clocks {}
    foreach net_pin [get_pins -quiet -of_objects $net] {
      foreach clock [get_property $net_pin clocks] {
        lappend clocks [get_name $clock]
      }
    }
    foreach clock [lsort -unique $clocks] {
      dict lappend tree_nets $clock $name
    }
  }
  dict for {clock nets} $tree_nets {
    puts $handle [join [list TREE $clock [join $nets " "]] "\t"]
  }
}

set timed 0
set traced 0
foreach pin [sta::endpoints] {
  set value [get_property $pin $property]
  set name [get_full_name $pin]
  if {[string match -nocase "*inf*" $value]} {
    continue
  }
  if {![string is double -strict $value]} {
    give_up "unread slack $value at $name"
  }
  set slack [format %.3f [expr {$value * $scale}]]
  puts $handle [join [list ENDPOINT $name $slack] "\t"]
  incr timed

  if {[dict exists $base_slacks $name] && [dict get $base_slacks $name] - $slack > $loss_limit} {
    lassign [path_nets $pin $delay] start budget launch_clock capture_clock data launch capture
    puts $handle [join [list TRACE $name $start $budget $launch_clock $capture_clock \
      [join $data " "] [join $launch " "] [join $capture " "]] "\t"]
    incr traced
  }
}
puts $handle [join [list DONE $timed $traced] "\t"]
close $handle
puts "slack session: $timed timed endpoints, $traced traced, written to $output_file"
