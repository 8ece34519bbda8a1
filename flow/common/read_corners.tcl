# CORNERS
# Setup is repaired at SS and hold at SS and FF, so both corners are loaded. The register file has only
# a typical view, which stands in for both.
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
foreach vt {R L SL} {
  foreach lib [dict get $ss_libs $vt] { read_liberty -corner slow $lib }
  foreach lib [dict get $ff_libs $vt] { read_liberty -corner fast $lib }
}
foreach lib $macro_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
