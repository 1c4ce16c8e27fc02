set project [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  global env
  if {[info exists env($name)] && $env($name) ne ""} {
    return $env($name)
  }
  return $default
}

proc give_up {message} {
  puts "ERROR: $message"
  exit 2
}

proc load_session {corner} {
  global project
  set def_file [setting TIMING_DEF $project/build/nebo_vwr/7_final.def]
  set spef_file [setting TIMING_SPEF_$corner $project/build/signoff/nebo_vwr/parasitics/$corner.spef]

  # Sign-off writes TT.spef beside SS.spef, and a level that names only its
  # SS and FF parasitics would otherwise be timed at TT on another layout's.
  if {$corner eq "TT" && [setting TIMING_SPEF_TT ""] eq "" && [setting TIMING_SPEF_SS ""] ne ""} {
    set spef_file [file join [file dirname [setting TIMING_SPEF_SS ""]] TT.spef]
  }
  set sdc_file [setting TIMING_SDC $project/constraints/nebo_vwr.sdc]
  set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
  foreach required [list $def_file $spef_file $sdc_file $platform] {
    if {![file exists $required]} {
      give_up "missing $required"
    }
  }

  # views
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
  }
  set libraries {}
  foreach flavour {RVT LVT SLVT} {
    lappend libraries {*}[lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*]]
  }
  if {[llength $libraries] < 15} {
    give_up "found [llength $libraries] Liberty files for corner $corner, want 15"
  }
  foreach library $libraries {
    read_liberty $library
  }

  # the macros have a typical view only, read at every corner
  foreach macro {fakeregfile_128x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }

  # layout and constraints
  read_def $def_file
  read_spef $spef_file
  set ::env(SIGNOFF_MODE) func
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  puts "timing session: corner $corner, [file tail $def_file], [file tail $spef_file], [file tail $sdc_file]"
}

# one session for each corner, because a generated clock's latency mixes corners in a shared one;
# lines under the tags named beside ROW come back in a dictionary by tag
proc corner_rows {script corners log {tags {}}} {
  set rows {}
  set tagged [dict create]
  set failed 0
  file mkdir [file dirname $log]
  set handle [open $log w]
  foreach corner $corners {
    set ::env(TIMING_CORNER) $corner
    set status [catch {exec [info nameofexecutable] -no_init -exit $script 2>@1} output options]
    puts $handle $output
    set code 0
    if {$status} {
      set code [lindex [dict get $options -errorcode] end]
      if {![string is integer -strict $code] || $code == 0} {
        set code 2
      }
    }
    set found 0
    foreach line [split $output "\n"] {
      set fields [split $line "\t"]
      set tag [lindex $fields 0]
      if {[llength $fields] > 1 && $tag in [concat ROW $tags]} {
        if {$tag eq "ROW"} {
          lappend rows [lrange $fields 1 end]
        } else {
          dict lappend tagged $tag [lrange $fields 1 end]
        }
        incr found
      } elseif {[regexp {^(ERROR|Error|Signal \d+ received|child killed)} $line]} {
        puts "$corner: $line"
      }
    }
    if {$found == 0 && $code != 2} {
      puts "ERROR: the $corner session gave no result"
      set code 2
    }
    set failed [expr {max($failed, $code)}]
  }
  close $handle
  unset ::env(TIMING_CORNER)
  return [list $failed $rows $tagged]
}

proc print_table {header rows} {
  set widths {}
  foreach title $header {
    lappend widths [string length $title]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set lines {}
  foreach row [linsert $rows 0 $header] {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  set rule {}
  foreach width $widths {
    lappend rule [string repeat "=" $width]
  }
  set rule [join $rule "  "]
  return [join [list $rule [lindex $lines 0] $rule {*}[lrange $lines 1 end] $rule] "\n"]
}

proc picoseconds {value} {
  return [format "%.1f" [expr {$value * [sta::unit_scale time] / 1e-12}]]
}

proc line_period {} {
  return [format %.6g [expr {[get_property [get_clocks clk_line] period] * [sta::unit_scale time] / 1e-12}]]
}

# The arrival of a pin is the latest of all its clocks, so a pin that two
# clocks reach (a clock mux without case analysis) cannot be judged.
proc clock_arrival {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    give_up "[get_full_name $pin] is reached by [llength $clocks] clocks: [lmap clock $clocks {get_name $clock}]"
  }
  return [get_property $pin arrival_max_rise]
}

# Divider flops generate the divided clocks and sit ahead of the matched
# line branch on purpose, so they count as part of the generator.
proc divider_pins {} {
  set pins {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    foreach source [get_property $clock sources] {
      foreach start [get_fanin -to $source -startpoints_only -flat] {
        lappend pins [get_full_name $start]
      }
    }
  }
  return [lsort -unique $pins]
}

proc clock_sinks {clock} {
  set dividers [divider_pins]
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend sinks [get_full_name $pin]
  }
  foreach instance [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      foreach found [get_property $pin clocks] {
        if {[get_name $found] eq [get_name $clock]} {
          lappend sinks [get_full_name $pin]
        }
      }
    }
  }
  set kept {}
  foreach name [lsort -unique $sinks] {
    if {$name ni $dividers} {
      lappend kept [get_pins $name]
    }
  }
  return $kept
}
