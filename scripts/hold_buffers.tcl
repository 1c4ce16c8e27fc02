source [file join [file dirname [info script]] timing_session.tcl]

set_thread_count 2
# the launch and capture walks recurse once for each level of logic
interp recursionlimit {} 20000

set def_file [setting TIMING_DEF $project/build/nebo_vwr/7_final.def]
set sdc_file [setting TIMING_SDC $project/constraints/nebo_vwr.sdc]
set spef_file [setting TIMING_SPEF_FF ""]
set report [setting TIMING_REPORT $project/build/nebo_vwr/checks/hold_buffers.rst]
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
foreach required [concat $def_file $sdc_file $platform $spef_file] {
  if {![file readable $required]} {
    give_up "missing $required"
  }
}

set ratio_clocks {clk_line clk_half clk_quarter}
set classes {macro scan ratio port other}
set class_titles {
  macro "macro inputs"
  scan "scan shift links"
  ratio "ratio crossings"
  port "ports"
  other "other"
}

# views, fast corner
set views [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend views $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach flavour {LVT RVT SLVT} {
  foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend views $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_FF_nldm_$issue.lib.gz
  }
  lappend views $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_FF_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeram7_128x64} {
  lappend views $platform/lef/$macro.lef $platform/lib/NLDM/$macro.lib
}
foreach view $views {
  set command [expr {[string match *.lef $view] ? "read_lef" : "read_liberty"}]
  if {[catch {$command $view} message]} {
    give_up "cannot read $view: $message"
  }
}

if {[catch {read_def $def_file} message]} {
  give_up "cannot read $def_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  give_up "$def_file holds no placed cells"
}

# cell kinds
# The repair names every buffer that it adds for hold "hold<n>". The same
# delay cells (HB*) also appear under the names of setup, slew and port
# repairs, so the master alone does not make a hold buffer.
set hold_buffers {}
set placed_cells 0
set other_delay_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set kind($inst) macro
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match FILLER* $master_name]
      || [string match DECAP* $master_name] || [string match TAPCELL* $master_name]} {
    set kind($inst) fill
  } elseif {[$master isSequential]} {
    set kind($inst) register
  } elseif {[string match TIE* $master_name]} {
    set kind($inst) tie
  } else {
    set kind($inst) logic
  }
  if {$kind($inst) ni {macro fill} && [$inst isPlaced]} {
    incr placed_cells
  }
  set buffer [expr {[string match HB* $master_name] || [string match BUF* $master_name]}]
  if {$buffer && [regexp {^hold\d+$} [$inst getName]]} {
    lappend hold_buffers $inst
  } elseif {[string match HB* $master_name]} {
    incr other_delay_cells
  }
}
puts "[file tail $def_file]: $placed_cells placed standard cells without fill, decap and tap cells,\
  [llength $hold_buffers] hold buffers"
if {[llength $hold_buffers] == 0} {
  puts "ERROR: no hold buffer (an HB* or BUF* cell named hold<n>) in $def_file"
  puts "hold buffers: FAIL"
  exit 1
}

# constraints, functional mode
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) FF
set ::env(SIGNOFF_ROLE) fast
set ::clock_tree_built 0
if {[catch {read_sdc $sdc_file} message]} {
  give_up "cannot read $sdc_file: $message"
}
foreach name $ratio_clocks {
  if {[get_clocks -quiet $name] eq ""} {
    give_up "the constraints define no clock $name"
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# clocks of registers and macros
proc pin_clocks {pin} {
  set names {}
  foreach clock [get_property [get_pins $pin] clocks] {
    lappend names [get_name $clock]
  }
  return [lsort -unique $names]
}

foreach inst [$block getInsts] {
  if {$kind($inst) ni {register macro}} {
    continue
  }
  set clocks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [get_property [get_pins $pin] is_register_clock]} {
      set clock_pin($iterm) 1
      lappend clocks {*}[pin_clocks $pin]
    }
  }
  set inst_clocks($inst) [lsort -unique $clocks]
}

