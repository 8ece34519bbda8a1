source flow/common/asap7.tcl
source $platform_dir/liberty_suppressions.tcl
foreach vt {R L SL} {
  foreach lib [dict get $ss_libs $vt] { read_liberty $lib }
}
foreach lib $macro_libs { read_liberty $lib }
read_db $::env(VIEW_ODB)
set out $::env(VIEW_DIR)
file mkdir $out/layout $out/parasitics

# NETLIST
# Cells with no signal pin (taps, fill) are left out, as in the sign-off netlist.
set block [ord::get_db_block]
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals 0
  foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
  if {!$signals} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $out/layout/final.v
write_def $out/layout/final.def

# PARASITICS
# Placement gives no extraction, so the platform's wire RC stands in for it.
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $out/parasitics/estimated.spef

