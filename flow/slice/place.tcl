source flow/common/asap7.tcl
source $::env(SETTINGS)
set out $::env(OUT_DIR)
set_thread_count $::env(NUM_CORES)

# DESIGN
source flow/common/read_libs.tcl
read_db $out/2_pdn.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells $dont_use_cells]

set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) $max_routing_layer
source $platform_dir/fastroute.tcl

# GLOBAL PLACEMENT
# The placer keeps none of its own repair buffers. They join no fence, and with them kept the engines'
# cells packed against the fence edges, so legalization added half again to the wire length.
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 \
  -density $place_density -pad_left $place_padding -pad_right $place_padding

# SCAN CHAINS
source flow/common/scan_stitch.tcl

# ELECTRICAL REPAIR
# Port buffering and repair leave a net under case analysis alone, so scan_en is freed while they run
# and gets its buffer tree.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# LEGALIZATION
source flow/slice/fences.tcl
join_fences
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
join_fences
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

write_db $out/3_place.odb

# REPORTS
estimate_parasitics -placement
set reports $out/reports
tee -quiet -file $reports/3_place_timing.txt {report_worst_slack -max}
tee -quiet -append -file $reports/3_place_timing.txt {report_tns}
tee -quiet -append -file $reports/3_place_timing.txt {report_checks -path_delay max -group_path_count 5 -format summary}
tee -quiet -append -file $reports/3_place_timing.txt {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}}
tee -quiet -file $reports/3_place_area.txt {report_design_area}
tee -quiet -append -file $reports/3_place_area.txt {report_cell_usage}
source flow/common/vt_share.tcl
tee -quiet -file $reports/3_place_vt.txt {report_vt_share}

source flow/common/write_boxes.tcl
write_boxes $reports/3_place_boxes.txt