proc signal_inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# launch tags of a net: reg:<clock> for a register or macro output, port for
# an input port, through any logic
proc launch_tags {net} {
  global launch_memo kind inst_clocks clock_ports
  if {[info exists launch_memo($net)]} {
    return $launch_memo($net)
  }
  set launch_memo($net) {}
  set tags {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT} && [$bterm getName] ni $clock_ports} {
      lappend tags port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    switch $kind($inst) {
      register -
      macro {
        foreach clock $inst_clocks($inst) {
          lappend tags reg:$clock
        }
      }
      logic {
        foreach input [signal_inputs $inst] {
          lappend tags {*}[launch_tags $input]
        }
      }
    }
  }
  set launch_memo($net) [lsort -unique $tags]
  return $launch_memo($net)
}

# capture tags of a net: macro, si, d:<clock> for any other register input,
# port for an output port, through any logic
proc capture_tags {net} {
  global capture_memo kind inst_clocks clock_pin
  if {[info exists capture_memo($net)]} {
    return $capture_memo($net)
  }
  set capture_memo($net) {}
  set tags {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      lappend tags port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [info exists clock_pin($iterm)]} {
      continue
    }
    set inst [$iterm getInst]
    switch $kind($inst) {
      macro {
        lappend tags macro
      }
      register {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend tags si
        } else {
          foreach clock $inst_clocks($inst) {
            lappend tags d:$clock
          }
        }
      }
      logic {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend tags {*}[capture_tags [$output getNet]]
          }
        }
      }
    }
  }
  set capture_memo($net) [lsort -unique $tags]
  return $capture_memo($net)
}

proc buffer_like {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match HB* $name] || [string match BUF* $name] || [string match INV* $name]}
}

proc net_of {inst direction} {
  foreach iterm [$inst getITerms] {
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# driver pin behind buffers and inverters
proc buffered_start {net} {
  global kind
  for {set depth 0} {$depth < 200} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        return [list port [$bterm getName] ""]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {$kind($inst) eq "logic" && [buffer_like $inst] && [net_of $inst in] ne "NULL"} {
      set net [net_of $inst in]
      continue
    }
    return [list [expr {$kind($inst) in {register macro} ? "pin" : "logic"}] [$inst getName] \
      [[$driver getMTerm] getName]]
  }
  return {}
}

# hold buffers in the buffer and inverter chain ahead of a pin
proc hold_buffers_ahead {net} {
  global kind
  set count 0
  for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {$kind($inst) ne "logic" || ![buffer_like $inst]} {
      break
    }
    if {[regexp {^hold\d+$} [$inst getName]]} {
      incr count
    }
    set net [net_of $inst in]
  }
  return $count
}

# classes of each hold buffer
proc served_classes {launches captures} {
  global ratio_clocks
  set served {}
  foreach capture $captures {
    if {$capture eq "macro"} {
      lappend served macro
      continue
    }
    if {$capture eq "port"} {
      lappend served port
      continue
    }
    foreach launch $launches {
      if {$launch eq "port"} {
        lappend served port
      } elseif {$capture eq "si"} {
        lappend served scan
      } else {
        set launch_clock [string range $launch 4 end]
        set capture_clock [string range $capture 2 end]
        if {$launch_clock ne $capture_clock && $launch_clock in $ratio_clocks && $capture_clock in $ratio_clocks} {
          lappend served ratio
        } else {
          lappend served other
        }
      }
    }
  }
  return [lsort -unique $served]
}

foreach class $classes {
  set counts($class) 0
}
set several 0
set combinations [dict create]
set unended 0
set ratio_pairs [dict create]
foreach inst $hold_buffers {
  set input [net_of $inst in]
  set output [net_of $inst out]
  if {$input eq "NULL" || $output eq "NULL"} {
    set launches {}
    set captures {}
  } else {
    set launches [launch_tags $input]
    set captures [capture_tags $output]
  }
  set served [served_classes $launches $captures]
  if {[llength $served] == 0} {
    incr unended
    set served other
  }
  if {[llength $served] > 1} {
    incr several
    set titles {}
    foreach class $classes {
      if {$class in $served} {
        lappend titles [dict get $class_titles $class]
      }
    }
    dict incr combinations [join $titles ", "]
  }
  foreach class $classes {
    if {$class in $served} {
      incr counts($class)
      break
    }
  }
  if {$class eq "ratio"} {
    foreach launch $launches {
      foreach capture $captures {
        set launch_clock [string range $launch 4 end]
        set capture_clock [string range $capture 2 end]
        if {[string match reg:* $launch] && [string match d:* $capture] && $launch_clock ne $capture_clock
            && $launch_clock in $ratio_clocks && $capture_clock in $ratio_clocks} {
          dict incr ratio_pairs "$launch_clock to $capture_clock"
        }
      }
    }
  }
}

