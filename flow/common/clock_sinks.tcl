# Register-file clock pins leave the tree builder's macro tree and hang on the register tree's nearest
# leaf, so the banks are clocked with their own registers and not 100 ps or more ahead of them.
proc detach_macro_clocks {masters pins} {
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend detached [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  puts "clock sinks: [llength $detached] macro clock pins detached"
  return $detached
}

# A leaf net of the clock's ungated tree: driven by a buffer whose chain reaches the root net with no
# clock gate on the way.
proc ungated_leaf {net root} {
  set seen 0
  while {$net ne "NULL" && $seen < 64} {
    if {[$net getName] eq $root} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV)} [$master getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    incr seen
  }
  return 0
}

proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    set ck [$inst findITerm CLK]
    if {$ck eq "NULL" || [$ck getNet] eq "NULL" || ![string match *DFF* [[$inst getMaster] getName]]
        && ![string match SDF* [[$inst getMaster] getName]]} continue
    lappend leaves [list $inst [$ck getNet]]
  }
  foreach entry $detached {
    lassign $entry iterm root
    lassign [[$iterm getInst] getLocation] mx my
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
      lassign $leaf inst net
      if {[$net getName] eq $root || ![ungated_leaf $net $root]} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $mx) + abs($y - $my)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} { set best [$block findNet $root] }
    $iterm connect $best
  }
  puts "clock sinks: [llength $detached] macro clock pins attached to leaf nets"
}
