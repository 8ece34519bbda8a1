# TIMING AFTER THE LEAF FLAVOUR STEP
# leaf_vt.tcl makes clock leaves faster, so their registers are clocked earlier, which takes hold slack
# from the paths that they launch and setup slack from the paths that they capture. This session times
# the step's database at the loaded corners (SS and FF) on the same extracted wires, setup with scan_en
# held and hold with scan_en held and free, as the repairs of the chain time them, and stops the chain
# if any is missed.
source flow/common/load_stage.tcl
set ::clock_tree_built 1
set stage [file rootname $::env(STAGE_INPUT)]
read_corner_spef $out/$stage.spef
read_stage_sdc $::env(SDC_FILE)
timing_report $reports/${stage}_timing.txt
set missed {}
foreach enable {held free} {
  if {$enable eq "free"} { free_scan_enable }
  # In the libraries' unit, ps
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "leaf timing: scan_en %s, setup %.1f ps, hold %.1f ps" $enable $setup $hold]
  # Shift runs at 100 MHz, so setup with scan_en free is not the func clock's to meet.
  if {$enable eq "held" && $setup < 0} { lappend missed "setup with scan_en $enable" }
  if {$hold < 0} { lappend missed "hold with scan_en $enable" }
}
if {[llength $missed]} { error "leaf timing: [join $missed {, }] missed after the leaf flavour step" }
