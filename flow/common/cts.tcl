source flow/common/load_stage.tcl
read_sdc $::env(SDC_FILE)
source flow/common/clock_sinks.tcl
source flow/common/clock_report.tcl

# CLOCK TREE
set detached [detach_macro_clocks $tree_detached_masters $tree_detached_pins]
repair_clock_inverters
# A level may build its own trunk and name the nets below its taps, each of which gets a tree.
set tree_nets {}
if {[info commands before_tree] ne ""} { set tree_nets [before_tree] }
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}[expr {[llength $tree_nets] ? [list -clk_nets $tree_nets] : {}}]
attach_macro_clocks $detached $tree_attach
legalize
source flow/common/scan_reorder.tcl

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BLOCK INSERTION
# A hardened block's registers see its root net's arrival plus the block's own mean insertion from its
# clock report. The level's own trees are pushed back to that target. Where the level's clk tree comes
# out later (790.3 ps against 775.5 on the m5 top), each block whose registers come earlier than the mean
# of the level's own is pushed back to it instead. The level's sign-off counts port budgets from its own
# registers' mean, flat timing from the mean of all, which the blocks' registers outweigh, so the two
# must agree.
if {[info exists ::env(BLOCK_CLOCK_REPORT)]} {
  set block_mean ""
  set report [open $::env(BLOCK_CLOCK_REPORT)]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^clk\s+slow\s+\d+\s+\S+\s+(\S+)} $line -> block_mean]} break
  }
  close $report
  if {$block_mean eq ""} { error "no slow-corner mean for clk in $::env(BLOCK_CLOCK_REPORT)" }
  set arrivals [lmap pin [get_pins -of_objects [get_cells $tree_block_instances] -filter "name==clk"] {
    get_property $pin arrival_max_rise
  }]
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $block_mean}]
  foreach {clock port} $tree_delayed_clocks { delay_tree_to $clock $port $target }
  if {[info commands balance_tree] ne ""} { balance_tree $target }
  set level_mean [mean_register_arrival clk]
  foreach inst [get_cells $tree_block_instances] { delay_block_to $inst clk $level_mean $block_mean }
  legalize
  estimate_parasitics -placement
}
report_clock_insertion $reports/4_cts_clock_before_repair.txt

# TIMING REPAIR
free_scan_enable
repair_design
hold_scan_enable
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $max_utilization
free_scan_enable
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization \
  -max_buffer_percent $max_hold_buffer_percent
hold_scan_enable
# Hold buffers can land on a shared start and slow its long branch, so setup is repaired once more
# with every hold buffer kept.
repair_timing -setup -setup_margin 0 -max_utilization $max_utilization -skip_buffer_removal
legalize
optimize_mirroring
global_connect
check_placement -verbose

write_db $out/4_cts.odb

# REPORTS
estimate_parasitics -placement
report_clock_insertion $reports/4_cts_clock.txt
timing_report $reports/4_cts_timing.txt
tee -quiet -file $reports/4_cts_area.txt {report_design_area}
tee -quiet -append -file $reports/4_cts_area.txt {report_cell_usage}
