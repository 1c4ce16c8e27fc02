set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)
file mkdir $out

# slow corner, three thresholds, macros last
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$issue.lib.gz
    }
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libraries $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram7_128x64.lef

# DFFHQx4 has no scan twin, so every flop maps to DFFHQNx1 to x3 and the
# layout swaps them for SDFHx1 to x3 with the same pins. Scan flops, clock
# gates, latches, falling-edge flops and the smallest cells stay out of
# mapping; instantiated gates are kept.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL*}

read_rtl -top nebo_vwr $::env(RTL_FILES)

# registers as written, stored true, for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Instantiated kit cells (clock gates, clock generator buffers, dividers
# and bypass muxes) stay as placed. The line branch's mux has both inputs on
# one net and would else be optimized into a wire, which unbalances the
# three trees.
set kept [get_cells -hierarchical -filter {ref_name =~ *_ASAP7_75t_*}]
set_dont_touch $kept
puts "kept cells: [llength $kept]"

synthesize -stages $out/stages

report_results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/nebo_vwr.v
write_register_record $out/registers.tsv
write_reference -findings $out/reference_findings.txt $out/reference.v
