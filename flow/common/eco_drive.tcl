source flow/common/load_stage.tcl
set ::clock_tree_built 1
set stage $::env(ECO_STAGE)

# TIMING ON THE ROUTED DATABASE
extract_corners $out/${stage}_before.spef
read_stage_sdc $::env(ECO_SDC)
timing_report $reports/${stage}_before.txt

# WEAK DRIVERS
# Repair buffers long nets on their Steiner points, and a buffer that lands over a slice is moved to
# the slice's north or south edge. A buffer sized for a short segment then drives the whole crossing,
# 267 um on M7: after the ECO pass, 259 pins read up to 862 ps of slew, each behind a BUFx2 at one
# edge of a slice. Each buffer that drives a net over the margin becomes the drive buffer; only those
# cells and their nets change.
set block [ord::get_db_block]
set limit [expr {$max_slew_ps * (100 - $eco_slew_margin) / 100.0}]
set_max_transition $limit [current_design]
with_output_to_variable violators { report_check_types -max_slew -violators }
set strong [[ord::get_db] findMaster $eco_drive_buffer]
if {$strong eq "NULL"} { error "no master $eco_drive_buffer" }
set swapped {}
set others {}
foreach line [split $violators \n] {
  if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name slew]} continue
  # The report prints names without the escapes that the database keeps
  set slash [string last / $name]
  if {$slash < 0} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} { error "eco drive: no instance for $name" }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { lappend others "[$net getName] (port)"; continue }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^BUFx(\d+)} $master -> size]} { lappend others "[$net getName] ($master)"; continue }
  if {$size >= 12 || [dict exists $swapped [$inst getName]]} continue
  dict set swapped [$inst getName] $master
}
puts "eco drive: [dict size $swapped] buffers to $eco_drive_buffer, [llength $others] nets over $limit ps left as they are"
foreach entry $others { puts "eco drive: left $entry" }

# PINS OF EVERY NET
set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# REPAIR
# Hold is repaired again on the extracted wires, around the swapped buffers.
before_route
global_route -start_incremental
dict for {name master} $swapped { [$block findInst $name] swapMaster $strong }
set_max_transition $max_slew_ps [current_design]
free_scan_enable
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization \
  -max_buffer_percent $max_hold_buffer_percent
hold_scan_enable
legalize

# ROUTE
# Every signal wire is removed and the router starts again from the guides, which stay as they were
# for unchanged nets. With only the changed nets unrouted, the router stopped in its first pass on the
# top (checkConnectivity break on a port net, then a segmentation fault), as it had on the slice.
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} { incr changed }
}
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr removed
}
puts "eco drive: $changed nets changed, wires of $removed nets removed"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${stage}_congestion.rpt
after_route
# The global router's headroom layer leaves the range, as in the routing stage. Left in, it let the
# top's detailed router put 148 nets on M8.
set_routing_layers -clock M4-$max_routing_layer -signal M2-$max_routing_layer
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
extract_corners $out/${stage}.spef
timing_report $reports/${stage}_timing.txt
