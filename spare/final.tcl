source [file join [file dirname [info script]] .. flow common.tcl]

open_stage spare_1_route 1

# parasitics from the routed metal, slack at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage spare_final
report_clock_skew > $results/reports/spare_final_skew.txt

write_verilog $results/$design.final.v
write_db $results/7_final.odb
write_def $results/7_final.def
