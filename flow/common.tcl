set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set design nebo_vwr

# A stage setting from the environment, else its value for the 1.5 GHz
# build. A speed grade gives its own values in its settings file, by stage.
proc flow_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set value $::env($name)
        if {![string is double -strict $value]} {
            error "flow setting $name is not a number: $value"
        }
        puts "flow setting $name = $value"
        return $value
    }
    return $default
}

# kit files
set vt_flavors {LVT RVT SLVT}
set macro_masters {fakeregfile_128x64 fakeram7_128x64}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [lmap master $macro_masters { file join $platform lef $master.lef }]

proc corner_liberty {process} {
    global platform vt_flavors macro_masters
    set files {}
    foreach vt $vt_flavors {
        foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$issue.lib.gz
        }
        lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    # the macros have a typical view only, read at every corner
    foreach master $macro_masters {
        lappend files $platform/lib/NLDM/$master.lib
    }
    return $files
}

proc read_corners {} {
    define_corners slow fast
    foreach file [corner_liberty SS] {
        read_liberty -corner slow $file
    }
    foreach file [corner_liberty FF] {
        read_liberty -corner fast $file
    }
}

proc read_kit_lefs {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach file [concat $cell_lefs $macro_lefs] {
        read_lef $file
    }
}

# wire values for estimates; clock trunks are taken on M6
proc set_wire_values {} {
    global platform
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M6
}

# constraints, with the scan enable freed so that shift paths get hold repair
proc read_constraints {} {
    if {$::env(SDC_FILE) eq ""} {
        return
    }
    read_sdc $::env(SDC_FILE)
    if {[get_ports -quiet scan_en] ne ""} {
        unset_case_analysis [get_ports scan_en]
    }
}

# Behind the clock tree the constraints are read with ::clock_tree_built
# set, so that port budgets count from the mean clock arrival.
proc open_stage {checkpoint {tree_built 0}} {
    global results
    set ::clock_tree_built $tree_built
    read_corners
    read_db $results/$checkpoint.odb
    read_constraints
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_wire_values
}

proc save_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
    puts "checkpoint $results/$name.odb"
}

proc um {dbu} {
    expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {um} {
    expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# cells that repairs may not use: the smallest sizes, scan-less and
# falling-edge flops, latches and clock gates; the hold buffers stay free
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* ICG*}
proc free_hold_buffers {} {
    unset_dont_use [get_lib_cells */HB*]
}

# stage reports: slack per clock and corner, the worst paths, cells
proc report_stage {stage} {
    global results
    file mkdir $results/reports
    set file $results/reports/$stage.txt
    set out [open $file w]
    foreach {corner kind} {slow max fast min} {
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set path ""
            foreach candidate [find_timing_paths -path_delay $kind -corner $corner -to $clock -group_path_count 1] {
                if {$path eq "" || [$candidate slack] < [$path slack]} {
                    set path $candidate
                }
            }
            if {$path eq ""} {
                continue
            }
            puts $out [format "%-6s %-4s %-12s worst %9.1f ps  from %s  to %s" $corner $kind $name \
                [sta::time_sta_ui [$path slack]] [get_full_name [[$path startpoint] pin]] [get_full_name [[$path endpoint] pin]]]
        }
        puts $out [format "%-6s %-4s %-12s tns %11.1f ps" $corner $kind all [total_negative_slack -corner $corner -$kind]]
    }
    close $out
    report_checks -path_delay max -corner slow -group_path_count 200 -format end > $results/reports/${stage}_setup_ends.txt
    report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {fanout cap slew} > $results/reports/${stage}_setup_paths.txt
    report_checks -path_delay min -corner fast -group_path_count 50 -format end > $results/reports/${stage}_hold_ends.txt
    report_design_area >> $file

    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} {
            continue
        }
        incr total
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
    }
    set out [open $file a]
    puts $out [format "cells %d, SLVT %d (%.1f%%)" $total $slvt [expr {100.0 * $slvt / max($total, 1)}]]
    close $out
    set in [open $file]
    puts [read $in]
    close $in
}
