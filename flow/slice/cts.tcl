source flow/common/asap7.tcl
source $::env(SETTINGS)
set out $::env(OUT_DIR)
set_thread_count $::env(NUM_CORES)

# DESIGN
source flow/common/read_corners.tcl
read_db $out/3_place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
# The platform's clock wire estimate is M1-like. The tree runs on M5 and M6, so it is estimated as M5.
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells $dont_use_cells]

set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) $max_routing_layer
source $platform_dir/fastroute.tcl
source flow/slice/fences.tcl
source flow/common/clock_sinks.tcl
source flow/common/clock_report.tcl

# CLOCK TREE
set detached [detach_macro_clocks fakeregfile_128x64 {rclk wclk}]
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
attach_macro_clocks $detached
join_fences
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_insertion $out/reports/4_cts_clock_before_repair.txt

# TIMING REPAIR
# scan_en is freed so that shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization \
  -max_buffer_percent $max_hold_buffer_percent
set_case_analysis 0 [get_ports scan_en]
join_fences
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

write_db $out/4_cts.odb

# REPORTS
estimate_parasitics -placement
set reports $out/reports
report_clock_insertion $reports/4_cts_clock.txt
tee -quiet -file $reports/4_cts_timing.txt {report_worst_slack -max}
tee -quiet -append -file $reports/4_cts_timing.txt {report_worst_slack -min}
tee -quiet -append -file $reports/4_cts_timing.txt {report_tns}
tee -quiet -append -file $reports/4_cts_timing.txt {report_checks -path_delay max -group_path_count 5 -format summary}
tee -quiet -append -file $reports/4_cts_timing.txt {report_checks -path_delay min -group_path_count 5 -format summary}
tee -quiet -append -file $reports/4_cts_timing.txt {report_checks -path_delay max -fields {slew cap fanout}}
tee -quiet -append -file $reports/4_cts_timing.txt {report_checks -path_delay min -fields {slew cap fanout}}
tee -quiet -file $reports/4_cts_area.txt {report_design_area}
tee -quiet -append -file $reports/4_cts_area.txt {report_cell_usage}
