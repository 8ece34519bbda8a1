# The top's own procedures for the shared stages.

# Over a slice only M7 runs, and M7 is vertical, so a top net can cross a slice only north to south.
# Repair puts buffers on the Steiner points of long nets, many of them over a slice, and the detailed
# placer would move each to the nearest row, often in a channel beside the slice: a net between two
# channels then crosses the slice from west to east, where no track runs. Each cell over a slice is
# moved first to the slice's nearer north or south edge at its own x, into the strip or the spine, so
# that its nets cross slices on M7 only.
proc move_off_slices {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    foreach box $boxes {
      if {$x < [$box xMin] || $x >= [$box xMax] || $y + $height <= [$box yMin] || $y >= [$box yMax]} continue
      if {[$box yMax] - $y < $y + $height - [$box yMin]} {
        $inst setLocation $x [$box yMax]
      } else {
        $inst setLocation $x [expr {[$box yMin] - $height}]
      }
      incr moved
      break
    }
  }
  puts "move off slices: $moved cells moved to a strip"
}

proc before_legalize {} { move_off_slices }

# A net that crosses a slice runs about 255 um of M7 with no cell possible on the way. At the minimum
# width of 0.032 um such a wire has 3.9 kOhm and 75 fF, and its far end missed the slew limit behind
# any driver (0.640 ns behind a BUFx12f). The WIDTHTABLE allows 0.16 um, a fifth of the resistance,
# and the spacing table wants 0.072 um beside it, so the rule takes four M7 tracks. Every signal net
# whose pins reach past both the north and the south edge of a slice row gets it, wherever it passes
# the row: a net from the south strip to the spine that ran 255 um down the middle channel on the lower
# layers (res_ready into the sequencer) missed setup by 104.9 ps at the global route.
# The global router stops with GRT-0229 (edge usage past its limit) when these nets carry the rule,
# and its incremental routes during repair drop the rule net by net (GRT-0273), several seconds each.
# It therefore routes every net at the default width, and the rule is set for the detailed router.
# For the repair after the global route, M7 takes the wide wire's resistance instead, since the top's
# long M7 wires are those across the slices. The global router takes some of these nets down a
# channel or margin on M3 and M5 instead of over the slice (106 of 861 with more than 100 um there).
# Such a net gets no rule and stays free, so that repair puts repeaters on it in the channel.
proc crossing_nets {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $ys] < 2} continue
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    foreach box $boxes {
      if {$y0 > [$box yMin] || $y1 < [$box yMax]} continue
      lappend nets $net
      break
    }
  }
  return $nets
}

proc assign_crossing_rule {} {
  global crossing_width crossing_spacing
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule slice_crossing]
  if {$rule eq "NULL"} {
    create_ndr -name slice_crossing -width [list M7 $crossing_width] -spacing [list M7 $crossing_spacing]
    set rule [$block findNonDefaultRule slice_crossing]
  }
  set assigned 0
  set low 0
  foreach net [crossing_nets] {
    set m7 0
    set all 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set length [expr {max([$box dx], [$box dy])}]
      incr all $length
      if {[[$guide getLayer] getName] eq "M7"} { incr m7 $length }
    }
    if {$all > 0 && 2 * $m7 < $all} {
      incr low
      continue
    }
    if {[$net getNonDefaultRule] ne $rule} {
      $net setNonDefaultRule $rule
      incr assigned
    }
    $net setDoNotTouch 0
  }
  set total 0
  foreach net [$block getNets] { if {[$net getNonDefaultRule] eq $rule} { incr total } }
  puts "slice crossing rule: $assigned nets newly assigned, $total in all, $low routed mostly below M7 left free"
}

# STRONG DRIVERS
# The wide wire has a fifth of the resistance but more capacitance, and a buffer sized for a short
# segment then drives the whole crossing: on the 131.76 um slices, behind a BUFx2, 259 pins read up
# to 862 ps of slew after the ECO pass at the minimum width, and the drive stage that swapped them
# routed every net again. Each buffer that drives a crossing net becomes the drive buffer before the
# repair after the global route, so that the repair and the legalizer see it.
proc strong_crossing_drivers {} {
  global eco_drive_buffer
  set strong [[ord::get_db] findMaster $eco_drive_buffer]
  if {$strong eq "NULL"} { error "no master $eco_drive_buffer" }
  set swapped 0
  set others {}
  foreach net [crossing_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { lappend others "[$net getName] (port)"; continue }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx(\d+)} $master -> size]} { lappend others "[$net getName] ($master)"; continue }
    if {$size < 12} {
      $inst swapMaster $strong
      incr swapped
    }
  }
  puts "slice crossing drivers: $swapped buffers to $eco_drive_buffer, [llength $others] nets driven otherwise"
  foreach entry $others { puts "slice crossing drivers: left $entry" }
}

