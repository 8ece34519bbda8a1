source flow/common/load_stage.tcl

# DETAILED ROUTE
# The headroom layer of the global route is taken out of the range again.
set_routing_layers -clock M4-$max_routing_layer -signal M2-$max_routing_layer
set route_args [list -output_drc $reports/5_2_route_drc.rpt -droute_end_iter $detailed_route_end_iteration \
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
