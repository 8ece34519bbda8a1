source flow/common/asap7.tcl
source $::env(SETTINGS)
set out $::env(OUT_DIR)
set_thread_count $::env(NUM_CORES)

# DESIGN
source flow/common/read_corners.tcl
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $dont_use_cells]
source flow/slice/fences.tcl

set_global_routing_layer_adjustment M2-$max_routing_layer $global_route_adjustment
set_routing_layers -clock M4-$max_routing_layer
set_routing_layers -signal M2-$max_routing_layer

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 100 -congestion_report_file $out/reports/5_1_congestion.rpt -verbose

# REPAIR
# Repair after the route sees real wire lengths, so slew, setup and hold are mended once more.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 0 -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization \
  -max_buffer_percent $max_hold_buffer_percent
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
join_fences
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/5_1_congestion_repair.rpt

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 20

global_connect
check_placement -verbose

write_db $out/5_1_grt.odb

# REPORTS
estimate_parasitics -global_routing
set reports $out/reports
tee -quiet -file $reports/5_1_grt_timing.txt {report_worst_slack -max}
tee -quiet -append -file $reports/5_1_grt_timing.txt {report_worst_slack -min}
tee -quiet -append -file $reports/5_1_grt_timing.txt {report_tns}
tee -quiet -append -file $reports/5_1_grt_timing.txt {report_checks -path_delay max -group_path_count 5 -format summary}
tee -quiet -append -file $reports/5_1_grt_timing.txt {report_checks -path_delay min -group_path_count 5 -format summary}
tee -quiet -append -file $reports/5_1_grt_timing.txt {report_checks -path_delay max -fields {slew cap fanout}}
tee -quiet -file $reports/5_1_grt_area.txt {report_design_area}