# While the rule is off, its nets are held from repair, so that an ECO pass keeps their wires and
# routes none of them again.
proc clear_crossing_rule {} {
  set rule [[ord::get_db_block] findNonDefaultRule slice_crossing]
  if {$rule eq "NULL"} return
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq $rule} {
      $net setNonDefaultRule NULL
      $net setDoNotTouch 1
    }
  }
}

proc crossing_wire_rc {} {
  global crossing_width platform_dir
  set source [open $platform_dir/setRC.tcl]
  set text [read $source]
  close $source
  if {![regexp {set_layer_rc -layer M7 -resistance (\S+) -capacitance (\S+)} $text -> resistance capacitance]} {
    error "no M7 resistance in $platform_dir/setRC.tcl"
  }
  set width [expr {[[[[ord::get_db] getTech] findLayer M7] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set_layer_rc -layer M7 -resistance [expr {$resistance * $width / $crossing_width}] -capacitance $capacitance
  puts [format "slice crossing rule: M7 estimated at %.3g per um" [expr {$resistance * $width / $crossing_width}]]
}

# With the rule off, an ECO pass holds every crossing net too. Repair buffered 545 of them at the
# slice edges, where no buffer serves a wire over the slice, and the incremental global route took the
# new nets down the channels on M3 (140 crossing nets ran mostly below M7 before that pass, 435 after).
# The repair after the global route also put buffers in the channels beside a slice row, so a net can
# run from such a buffer across most of the row: wire28013 at 529 um in the middle channel drove 233 um
# of M7 into the spine, and the ECO pass then moved a BUFx2 for it to the north strip, which left a full
# crossing behind the BUFx2 (1.37 ns of slew). Every signal net that lies over more than half of a slice
# row's height is held.
proc hold_crossing_nets {} {
  set block [ord::get_db_block]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend rows [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]] }
  }
  set rows [lsort -unique $rows]
  set held 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set box [$net getTermBBox]
    foreach row $rows {
      lassign $row y0 y1
      set overlap [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
      if {2 * $overlap > $y1 - $y0} {
        $net setDoNotTouch 1
        incr held
        break
      }
    }
  }
  puts "slice crossing nets: $held nets over half a slice row or more held from repair"
}

proc before_route {} {
  global crossing_rule
  clear_crossing_rule
  if {!$crossing_rule && [info exists ::env(ECO_STAGE)]} { hold_crossing_nets }
}
proc after_route {} {
  global crossing_rule
  if {$crossing_rule} { assign_crossing_rule }
}
proc before_repair {} {
  global crossing_rule
  if {$crossing_rule} { crossing_wire_rc }
  strong_crossing_drivers
}

