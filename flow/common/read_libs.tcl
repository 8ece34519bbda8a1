source $platform_dir/liberty_suppressions.tcl
foreach vt {R L SL} {
  foreach lib [dict get $ss_libs $vt] { read_liberty $lib }
}
foreach lib $macro_libs { read_liberty $lib }
