source flow/common/asap7.tcl
source flow/common/read_libs.tcl
if {[info exists ::env(SLICE_LIB)]} { read_liberty $::env(SLICE_LIB) }
if {![file readable $::env(CHECK_ODB)]} { error "CHECK_ODB does not name a readable file: $::env(CHECK_ODB)" }
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# NETLIST
# Taps, fill and decaps have neither function nor model, so they leave this session's copy before
# the netlist is written. Nothing is written back to the database.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$signals == 0} { odb::dbInst_destroy $inst }
}
write_verilog $::env(NETLIST)

