yosys -import
source flow/common/asap7.tcl

# The clock gates have only a state table in the Liberty, so their models are written by hand.
foreach vt {R L SL} {
  foreach lib [dict get $ss_libs $vt] { read_liberty -ignore_miss_func $lib }
}
write_verilog -noattr $::env(CELL_MODELS)
