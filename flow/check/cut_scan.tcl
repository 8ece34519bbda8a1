read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# The flop halfway along chain 1 loses its scan input. Buffers on the way are passed.
set net [[$block findBTerm "scan_in\[1\]"] getNet]
set chain {}
while {1} {
  set next ""
  set nets [list $net]
  while {$next eq "" && [llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { set next $inst; break }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { lappend nets [[$inst getFirstOutput] getNet] }
    }
  }
  if {$next eq "" || $next in $chain} break
  lappend chain $next
  set net [[$next findITerm QN] getNet]
}
if {[llength $chain] < 2} { error "chain 1 has [llength $chain] flops" }

set flop [lindex $chain [expr {[llength $chain] / 2}]]
[$flop findITerm SI] disconnect
puts "cut: SI of [$flop getName], flop [expr {[llength $chain] / 2 + 1}] of [llength $chain] on chain 1"
write_db $::env(BAD_ODB)
