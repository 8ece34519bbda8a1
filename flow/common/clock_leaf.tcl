# CLOCK LEAF DRIVE
# Sourced by eco.tcl with ECO_CLOCK_LEAF_SLEW set (ps at the loaded slow corner). Sign-off limits the
# slew at every clock pin to 60 ps at TT, which the flow does not load. On the slice a seed leaf
# (a BUFx8 driving 20 registers up to 27 um away) read 74.6 ps at SS in the flow and 60.7 ps at TT in
# sign-off, so SS reads about 1.23 times TT there. Each clock net driven by one of the tree's buffers
# whose sinks are all register clock pins and whose worst sink reads more than ECO_CLOCK_LEAF_SLEW ps
# takes the next larger buffer of cts_buffers. A leaf already on the largest buffer is named and kept.
proc clock_leaf_drive {limit} {
  global cts_buffers
  set block [ord::get_db_block]
  set db [ord::get_db]
  set resized 0
  set kept 0
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set rank [lsearch -exact $cts_buffers $master]
    if {$rank < 0} continue
    set worst ""
    set registers 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[[[$iterm getInst] getMaster] isBlock] || ![get_property $pin is_register_clock]} {
        set registers 0
        break
      }
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} { error "clock leaf: no slew at [get_full_name $pin]" }
      if {$worst eq "" || $slew > $worst} { set worst $slew }
    }
    if {!$registers || $worst eq "" || $worst <= $limit} continue
    lappend leaves [list $inst $net $rank $worst]
  }
  foreach leaf $leaves {
    lassign $leaf inst net rank worst
    set master [[$inst getMaster] getName]
    if {$rank + 1 >= [llength $cts_buffers]} {
      puts [format "clock leaf: %s drives %s at %.1f ps and is the largest buffer already" \
        [$inst getName] [$net getName] $worst]
      incr kept
      continue
    }
    set larger [lindex $cts_buffers [expr {$rank + 1}]]
    if {[$db findMaster $larger] eq "NULL"} { error "clock leaf: no master $larger" }
    puts [format "clock leaf: %s drives %s at %.1f ps, %s to %s" [$inst getName] [$net getName] $worst \
      $master $larger]
    # The database's name, escapes and all, is what the timer's instance lookup takes.
    set cell [sta::find_instance [$inst getName]]
    if {$cell eq "NULL" || $cell eq ""} { error "clock leaf: no timing instance for [$inst getName]" }
    replace_cell $cell $larger
    incr resized
  }
  puts "clock leaf: $resized leaf buffers resized, $kept over $limit ps on the largest buffer"
  return $resized
}