# The top's own flops on chains 0 to 6 stand in the north strip, the spine and the middle channel, none
# in the south strip, so a scan_out pin on the south edge ended its chain about 280 um from the nearest
# flop, and the functional output budget failed there (-79 ps at placement). After the stitch, each such
# pin moves to the north edge above its chain's northernmost flop, beside the pilot pins, where that is
# nearer, and that flop becomes the chain's tail.
proc scan_outs_north {pilot_lo pilot_hi} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    lassign [walk_chain [$bterm getNet]] head chain passes_block
    if {[llength $chain] < 2} continue
    set port [$block findBTerm "scan_out\[$index\]"]
    set tail [lindex $chain end]
    # The tail drives the port, or the buffer in front of it
    set sink $port
    set driver [[$port getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set sink [[$driver getInst] findITerm A]
    }
    if {[$sink getNet] ne [[$tail findITerm QN] getNet]} { error "scan_out\[$index\] is not driven by its chain's tail" }
    set north [lindex [lsort -integer -decreasing -index 1 [lmap flop $chain {
      list $flop [lindex [$flop getLocation] 1] }]] 0 0]
    lassign [$north getLocation] nx ny
    lassign [$tail getLocation] tx ty
    set pin_box [$port getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$die yMax] - $ny >= abs($tx - $px) + abs($ty - $py)} continue

    # The pin goes above the flop, or beside the pilot pins where the flop stands below them
    set x [expr {$nx / double($dbu)}]
    if {$x > $pilot_lo - 2 && $x < $pilot_hi + 2} {
      set x [expr {$x - $pilot_lo < $pilot_hi - $x ? $pilot_lo - 2 - $index : $pilot_hi + 2 + $index}]
    }
    set layer [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer]
    place_pin -pin_name "scan_out\[$index\]" -layer [$layer getName] \
      -location [list $x [expr {[$die yMax] / double($dbu)}]] \
      -pin_size [list [expr {[$pin_box dx] / double($dbu)}] [expr {[$pin_box dy] / double($dbu)}]] \
      -force_to_die_boundary

    # The northernmost flop moves to the end of the chain
    if {$north ne $tail} {
      set position [lsearch -exact $chain $north]
      set before [expr {$position == 0 ? $head : [[[lindex $chain [expr {$position - 1}]] findITerm QN] getNet]}]
      set after [[lindex $chain [expr {$position + 1}]] findITerm SI]
      $after disconnect
      $after connect $before
      set si [$north findITerm SI]
      $si disconnect
      $si connect [[$tail findITerm QN] getNet]
      $sink disconnect
      $sink connect [[$north findITerm QN] getNet]
    }
    # A buffer in front of the port follows it
    if {$sink ne $port} { [$sink getInst] setLocation $nx $ny }
    incr moved
    puts "scan_out\[$index\]: north edge at x = [format %.2f $x] um, tail [$north getName]"
  }
  puts "scan outs north: $moved pins moved"
}

# CLOCK TRUNK
# The tree builder rooted the register tree in the spine and reached the south strip, 255 um away, by
# branches down the middle channel: one ran 274 um with no buffer, 593 ps to its leaf, and the south
# strip's registers came 216 ps after the mean. The top therefore gets its own trunk. From the clock
# pin it runs up the middle channel with a repeater every tree_trunk_pitch um. The south strip is
# tapped at the pin, the spine and the slices at the lower end of the upper row and the north strip at
# the trunk's end, and the tree builder builds one tree below each tap. Each tap's registers are then
# pushed back to the slices' insertion by a delay chain of their own (balance_tree).
proc trunk_channel_x {} {
  set block [ord::get_db_block]
  set middle [expr {[[$block getDieArea] xMax] / 2}]
  set best ""
  foreach west [$block getInsts] {
    if {![[$west getMaster] isBlock]} continue
    set x0 [[$west getBBox] xMax]
    set x1 ""
    foreach east [$block getInsts] {
      if {![[$east getMaster] isBlock] || [[$east getBBox] yMin] != [[$west getBBox] yMin]} continue
      set edge [[$east getBBox] xMin]
      if {$edge > $x0 && ($x1 eq "" || $edge < $x1)} { set x1 $edge }
    }
    if {$x1 eq ""} continue
    set centre [expr {($x0 + $x1) / 2}]
    if {$best eq "" || abs($centre - $middle) < abs($best - $middle)} { set best $centre }
  }
  if {$best eq ""} { error "clock trunk: no channel between two slices" }
  return $best
}

proc trunk_buffer {name net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::tree_trunk_buffer] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  [$buffer findITerm Y] connect $out
  return $out
}

