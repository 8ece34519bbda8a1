# Macro clock pins leave the tree builder's macro tree. A register file hangs on the register tree's
# nearest leaf, so a bank is clocked with its own registers and not 100 ps or more ahead of them. A
# hardened block, whose own tree brings its insertion delay, hangs on the root net.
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

proc attach_macro_clocks {detached mode} {
  set block [ord::get_db_block]
  if {$mode eq "root"} {
    foreach entry $detached {
      lassign $entry iterm root
      $iterm connect [$block findNet $root]
    }
    puts "clock sinks: [llength $detached] macro clock pins attached to their root nets"
    return
  }

  # Each register file gets a buffer of its own beside its clock pins, so that the leaf does not carry
  # the pins' 50 fF.
  set leaves {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *DFF* $master] && ![string match SDF* $master]} continue
    set ck [$inst findITerm CLK]
    if {[$ck getNet] eq "NULL"} continue
    lappend leaves [list $inst [$ck getNet]]
  }
  set macros {}
  foreach entry $detached {
    lassign $entry iterm root
    dict lappend macros [$iterm getInst] $iterm
    dict set roots [$iterm getInst] $root
  }
  set buffer_master [[ord::get_db] findMaster $::macro_clock_buffer]
  dict for {macro iterms} $macros {
    set root [dict get $roots $macro]
    set box [[lindex $iterms 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
      lassign $leaf inst net
      if {[$net getName] eq $root || ![ungated_leaf $net $root]} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} { set best [$block findNet $root] }
    set name "[$macro getName]_clkbuf"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    set net [odb::dbNet_create $block "[$macro getName]_clk"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms { $iterm connect $net }
  }
  puts "clock sinks: [dict size $macros] macros attached to leaf nets through their own buffers"
}