set total [llength $hold_buffers]
set rows {}
foreach class $classes {
  lappend rows [list [dict get $class_titles $class] $counts($class) [format "%.1f%%" [expr {100.0 * $counts($class) / $total}]]]
}
lappend rows [list total $total 100.0%]
set table [print_table {class buffers share} $rows]

# clock arrivals, from the SPEF when one is given and otherwise from wire
# estimates of the placement
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
  read_spef $spef_file
  set wires "extracted wires of [file tail $spef_file]"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "wires estimated from the placement"
}

proc clock_pin_of {name} {
  foreach pin {CLK clk} {
    set found [get_pins -quiet $name/$pin]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

# late and early rising arrival at a register clock pin
proc flop_arrivals {name} {
  set pin [clock_pin_of $name]
  if {$pin eq "" || [llength [get_property $pin clocks]] != 1} {
    return {}
  }
  return [list [picoseconds [get_property $pin arrival_max_rise]] [picoseconds [get_property $pin arrival_min_rise]]]
}

proc location {name} {
  global block
  set box [[$block findInst $name] getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return -
  }
  format %.1f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# clock arrivals at the registers
set arrival_rows {}
foreach name [concat $ratio_clocks clk_trc pclk] {
  set late {}
  set early {}
  foreach pin [all_registers -clock [get_clocks $name] -clock_pins] {
    if {[llength [get_property $pin clocks]] == 1} {
      lappend late [picoseconds [get_property $pin arrival_max_rise]]
      lappend early [picoseconds [get_property $pin arrival_min_rise]]
    }
  }
  lappend arrival_rows [list $name [llength $late] [mean $early] [mean $late]]
}
set arrival_table [print_table {clock registers "mean early (ps)" "mean late (ps)"} $arrival_rows]

# Scan links are read from the SI pins back through buffers and inverters.
# The spread is the late capture arrival minus the early launch arrival,
# before the reconvergence credit, which is small where two clocks part at
# the clock generator.
set links {}
foreach inst [$block getInsts] {
  if {$kind($inst) ne "register"} {
    continue
  }
  set iterm [$inst findITerm SI]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set start [buffered_start [$iterm getNet]]
  if {[lindex $start 0] ne "pin"} {
    continue
  }
  set launch [lindex $start 1]
  set capture [$inst getName]
  set launch_arrivals [flop_arrivals $launch]
  set capture_arrivals [flop_arrivals $capture]
  if {$launch_arrivals eq "" || $capture_arrivals eq ""} {
    continue
  }
  set launch_clock [pin_clocks [get_full_name [clock_pin_of $launch]]]
  set capture_clock [pin_clocks [get_full_name [clock_pin_of $capture]]]
  lassign [location $launch] x0 y0
  lassign [location $capture] x1 y1
  set distance [format %.1f [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]]
  set spread [format %.1f [expr {[lindex $capture_arrivals 0] - [lindex $launch_arrivals 1]}]]
  set buffers [hold_buffers_ahead [$iterm getNet]]
  lappend links [list $launch $capture $launch_clock $capture_clock $spread $distance $buffers]
}

set link_rows {}
foreach {title crossing} {"one clock" 0 "two clocks" 1} {
  set count 0
  set buffered 0
  set buffers_total 0
  set spreads_buffered {}
  set spreads_plain {}
  foreach link $links {
    lassign $link launch capture launch_clock capture_clock spread distance buffers
    if {($launch_clock ne $capture_clock) != $crossing} {
      continue
    }
    incr count
    if {$buffers > 0} {
      incr buffered
      incr buffers_total $buffers
      lappend spreads_buffered $spread
    } else {
      lappend spreads_plain $spread
    }
  }
  lappend link_rows [list $title $count $buffered $buffers_total [mean $spreads_buffered] [mean $spreads_plain]]
}
set link_table [print_table {"launch and capture" links "with hold buffers" "hold buffers" "spread, buffered (ps)" \
  "spread, unbuffered (ps)"} $link_rows]

set examples {}
foreach link [lsort -integer -decreasing -index 6 $links] {
  lassign $link launch capture launch_clock capture_clock spread distance buffers
  if {$launch_clock ne $capture_clock && [llength $examples] < 3} {
    lappend examples [list "$launch ($launch_clock)" "$capture ($capture_clock)" $buffers $spread $distance]
  }
}
set example_table [print_table {launch capture "hold buffers" "spread (ps)" "distance (um)"} $examples]

# macro input pins
set macro_pins [dict create]
foreach inst [$block getInsts] {
  if {$kind($inst) ne "macro"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [info exists clock_pin($iterm)] || [$iterm getNet] eq "NULL"} {
      continue
    }
    regsub {\[\d+\]$} [[$iterm getMTerm] getName] {} bus
    set key [list [[$inst getMaster] getName] $bus]
    set buffers [hold_buffers_ahead [$iterm getNet]]
    set from_register [expr {[lindex [buffered_start [$iterm getNet]] 0] eq "pin"}]
    if {![dict exists $macro_pins $key]} {
      dict set macro_pins $key {0 0 0 0}
    }
    lassign [dict get $macro_pins $key] pins buffered total registers
    dict set macro_pins $key [list [incr pins] [expr {$buffered + ($buffers > 0)}] [incr total $buffers] \
      [expr {$registers + $from_register}]]
  }
}
set pin_rows {}
dict for {key values} $macro_pins {
  lappend pin_rows [concat $key $values]
}
set pin_rows [lsort -integer -decreasing -index 4 $pin_rows]
set pin_table [print_table {macro pin pins "with hold buffers" "hold buffers" "fed by a register"} $pin_rows]

set combination_rows {}
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $combinations] {
  lappend combination_rows [list $name $count]
}
set combination_table [print_table {"classes served" buffers} $combination_rows]

set pair_rows {}
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $ratio_pairs] {
  lappend pair_rows [list $pair $count]
}
set pair_table [print_table {"launch to capture" buffers} $pair_rows]