proc before_tree {} {
  global tree_trunk_clock tree_trunk_pitch tree_trunk_taps
  if {![info exists tree_trunk_clock]} { return {} }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [clock_root_net $tree_trunk_clock]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend rows [[$inst getBBox] yMin] [[$inst getBBox] yMax] }
  }
  set rows [lsort -integer -unique $rows]
  lassign $rows lower_bottom lower_top upper_bottom upper_top

  # SINKS BY TAP
  set tap_sinks {south {} spine {} north {} slices {}}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      dict lappend tap_sinks slices $iterm
      continue
    }
    lassign [$inst getLocation] x y
    if {$y < $lower_bottom} {
      dict lappend tap_sinks south $iterm
    } elseif {$y >= $upper_top} {
      dict lappend tap_sinks north $iterm
    } else {
      dict lappend tap_sinks spine $iterm
    }
  }
  foreach iterm [$root getITerms] { if {[$iterm isInputSignal]} { $iterm disconnect } }

  # TRUNK
  set x [trunk_channel_x]
  set port [$block findBTerm $tree_trunk_clock]
  set port_y [expr {([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2}]
  set ends [dict create south [expr {($port_y + $lower_bottom) / 2}] \
    spine [expr {($lower_top + $upper_bottom) / 2}] north [expr {($upper_top + [[$block getDieArea] yMax]) / 2}]]
  set pitch [expr {$tree_trunk_pitch * $dbu}]
  set net $root
  set y [dict get $ends south]
  set repeaters 0
  set tap_nets {}
  foreach tap {south spine north} {
    set end [dict get $ends $tap]
    set count [expr {max(0, int(ceil(($end - $y) / double($pitch))) - 1)}]
    for {set k 1} {$k <= $count} {incr k} {
      set net [trunk_buffer clk_trunk_$repeaters $net $x [expr {$y + $k * ($end - $y) / double($count + 1)}]]
      incr repeaters
    }
    set y $end
    foreach group [dict get $tree_trunk_taps $tap] {
      set tap_net [trunk_buffer clk_tap_$group $net $x $y]
      foreach iterm [dict get $tap_sinks $group] { $iterm connect $tap_net }
      lappend tap_nets [$tap_net getName]
      puts "clock trunk: tap $group at [expr {$y / double($dbu)}] um, [llength [dict get $tap_sinks $group]] sinks"
    }
  }
  puts "clock trunk: $repeaters repeaters at x [expr {$x / double($dbu)}] um"
  # The other clocks get their trees from their root nets as before.
  foreach {clock port} $::tree_delayed_clocks { lappend tap_nets [[clock_root_net $port] getName] }
  return $tap_nets
}

# Each tap's registers are pushed back to the target by a chain of delay buffers ahead of the tap.
proc balance_tree {target} {
  global tree_trunk_clock tree_trunk_taps
  if {![info exists tree_trunk_clock]} return
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::tree_delay_buffer]
  foreach group [concat {*}[dict values $tree_trunk_taps]] {
    if {$group eq "slices"} continue
    set tap [$block findInst clk_tap_$group]
    set pins {}
    foreach pin [all_registers -clock $tree_trunk_clock -clock_pins] {
      if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { lappend pins $pin }
    }
    # The tap's own registers: those whose clock traces back to it
    set own {}
    foreach pin $pins {
      set net [[sta::sta_to_db_pin $pin] getNet]
      for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        if {[$driver getInst] eq $tap} { lappend own $pin; break }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
      }
    }
    if {![llength $own]} { error "clock trunk: no registers behind clk_tap_$group" }
    set chain 0
    set step $::tree_delay_step
    set mean [tree_mean $own]
    puts [format "clock trunk: tap %s, %d registers at %.1f ps, target %.1f ps" $group [llength $own] $mean $target]
    while {$mean < $target - $step / 2 && $chain < $::tree_trunk_delay_limit} {
      set count [expr {$chain == 0 ? 1 : max(1, int(round(($target - $mean) / $step)))}]
      for {set k 0} {$k < $count && $chain < $::tree_trunk_delay_limit} {incr k} {
        set input [$tap findITerm A]
        set net [$input getNet]
        set buffer [odb::dbInst_create $block $master clk_tap_${group}_delay_$chain]
        $buffer setLocation {*}[$tap getLocation]
        $buffer setPlacementStatus PLACED
        set delayed [odb::dbNet_create $block clk_tap_${group}_delayed_$chain]
        $delayed setSigType CLOCK
        $input disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $input connect $delayed
        incr chain
      }
      estimate_parasitics -placement
      set previous $mean
      set mean [tree_mean $own]
      if {$chain == 1} { set step [expr {max(5.0, $mean - $previous)}] }
    }
    puts [format "clock trunk: tap %s at %.1f ps after %d delay buffers" $group $mean $chain]
  }
}

proc tree_mean {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}
