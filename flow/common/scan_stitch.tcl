# Scan chains run from scan_in[i] through SI and QN to scan_out[i]. A hardened block on the way passes the
# chain from its scan_in[k] to its scan_out[k], and the chain's own flops follow the last block. Flops
# already on a chain stay where they are, and a flop with an open SI joins the shortest chain of its clock.
# On a fresh database that is every flop, stitched by location. SDFH has only QN, so every stage inverts.
set block [ord::get_db_block]

source flow/common/scan_chains.tcl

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
# A chain that passes a block takes the block's clock, named in the settings.
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend ports $index }
}
set ports [lsort -integer $ports]
set chains {}
set heads {}
set chain_clock {}
set on_chain {}
foreach index $ports {
  lassign [walk_chain [[$block findBTerm "scan_in\[$index\]"] getNet]] head chain passes_block
  dict set heads $index $head
  if {$passes_block} { dict set chain_clock $index $scan_block_clock }
  foreach flop $chain { dict set on_chain $flop 1 }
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
  # Chains that pass a block keep the block's clock. The other chains are shared among the remaining
  # clocks by flop count. Each clock's flops are cut into strips of equal count from west to east.
  set band [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
  set free_ports [lmap index $ports { expr {[dict exists $chain_clock $index] ? [continue] : $index} }]
  set total 0
  dict for {clock flops} $fresh {
    if {$clock ni [dict values $chain_clock]} { incr total [llength $flops] }
  }
  set next 0
  set free_clocks [lmap clock [dict keys $fresh] { expr {$clock in [dict values $chain_clock] ? [continue] : $clock} }]
  foreach clock [dict keys $fresh] {
    set flops [dict get $fresh $clock]
    if {$clock in [dict values $chain_clock]} {
      set indices [lmap index $ports { expr {[dict exists $chain_clock $index]
                                             && [dict get $chain_clock $index] eq $clock ? $index : [continue]} }]
    } else {
      if {$clock eq [lindex $free_clocks end]} {
        set count [expr {[llength $free_ports] - $next}]
      } else {
        set count [expr {max(1, round([llength $free_ports] * [llength $flops] / double($total)))}]
      }
      set indices [lrange $free_ports $next [expr {$next + $count - 1}]]
      incr next $count
    }
    if {[llength $indices] == 0} { error "scan stitch: no chain is left for the [llength $flops] flops of clock '$clock'" }
    set count [llength $indices]
    set flops [lsort -real -index 1 [lmap flop $flops { list $flop [lindex [location $flop] 0] }]]
    for {set k 0} {$k < $count} {incr k} {
      set from [expr {$k * [llength $flops] / $count}]
      set to [expr {($k + 1) * [llength $flops] / $count - 1}]
      set strip [lmap entry [lrange $flops $from $to] { lindex $entry 0 }]
      dict set chains [lindex $indices $k] [strip_order $strip $band]
    }
  }

  # The flop nearest scan_out ends the chain, so that the functional path to the port stays short.
  dict for {index chain} $chains {
    if {[llength $chain] < 2} continue
    set box [[$block findBTerm "scan_out\[$index\]"] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest [lindex [lsort -real -index 1 [lmap flop $chain {
      lassign [location $flop] x y
      list $flop [expr {abs($x - $px) + abs($y - $py)}]
    }]] 0 0]
    dict set chains $index [concat [lsearch -all -inline -not -exact $chain $nearest] [list $nearest]]
  }
} else {
  # An ECO appends each new flop to the shortest chain of its clock.
  dict for {clock flops} $fresh {
    foreach flop $flops {
      set best ""
      dict for {index chain} $chains {
        set head [lindex $chain 0]
        if {[dict exists $chain_clock $index] && [dict get $chain_clock $index] ne $clock} continue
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
  set previous [dict get $heads $index]
  foreach flop $chain {
    set si [$flop findITerm SI]
    if {[$si getNet] eq "NULL"} {
      $si connect $previous
      incr stitched
    }
    set qn [$flop findITerm QN]
    if {[$qn getNet] eq "NULL"} { $qn connect [odb::dbNet_create $block "[$flop getName]_scan"] }
    set previous [$qn getNet]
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
