source flow/common/asap7.tcl
source $::env(SETTINGS)
set out $::env(OUT_DIR)
set_thread_count $::env(NUM_CORES)

# DESIGN
source flow/common/read_libs.tcl
read_liberty $::env(SLICE_LIB)
read_db $out/2_floorplan.odb
source constraints/pcc_top.func.sdc
source $platform_dir/setRC.tcl
# The top's cells stand in strips and channels between the slices, whose blockages reach M6, so its
# long nets run on M4 to M7. Their estimate takes those layers' average, not the platform's M2-like one.
set_wire_rc -signal -layers $signal_wire_layers
set_dont_use [get_lib_cells $dont_use_cells]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
# The slice views give their pins no slew limit, so repair holds every net to the cells' own.
set_max_transition $max_slew_ps [current_design]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
# The pilot register sets were locked through global placement; the taps, also locked, stay so.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [string match u_pilot_input.* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

source flow/top/level.tcl

# SCAN CHAINS
source flow/common/scan_stitch.tcl
set die [[ord::get_db_block] getDieArea]
set middle [expr {[$die xMax] / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
scan_outs_north [expr {$middle - $pilot_pin_span / 2.0}] [expr {$middle + $pilot_pin_span / 2.0}]

# ELECTRICAL REPAIR
# Port buffering and repair leave a net under case analysis alone, so scan_en is freed while they
# run and gets its own buffer tree.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# LEGALIZATION AND TIMING REPAIR
# Repair puts buffers on the Steiner points of long nets, many of them over a slice. They move to the
# slice's nearer edge first, and legalization puts them on rows there. Timing is repaired only after
# that first legalization: repaired before it, the moves undid it (+0.3 ps before legalization,
# -96.8 ps and TNS -2,073 ps after). A second legalization places the cells that it adds.
move_off_slices
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
global_connect
move_off_slices
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING AT SS
estimate_parasitics -placement
set timing $out/reports/3_place_timing.txt
report_worst_slack -max > $timing
report_tns >> $timing
report_worst_slack -min >> $timing
report_check_types -max_slew -max_capacitance -violators >> $timing
report_checks -path_delay max -group_path_count 5 -format end >> $timing
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $timing
report_cell_usage -file $out/reports/3_place_cells.txt

write_db $out/3_place.odb

# PICTURE
set picture {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::fit
}
gui::show "$picture; save_image -resolution 0.25 $out/3_place.png" false
