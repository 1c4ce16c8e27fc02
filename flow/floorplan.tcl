source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_corners
read_kit_lefs
read_verilog $::env(NETLIST)
link_design $design
read_constraints
set_wire_values

# The clock generator's cells and the clock gates stay as written, so
# repairs cannot resize the dividers and unbalance the three trees.
set_dont_touch [get_cells -quiet clocks.u_*]
set_dont_touch [get_cells -quiet -filter "ref_name =~ ICG*" *]

set block [ord::get_db_block]

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization 0.56
set aspect 1.4
set site_width 0.054
set row_height 0.270
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
    lassign $::env(CORE_SIZE) core_width core_height
    puts "outline: frozen core $core_width x $core_height um"
} else {
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    set core_height [expr {$row_height * round(sqrt($core_area / $aspect) / $row_height)}]
    set core_width [expr {$site_width * round($aspect * $core_height / $site_width)}]
}
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, utilization %.3f" \
    $cell_area $macro_area [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set middle_x [expr {($core_x0 + $core_x1) / 2}]
set middle_y [expr {($core_y0 + $core_y1) / 2}]

# port and bank of a macro from its instance name
proc macro_place_key {inst} {
    set indexes [regexp -all -inline {\[(\d+)\\?\]} [$inst getName]]
    set port [lindex $indexes 1]
    set bank [expr {[llength $indexes] > 2 ? [lindex $indexes 3] : 0}]
    list $port $bank
}

proc snap {value step} {
    expr {$step * round($value / $step)}
}

set slot_macros {}
set schedule_macros {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq "fakeregfile_128x64"} {
        dict set slot_macros [macro_place_key $inst] $inst
    } elseif {$name eq "fakeram7_128x64"} {
        dict set schedule_macros [lindex [macro_place_key $inst] 0] $inst
    }
}
puts "macros: [dict size $slot_macros] slot buffer, [dict size $schedule_macros] schedule"

# slot buffer rows
# Each port's two banks face each other across a pin channel. Pins sit on
# the left edge in R0, so MY/R0 in the north row and R180/MX in the south
# row turn every channel's pins, and the data pins in each macro's lower
# part, towards the centre band.
#
# The 24 nm pins are reached cleanly only where the M3 and M5 tracks cross
# them at fixed places, otherwise the router's patches hit the macro's own
# M4 supply bars. Every east-facing pin stands 8 nm and every west-facing
# pin 88 nm right of a line of the 0.144 um grid common to the M3 (0.036)
# and M5 (0.048) tracks, which puts the M5 track 20 nm inside the pin edge
# in both. The channel is therefore 8.12 um and the pair pitch 25.056 um,
# and the 0.216 um gap between pairs is closed below.
set channel 8.12
set pin_grid 0.144
set pair_pitch 25.056
set regfile [[ord::get_db] findMaster fakeregfile_128x64]
set regfile_width [um [$regfile getWidth]]
set regfile_height [um [$regfile getHeight]]
set pair_width [expr {2 * $regfile_width + $channel}]
set row_width [expr {7 * $pair_pitch + $pair_width}]
set row_x0 [expr {[snap [expr {$middle_x - $row_width / 2}] $pin_grid] + 0.024}]
set row_x1 [expr {$row_x0 + $row_width}]
set north_y [expr {$core_y1 - $regfile_height - 0.048}]
set south_y $core_y0
set north_ports {0 1 2 3 11 10 9 8}
set south_ports {7 6 5 4 12 13 14 15}
puts [format "slot buffer rows: x %.3f to %.3f, pair %.3f um, channel %.3f um" $row_x0 $row_x1 $pair_width $channel]

proc place_pair {macros port x y left_orient right_orient} {
    global regfile_width channel
    place_macro -macro_name [[dict get $macros [list $port 0]] getName] \
        -location [list $x $y] -orientation $left_orient
    place_macro -macro_name [[dict get $macros [list $port 1]] getName] \
        -location [list [expr {$x + $regfile_width + $channel}] $y] -orientation $right_orient
}

foreach north $north_ports south $south_ports column {0 1 2 3 4 5 6 7} {
    set x [expr {$row_x0 + $column * $pair_pitch}]
    place_pair $slot_macros $north $x $north_y MY R0
    place_pair $slot_macros $south $x $south_y R180 MX
}

