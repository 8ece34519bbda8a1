# Procedures that follow the scan chains of a database: shared by the stitch at placement and the
# reorder after the clock tree.

# The next stage of a chain, also behind buffers and inverters that repair put on the net: a flop, or the
# scan output of a hardened block that the net enters.
proc chain_next {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> k]} {
      return [list block [$inst findITerm "scan_out\[$k\]"]]
    }
    if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set found [chain_next [[$inst getFirstOutput] getNet]]
    if {$found ne ""} { return $found }
  }
  return ""
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x + 0.0}] [expr {$y + 0.0}]]
}

# A chain from the net at scan_in: the net after the last hardened block on the way (the chain's own
# head), its own flops in order, and whether it passes a block.
proc walk_chain {net} {
  set head $net
  set chain {}
  set passes_block 0
  while {[set next [chain_next $net]] ne ""} {
    lassign $next kind object
    if {$kind eq "block"} {
      set net [$object getNet]
      set head $net
      set chain {}
      set passes_block 1
      continue
    }
    lappend chain $object
    set net [[$object findITerm QN] getNet]
  }
  return [list $head $chain $passes_block]
}
