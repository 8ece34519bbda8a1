source flow/common/load_stage.tcl

# DETAILED ROUTE
set route_args [list -bottom_routing_layer M2 -top_routing_layer $max_routing_layer -output_drc $reports/5_2_route_drc.rpt -droute_end_iter $detailed_route_end_iteration \
  -drc_report_iter_step 8 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $reports/5_2_antennas.txt
global_connect

write_db $out/5_2_route.odb