# schedule columns
# Two face-to-face column pairs in the centre band, 10 um from the port
# bands, west outputs west of the centre and east outputs east of it.
set ram [[ord::get_db] findMaster fakeram7_128x64]
set ram_width [um [$ram getWidth]]
set ram_height [um [$ram getHeight]]
set column_pair_width [expr {2 * $ram_width + $channel}]

# The lowest pin of a schedule macro lies 48 nm above its bottom edge, so a
# macro stacked flush on another has that pin hemmed in by the lower one's
# M4 obstruction. Stacked macros stand four M4 tracks apart, and the gaps
# are closed below M4.
set stack_gap 0.192
set ram_pitch [expr {$ram_height + $stack_gap}]
set column_height [expr {4 * $ram_pitch - $stack_gap}]
set column_top [snap [expr {$middle_y + $column_height / 2}] $row_height]
set band_gap 10.0
set column_sides [list \
    [expr {$row_x0 + $band_gap}] {0 1 2 3} {4 5 6 7} \
    [expr {$row_x1 - $band_gap - $column_pair_width}] {12 13 14 15} {8 9 10 11}]
# the west column's pins on the same grid place as the slot buffers' pins
foreach {left_edge left_ports right_ports} $column_sides {
    set left_x [expr {[snap [expr {$left_edge - 0.016}] $pin_grid] + 0.016}]
    set right_x [expr {$left_x + $ram_width + $channel}]
    foreach left $left_ports right $right_ports level {1 2 3 4} {
        set y [expr {$column_top - $level * $ram_pitch + $stack_gap}]
        place_macro -macro_name [[dict get $schedule_macros $left] getName] \
            -location [list $left_x $y] -orientation MY
        place_macro -macro_name [[dict get $schedule_macros $right] getName] \
            -location [list $right_x $y] -orientation R0
    }
    puts [format "schedule columns: x %.3f to %.3f, y %.3f to %.3f" \
        $left_x [expr {$right_x + $ram_width}] [expr {$column_top - $column_height}] $column_top]
}

# gaps between stacked schedule macros
dict for {port inst} $schedule_macros {
    set box [$inst getBBox]
    dict for {other below} $schedule_macros {
        set under [$below getBBox]
        set gap [expr {[$box yMin] - [$under yMax]}]
        if {[$under xMin] == [$box xMin] && $gap > 0 && $gap < [dbu 1.0]} {
            foreach layer {M1 M2 M3} {
                odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
                    [$box xMin] [$under yMax] [$box xMax] [$box yMin]
            }
        }
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# back edges of the slot buffer macros
# A slot buffer's M4 obstruction stops 0.1 um short of the edge opposite
# its pins, so two pairs abutted back to back leave a 0.2 um strip that the
# router enters and then breaks spacing to the macro's supply bars. The
# strip is closed on M4.
set metal4 [[ord::get_db_tech] findLayer M4]
set strip [dbu 0.1]
dict for {key inst} $slot_macros {
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
        set x0 [expr {[$box xMax] - $strip}]
    } else {
        set x0 [$box xMin]
    }
    odb::dbObstruction_create $block $metal4 $x0 [$box yMin] [expr {$x0 + $strip}] [$box yMax]
}

# gaps between pairs, closed on M1 to M4
dict for {key inst} $slot_macros {
    set box [$inst getBBox]
    dict for {other next} $slot_macros {
        set beside [$next getBBox]
        set gap [expr {[$beside xMin] - [$box xMax]}]
        if {[$beside yMin] == [$box yMin] && $gap > 0 && $gap < [dbu 1.0]} {
            foreach layer {M1 M2 M3 M4} {
                odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
                    [$box xMax] [$box yMin] [$beside xMin] [$box yMax]
            }
        }
    }
}

# clock generator at the die centre
# The line, half and quarter trees start here, so the trunk from the
# clk_line pin and the three roots are short and alike.
set clock_cells [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] clocks.*]
if {[llength $clock_cells]} {
    set half_side 6.0
    set region [odb::dbRegion_create $block clock_gen]
    odb::dbBox_create $region \
        [dbu [expr {$middle_x - $half_side}]] [dbu [expr {$middle_y - $half_side}]] \
        [dbu [expr {$middle_x + $half_side}]] [dbu [expr {$middle_y + $half_side}]]
    set group [odb::dbGroup_create $region clock_gen]
    foreach name $clock_cells {
        $group addInst [$block findInst $name]
    }
    puts "clock generator: [llength $clock_cells] cells held at the die centre"
}

