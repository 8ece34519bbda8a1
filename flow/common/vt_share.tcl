# Standard cells by Vt flavour, taps and fill aside
proc report_vt_share {} {
  set counts [dict create R 0 L 0 SL 0]
  set areas [dict create R 0.0 L 0.0 SL 0.0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} continue
    if {[string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]} continue
    dict incr counts $vt
    dict set areas $vt [expr {[dict get $areas $vt] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set total_area [tcl::mathop::+ {*}[dict values $areas]]
  puts [format "%-6s %8s %7s %10s %7s" Vt cells share area_um2 share]
  foreach vt {R L SL} {
    puts [format "%-6s %8d %6.1f%% %10.1f %6.1f%%" ${vt}VT [dict get $counts $vt] \
      [expr {100.0 * [dict get $counts $vt] / $total}] [dict get $areas $vt] \
      [expr {100.0 * [dict get $areas $vt] / $total_area}]]
  }
  puts [format "%-6s %8d %7s %10.1f" total $total "" $total_area]
}
