set platform [expr {[info exists env(PLATFORM_DIR)] ? $env(PLATFORM_DIR) : "$env(FLOW_HOME)/platforms/asap7"}]
set def_file $env(NETLIST_DEF)
set netlist $env(NETLIST_OUT)
if {![file exists $def_file]} {
  puts "ERROR: missing $def_file"
  exit 2
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file

# taps, fill and decap carry no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist
puts "netlist of [file tail $def_file] written to $netlist"