# rows, keep-outs and taps
# The tap cell also serves as end cap, so the short row pieces in the pin
# channels are tapped at both ends and can take hold buffers.
set halo 1.08
tapcell \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -distance 25 \
    -halo_width_x $halo \
    -halo_width_y $halo

# pins
proc bus_bits {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

if {[info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne ""} {
    # A grade built in another's footprint draws every signal pin as that
    # footprint's table gives it, because placement by connectivity moves
    # pins with each new netlist.
    set handle [open $::env(PIN_TABLE)]
    set placed 0
    foreach line [split [read $handle] "\n"] {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 6} {
            error "floorplan: unparsed line in $::env(PIN_TABLE): $line"
        }
        lassign $line name layer x0 y0 x1 y1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "floorplan: the netlist has no port $name"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
        $bpin setPlacementStatus PLACED
        incr placed
    }
    close $handle
    set signals 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$placed != $signals} {
        error "floorplan: the pin table places $placed pins, the netlist has $signals"
    }
    puts "floorplan: $placed pins from $::env(PIN_TABLE)"
} else {
    set die_x1 $die_width
    set die_y1 $die_height
    set slice [expr {($core_y1 - $core_y0) / 8}]
    for {set port 0} {$port < 16} {incr port} {
        set pins {}
        foreach bus {rx_data tx_data} {
            for {set bit [expr {32 * $port}]} {$bit < 32 * $port + 32} {incr bit} {
                lappend pins "$bus\[$bit\]"
            }
        }
        lappend pins "rx_mark\[$port\]" "tx_mark\[$port\]"
        set top [expr {$core_y1 - ($port % 8) * $slice}]
        set edge [expr {$port < 8 ? "left" : "right"}]
        set_io_pin_constraint -pin_names $pins \
            -region [format "%s:%.3f-%.3f" $edge [expr {$top - $slice}] $top]
    }

    # the trace bus spreads over the macro rows and leaves the middle to the clocks
    set gap 3.0
    foreach {bus edge} {trc_in top trc_out bottom} {
        set_io_pin_constraint -pin_names [bus_bits $bus 0 191] \
            -region [format "%s:%.3f-%.3f" $edge $row_x0 [expr {$middle_x - $gap}]]
        set_io_pin_constraint -pin_names [bus_bits $bus 192 383] \
            -region [format "%s:%.3f-%.3f" $edge [expr {$middle_x + $gap}] $row_x1]
    }

    set apb_pins [concat pclk presetn psel penable pwrite pready pslverr \
        [bus_bits paddr 0 15] [bus_bits pwdata 0 31] [bus_bits prdata 0 31]]
    set_io_pin_constraint -pin_names $apb_pins -region [format "bottom:%.3f-%.3f" $row_x1 $core_x1]
    set test_pins [concat test_mode scan_en [bus_bits scan_in 0 31] [bus_bits scan_out 0 31]]
    set_io_pin_constraint -pin_names $test_pins -region [format "bottom:%.3f-%.3f" $core_x0 $row_x0]

    # Clock and reset pins stand on M5 tracks with their whole length inside the
    # die, because a pin centred on the edge lets the router's access reach past it.
    set pin_x [expr {0.012 + 0.048 * round(($middle_x - 0.012) / 0.048)}]
    set pin_length 0.084
    set pin_y0 [expr {$pin_length / 2}]
    set pin_y1 [expr {$die_y1 - $pin_length / 2}]
    place_pin -pin_name clk_line -layer M5 -location [list $pin_x $pin_y0] -pin_size [list 0.024 $pin_length]
    place_pin -pin_name line_rst_n -layer M5 -location [list [expr {$pin_x + 1.008}] $pin_y0] -pin_size [list 0.024 $pin_length]
    place_pin -pin_name clk_trc -layer M5 -location [list $pin_x $pin_y1] -pin_size [list 0.024 $pin_length]
    place_pin -pin_name trc_rst_n -layer M5 -location [list [expr {$pin_x + 1.008}] $pin_y1] -pin_size [list 0.024 $pin_length]

    place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.0
}

# scan flops in place of plain flops
swap_scan_flops

save_stage 2_floorplan
