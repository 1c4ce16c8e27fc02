set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)
file mkdir $out

# the libraries and cell choice of the block's own synthesis
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$issue.lib.gz
    }
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL*}

# the added logic alone, without registers, so its cells are the estimate
read_rtl -top errors_logic $::env(ECO_LOGIC_RTL)
read_sdc $::env(ECO_LOGIC_SDC)
synthesize

report_results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
write_netlist $out/errors_logic.v
