# DETAILED ROUTE AGAIN OF A ROUTED DATABASE
# The held fix passes route their changed nets in a scratch session where every other wire is a
# special shape, and there the router does not check corner spacing against those shapes: the slice
# after three passes broke it 248 times in sign-off's own check of the router's rules (38 M2, 209 M3,
# 1 M4) and 44 times in the deck (9 M2.S.6, 35 M3.S.6).
#
# The router run on the database as it stood, wires kept, found those violations, but its repair rips
# up regions with nets that it had found no pin access for, and it stopped with DRT-1231 in its first
# or third pass; each round with those nets' wires removed added violations (108, then 359 and 575
# after the first pass). Every signal wire is therefore removed here and the router starts again from
# the guides, which the passes' incremental global routes kept for every net, as the full ECO pass does.
# Cells, the clock tree and the guides stay.
source flow/common/load_stage.tcl
set stage $::env(ECO_STAGE)
set_routing_layers -clock M4-$max_routing_layer -signal M2-$max_routing_layer
set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr removed
}
puts "route again: wires of $removed nets removed"
set route_args [list -output_drc $reports/${stage}_drc.rpt -droute_end_iter $detailed_route_end_iteration \
  -drc_report_iter_step 8 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $reports/${stage}_antennas.txt
global_connect

write_db $out/$stage.odb

# REPORTS
set ::clock_tree_built 1
extract_corners $out/${stage}.spef
read_stage_sdc $::env(SDC_FILE)
timing_report $reports/${stage}_timing.txt
