source flow/common/load_stage.tcl

# FILL
# The legalizer keeps each threshold flavour's implant apart, so every flavour that stands in a row
# needs its own fillers (DPL-0050 with RVT fillers alone).
set fillers {}
foreach cell $fill_cells {
  foreach vt {R L SL} {
    set name [regsub {_R$} $cell "_$vt"]
    if {[[ord::get_db] findMaster $name] ne "NULL"} { lappend fillers $name }
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# REPORTS
# Extracted parasitics give the flow's last word on timing before sign-off.
set ::clock_tree_built 1
extract_corners $out/6_final.spef
read_stage_sdc $::env(SDC_FILE)
source flow/common/clock_report.tcl
report_clock_insertion $reports/6_final_clock.txt
timing_report $reports/6_final_timing.txt
tee -quiet -file $reports/6_final_area.txt {report_design_area}
tee -quiet -append -file $reports/6_final_area.txt {report_cell_usage}
source flow/common/vt_share.tcl
tee -quiet -file $reports/6_final_vt.txt {report_vt_share}
