source flow/common/asap7.tcl
source $::env(SETTINGS)
set out $::env(OUT_DIR)
set_thread_count $::env(NUM_CORES)

# DESIGN
source flow/common/read_corners.tcl
read_db $out/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# DETAILED ROUTE
detailed_route -output_drc $out/reports/5_2_route_drc.rpt -droute_end_iter $detailed_route_end_iteration \
  -drc_report_iter_step 8 -verbose 1

# ANTENNAS
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $out/reports/5_2_route_drc.rpt -droute_end_iter $detailed_route_end_iteration \
    -verbose 1
  incr rounds
}
check_antennas -report_file $out/reports/5_2_antennas.txt
global_connect

write_db $out/5_2_route.odb
