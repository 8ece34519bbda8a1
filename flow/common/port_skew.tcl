# PORT REGISTER SKEW
# Sign-off holds every register on a port path to within a window of the mean clock arrival of all the
# clock's registers, at every corner (ASAP7: 5% of the period or 30 ps, whichever is larger). The top's
# tree is balanced on estimated wires, and on the routed top the pilot port registers of three leaves in
# the north strip came 47 to 52 ps early at SS against a window of 47 ps. Each leaf net that drives such a
# register gets one more buffer, of its own driver's cell, between its driver and all its sinks; that
# moves every register of the leaf by the same amount, so paths between them keep their slack.

# Registers that a path from an input port reaches, or from which a path to an output port starts, under
# the session's constraints: scan paths under case analysis are not counted.
proc port_registers {} {
  set registers {}
  set inputs [all_inputs -no_clocks]
  if {[llength $inputs]} {
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
      if {$cell ne ""} { dict set registers [get_full_name $cell] 1 }
    }
  }
  set outputs [all_outputs]
  if {[llength $outputs]} {
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
      if {$cell ne ""} { dict set registers [get_full_name $cell] 1 }
    }
  }
  return $registers
}

# {leaf net name} of the leaves whose port registers of CLOCK arrive earlier than the mean by more than
# WINDOW less MARGIN (ps) at any loaded corner; the mean is that of /opt/signoff/sdc.tcl, over all the
# clock's registers outside hardened blocks.
proc early_port_leaves {clock window margin} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} { error "port skew: clock $clock reaches no register" }
  set pins [dict get $all $clock]
  set times {}
  dict for {pin corners} $pins { dict for {corner time} $corners { dict lappend times $corner $time } }
  set mean [dict map {corner values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  set registers [port_registers]
  set leaves {}
  set counted 0
  set worst 0.0
  dict for {pin corners} $pins {
    if {![dict exists $registers [get_full_name [$pin instance]]]} continue
    incr counted
    set early 0.0
    dict for {corner time} $corners {
      set early [expr {max($early, ([dict get $mean $corner] - $time) * 1e12)}]
    }
    set worst [expr {max($worst, $early)}]
    if {$early > $window - $margin} {
      set net [get_full_name [get_nets -of_objects $pin]]
      if {$net ni $leaves} { lappend leaves $net }
    }
  }
  if {!$counted} { error "port skew: no port register of $clock found" }
  puts [format "port skew: %d port registers of %s, earliest %.1f ps before the mean, %d leaves to delay" \
    $counted $clock $worst [llength $leaves]]
  return $leaves
}

# One buffer, of the leaf driver's cell, between each named leaf net's driver and all its sinks; it is
# placed on the driver and left to the legalizer.
proc delay_leaves {leaves} {
  set block [ord::get_db_block]
  set count 0
  foreach name $leaves {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "port skew: no net $name" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "port skew: net $name has no driver" }
    set master [[$driver getInst] getMaster]
    set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    # A later pass numbers its buffers on from those of earlier passes.
    set index $count
    while {[$block findInst "port_skew_buf_$index"] ne "NULL" || [$block findNet "port_skew_net_$index"] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master "port_skew_buf_$index"]
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block "port_skew_net_$index"]
    $leaf setSigType CLOCK
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $leaf
    }
    set input [lindex [lmap m [[$buffer getMaster] getMTerms] { expr {[$m getIoType] eq "INPUT" && [$m getSigType] eq "SIGNAL" ? [$m getName] : [continue]} }] 0]
    set output [lindex [lmap m [[$buffer getMaster] getMTerms] { expr {[$m getIoType] eq "OUTPUT" ? [$m getName] : [continue]} }] 0]
    [$buffer findITerm $input] connect $net
    [$buffer findITerm $output] connect $leaf
    puts "port skew: $name, [llength $sinks] sinks, behind [$buffer getName] ([$master getName])"
    incr count
  }
  return $count
}
