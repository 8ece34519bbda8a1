source flow/common/load_stage.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set stage $::env(ECO_STAGE)
set_propagated_clock [all_clocks]

# TIMING ON THE ROUTED DATABASE
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
timing_report $reports/${stage}_before.txt

# REPAIR
# New and resized cells alone move in legalization (legalize in load_stage.tcl), and every net whose
# pins changed or moved loses its wires, so the router touches only those.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]] }
global_route -start_incremental
# The shift pass holds scan_en at 1 by its SDC, and repairs hold on the scan inputs, which the flow's
# functional repairs leave open.
if {$stage ne "5_4_eco_shift"} { free_scan_enable }
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization \
  -max_buffer_percent $max_hold_buffer_percent
if {$stage ne "5_4_eco_shift"} { hold_scan_enable }
repair_timing -setup -setup_margin 0 -max_utilization $max_utilization -skip_buffer_removal
legalize
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: wires of $touched nets removed"
# The incremental route sees every routed net as it stands, and on the slice it reported congestion
# around the new hold buffers (GRT-0116); the detailed router takes that up, and the report keeps it.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${stage}_congestion.rpt
detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter $detailed_route_end_iteration -verbose 1
global_connect

write_db $out/$stage.odb

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
timing_report $reports/${stage}_timing.txt
