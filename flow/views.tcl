source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
set views $::env(VIEWS_DIR)
file mkdir $views

# The technology LEF gives the cut layers no resistance, so the vias take
# the platform's values (setRC.tcl, in ohms here) before extraction.
proc set_via_resistance {} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [$tech findLayer $layer] setResistance $ohms
    }
}

# Constraints of one mode, as sign-off reads them behind the tree. Without
# drivers, the port drivers' lines are left out: a driving cell's delay
# would be built into every arc of a timing model, and the top's own cell
# drives the pin there.
proc read_mode_constraints {mode drivers} {
    global views
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    set sdc $::env(SDC_FILE)
    if {!$drivers} {
        set in [open $sdc]
        set text [read $in]
        close $in
        regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text
        set sdc $views/.$mode.no_drivers.sdc
        set out [open $sdc w]
        puts $out $text
        close $out
    }
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# The abstract blocks every layer that the block uses. The supply pins
# must stand on M9, whose only metal they are, so M9 is left free for the
# top to reach them, and the implant layers are dropped. M8 keeps its
# blockage because it holds the block's own mesh.
proc finish_abstract {raw lef} {
    set in [open $raw]
    set lines [split [read $in] "\n"]
    close $in
    set kept {}
    set pin ""
    set obstruction 0
    set layer ""
    foreach line $lines {
        set words [string map {";" ""} [string trim $line]]
        if {[lindex $words 0] eq "PIN"} {
            set pin [lindex $words 1]
        } elseif {$pin ne "" && $words eq "END $pin"} {
            set pin ""
        } elseif {$words eq "OBS"} {
            set obstruction 1
        } elseif {$obstruction && $words eq "END"} {
            set obstruction 0
        }
        if {[lindex $words 0] eq "LAYER"} {
            set layer [lindex $words 1]
            if {$pin in {VDD VSS}} {
                dict lappend supply_layers $pin $layer
            }
        }
        if {$obstruction && [lindex $words 0] ne "OBS" && $layer ni {M1 M2 M3 M4 M5 M6 M7 M8}} {
            continue
        }
        lappend kept $line
    }
    foreach net {VDD VSS} {
        if {![info exists supply_layers] || ![dict exists $supply_layers $net] \
            || [lsort -unique [dict get $supply_layers $net]] ne "M9"} {
            error "supply pin $net is not on M9 alone in $raw"
        }
    }
    set out [open $lef w]
    puts -nonewline $out [join $kept "\n"]
    close $out
}

proc read_corner {corner} {
    foreach file [corner_liberty $corner] {
        read_liberty $file
    }
}

switch $view {
    lef {
        read_kit_lefs
        read_db $results/7_final.odb
        write_abstract_lef -bloat_occupied_layers $views/.$design.raw.lef
        finish_abstract $views/.$design.raw.lef $views/$design.lef
    }
    netlist {
        read_kit_lefs
        read_db $results/7_final.odb
        write_verilog $views/$design.v

        # taps, fill and decap carry no logic
        set physical {}
        foreach library [[ord::get_db] getLibs] {
            foreach master [$library getMasters] {
                if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical $views/$design.sim.v
    }
    spef {
        set corner $::env(VIEWS_CORNER)
        read_db $results/7_final.odb
        set_via_resistance
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $views/${design}_$corner.spef
    }
    liberty {
        set corner $::env(VIEWS_CORNER)
        read_corner $corner
        read_db $results/7_final.odb
        read_spef $views/${design}_$corner.spef
        read_mode_constraints func 0
        write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

        # The port budgets count from the register nearest the mean clock
        # arrival, so its early and late arrival go with the model for the
        # top's clock balance.
        set out [open $views/${design}_${corner}_arrival.tcl w]
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set reference [lindex [at_mean_arrival $name] end]
            puts $out "# $name, reference register [get_full_name $reference]"
            puts $out [format "set mean_arrival(%s) %.1f" $name [mean_clock_arrival $name]]
            puts $out [format "set early_arrival(%s) %.1f" $name [get_property $reference arrival_min_rise]]
            puts $out [format "set late_arrival(%s) %.1f" $name [get_property $reference arrival_max_rise]]
        }
        close $out
    }
    sdc {
        set mode $::env(VIEWS_MODE)
        read_corner SS
        read_db $results/7_final.odb
        read_spef $views/${design}_SS.spef
        read_mode_constraints $mode 1
        write_sdc $views/${design}_$mode.sdc
    }
    default {
        error "unknown view $view"
    }
}
