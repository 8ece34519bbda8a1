# Both corners, the level's database and its constraints after the tree, with the level's own procedures
source flow/common/asap7.tcl
source $::env(SETTINGS)
set out $::env(OUT_DIR)
set reports $out/reports
set_thread_count $::env(NUM_CORES)

source flow/common/read_corners.tcl
if {[info exists ::env(BLOCK_LIB_SLOW)]} {
  read_liberty -corner slow $::env(BLOCK_LIB_SLOW)
  read_liberty -corner fast $::env(BLOCK_LIB_FAST)
}
read_db $out/$::env(STAGE_INPUT)
source $platform_dir/setRC.tcl
# The platform's clock wire estimate is M1-like. The tree runs on M5 and above, so it is estimated as M5.
set_wire_rc -clock -layer M5
if {[info exists signal_wire_layers]} { set_wire_rc -signal -layers $signal_wire_layers }
set_dont_use [get_lib_cells $dont_use_cells]
set_routing_layers -clock M4-$max_routing_layer
set_routing_layers -signal M2-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $global_route_adjustment

if {$level_procedures ne ""} { source $level_procedures }
# A level may name its own step before each legalization: fences for the slice, strips for the top.
if {[info commands before_legalize] eq ""} { proc before_legalize {} {} }

proc timing_report {file {parasitics ""}} {
  tee -quiet -file $file {report_worst_slack -max}
  tee -quiet -append -file $file {report_worst_slack -min}
  tee -quiet -append -file $file {report_tns}
  tee -quiet -append -file $file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -quiet -append -file $file {report_checks -path_delay max -group_path_count 5 -format end}
  tee -quiet -append -file $file {report_checks -path_delay min -group_path_count 5 -format end}
  tee -quiet -append -file $file {report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1}
  tee -quiet -append -file $file {report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 1}
}

# Electrical and hold repair run with scan_en free, so that scan_en gets its buffer tree and shift paths
# their hold repair. Setup repair keeps it at 0, since shift runs at 100 MHz.
proc free_scan_enable {} { unset_case_analysis [get_ports scan_en] }
proc hold_scan_enable {} { set_case_analysis 0 [get_ports scan_en] }