# report
set summary [list \
  "placed standard cells without fill, decap and tap cells: $placed_cells" \
  "hold buffers serving more than one class: $several" \
  "hold buffers with no endpoint or no startpoint: $unended" \
  "HB cells under other names (setup, slew and port repair), not counted: $other_delay_cells"]
puts "hold buffers of [file tail $def_file]"
puts $table
puts [join $summary "\n"]
puts "buffers serving several classes\n$combination_table"
puts "macro pins behind hold buffers\n$pin_table"
puts "ratio crossings behind hold buffers, by clock pair (a buffer can serve several)\n$pair_table"
puts "clock arrivals at the registers, $wires, fast corner\n$arrival_table"
puts "scan links\n$link_table"
puts "crossing scan links with the most hold buffers\n$example_table"

file mkdir [file dirname $report]
set handle [open $report w]
set title "Hold buffers of [file tail $def_file]"
puts $handle "$title\n[string repeat = [string length $title]]\n"
puts $handle "Each buffer that the hold repair placed (an HB* or BUF* cell named hold<n>) is followed forward\
  through the logic to the register, macro and port pins that it feeds, and backward to the registers and ports\
  that reach it. A buffer serving several classes is counted under the first one of the table.\n"
puts $handle "$table\n"
foreach line $summary {
  puts $handle "- $line"
}
puts $handle "\n$combination_table\n"
puts $handle "Macro pins\n----------\n\n$pin_table\n"
puts $handle "Ratio crossings\n---------------\n\nA buffer is counted once for each clock pair that it serves.\n\n$pair_table\n"
puts $handle "Clock arrivals\n--------------\n\nArrivals are taken at the fast corner with $wires.\n\n$arrival_table\n"
puts $handle "Scan links\n----------\n\nThe spread of a link is the late arrival at the capturing clock pin minus the early\
  arrival at the launching one, before the reconvergence credit.\n\n$link_table\n\n$example_table"
close $handle
puts "written to $report"
puts "hold buffers: PASS"
exit 0
