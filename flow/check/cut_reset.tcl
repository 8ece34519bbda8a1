yosys -import

# The flop behind an output port loses its D input, as if no reset reached it. Buffers and inverters
# between the flop and the port are passed.
read_verilog -lib $::env(CELL_MODELS)
read_verilog $::env(NETLIST)
hierarchy -top $::env(TOP)
yosys cd $::env(TOP)

set net $::env(PORT)
while {1} {
  set drivers [string trim [tee -q -s result.string select -list w:$net %ci1:+\[Y,QN,Q\] c:* %i]]
  if {[llength [split $drivers "\n"]] != 1 || $drivers eq ""} { error "no single driver of $net" }
  set driver [lindex [split $drivers /] end]
  set cell [tee -q -s result.string dump $driver]
  regexp {cell \\(\S+) } $cell -> type
  if {[regexp {^(SDF|DFF)} $type]} break
  if {![regexp {^(BUF|INV|HB)} $type] || ![regexp {connect \\A (\S+)} $cell -> net]} {
    error "$net is driven by $type, not a flop, buffer or inverter"
  }
}
puts "cut: D of $driver ($type) behind $::env(PORT)"
yosys connect -port $driver D 1'bx
yosys cd
write_verilog -noattr $::env(BAD_NETLIST)
