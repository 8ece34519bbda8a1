# Scan chains run from scan_in[i] through SI and QN to scan_out[i]. Flops already on a chain stay where
# they are, and a flop with an open SI joins the shortest chain of its clock. On a fresh database that is
# every flop, stitched by location. SDFH has only QN, so every stage inverts.
set block [ord::get_db_block]

# The next flop of a chain, also behind buffers and inverters that repair put on the net
proc chain_next {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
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

# Up one half of a strip and down the other, in bands that alternate direction
proc strip_order {flops band} {
  set xs [lsort -real [lmap flop $flops { lindex [location $flop] 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach flop $flops {
    lassign [location $flop] x y
    set row [expr {int($y / $band)}]
    if {$x < $middle} {
      lappend up [list $flop $row [expr {$row % 2 ? -$x : $x}]]
    } else {
      lappend down [list $flop [expr {-$row}] [expr {$row % 2 ? $x : -$x}]]
    }
  }
  set order {}
  foreach half [list $up $down] {
    foreach entry [lsort -real -index 1 [lsort -real -index 2 $half]] { lappend order [lindex $entry 0] }
  }
  return $order
}

# CLOCKS
set clock_of {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set clock_of [sta::sta_to_db_inst $cell] [get_name $clock]
  }
}

# EXISTING CHAINS
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend ports $index }
}
set ports [lsort -integer $ports]
set chains {}
set on_chain {}
foreach index $ports {
  set chain {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {[set flop [chain_next $net]] ne ""} {
    lappend chain $flop
    dict set on_chain $flop 1
    set net [[$flop findITerm QN] getNet]
  }
  dict set chains $index $chain
}

# NEW FLOPS
set fresh {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $on_chain $inst]} continue
  set clock [expr {[dict exists $clock_of $inst] ? [dict get $clock_of $inst] : ""}]
  dict lappend fresh $clock $inst
}

if {[dict size $on_chain] == 0} {
  # Chains are shared among the clocks by flop count, then each clock's flops are cut into strips of
  # equal count from west to east.
  set band [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
  set total 0
  dict for {clock flops} $fresh { incr total [llength $flops] }
  set next 0
  set clocks [dict keys $fresh]
  foreach clock $clocks {
    set flops [dict get $fresh $clock]
    if {$clock eq [lindex $clocks end]} {
      set count [expr {[llength $ports] - $next}]
    } else {
      set count [expr {max(1, round([llength $ports] * [llength $flops] / double($total)))}]
    }
    set flops [lsort -real -index 1 [lmap flop $flops { list $flop [lindex [location $flop] 0] }]]
    for {set k 0} {$k < $count} {incr k} {
      set from [expr {$k * [llength $flops] / $count}]
      set to [expr {($k + 1) * [llength $flops] / $count - 1}]
      set strip [lmap entry [lrange $flops $from $to] { lindex $entry 0 }]
      dict set chains [lindex $ports $next] [strip_order $strip $band]
      incr next
    }
  }
} else {
  # An ECO appends each new flop to the shortest chain of its clock.
  dict for {clock flops} $fresh {
    foreach flop $flops {
      set best ""
      dict for {index chain} $chains {
        set head [lindex $chain 0]
        if {[dict exists $clock_of $head] && [dict get $clock_of $head] ne $clock} continue
        if {$best eq "" || [llength $chain] < [llength [dict get $chains $best]]} { set best $index }
      }
      dict lappend chains $best $flop
    }
  }
}

# CONNECTIONS
set stitched 0
dict for {index chain} $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $chain {
    set si [$flop findITerm SI]
    if {[$si getNet] eq "NULL"} {
      $si connect $previous
      incr stitched
    }
    set previous [[$flop findITerm QN] getNet]
  }

  # The tail drives scan_out, or the port buffer in front of it, in place of the RTL's tie or the old tail.
  set port [$block findBTerm "scan_out\[$index\]"]
  set sink $port
  set driver [[$port getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set sink [[$driver getInst] findITerm A]
  }
  set old [$sink getNet]
  if {$old eq $previous} continue
  $sink disconnect
  $sink connect $previous
  if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
}

foreach index [dict keys $chains] {
  puts "scan chain $index: [llength [dict get $chains $index]] flops"
}
puts "scan stitch: $stitched flops stitched"
