source flow/common/asap7.tcl
source $::env(SETTINGS)
set out $::env(OUT_DIR)
set_thread_count $::env(NUM_CORES)

# DESIGN
source flow/common/read_corners.tcl
read_db $out/5_2_route.odb

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# REPORTS
# Extracted parasitics at both corners give the flow's last word on timing before sign-off.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set reports $out/reports
source flow/common/clock_report.tcl
report_clock_insertion $reports/6_final_clock.txt
tee -quiet -file $reports/6_final_timing.txt {report_worst_slack -max}
tee -quiet -append -file $reports/6_final_timing.txt {report_worst_slack -min}
tee -quiet -append -file $reports/6_final_timing.txt {report_tns}
tee -quiet -append -file $reports/6_final_timing.txt {report_checks -path_delay max -group_path_count 5 -format summary}
tee -quiet -append -file $reports/6_final_timing.txt {report_checks -path_delay min -group_path_count 5 -format summary}
tee -quiet -append -file $reports/6_final_timing.txt {report_checks -path_delay max -fields {slew cap fanout}}
tee -quiet -file $reports/6_final_area.txt {report_design_area}
tee -quiet -append -file $reports/6_final_area.txt {report_cell_usage}
source flow/common/vt_share.tcl
tee -quiet -file $reports/6_final_vt.txt {report_vt_share}
