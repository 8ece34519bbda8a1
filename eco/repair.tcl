source flow/common/load_stage.tcl
set ::clock_tree_built 1
set stage $::env(ECO_STAGE)
set block [ord::get_db_block]

# TIMING OF THE ROUTED REVISION
# The held route keeps the unchanged wires as they are, so the input stage's own SPEF is read, as in the
# held passes of flow/common/eco.tcl. Every net is estimated from placement first and the SPEF then
# replaces the estimate wherever it has the net. The estimate stays the source for the nets that the
# pass creates or changes, which repair estimates again as it edits them. Without it they were timed
# with no wire at all, and repair saw the ring 1 overflow path met at -44 ps.
set spef $out/[file rootname $::env(STAGE_INPUT)].spef
estimate_parasitics -placement
read_corner_spef $spef
read_stage_sdc $::env(ECO_SDC)
timing_report $reports/${stage}_before.txt

# CELLS OF THE START
set start {}
set listing [open $::env(ECO_INSTANCES)]
foreach line [split [read $listing] \n] {
  if {[regexp {^(\S+) } $line -> name]} { dict set start $name 1 }
}
close $listing
proc is_new {inst} {
  global start
  expr {![dict exists $start [string map {\\ {}} [$inst getName]]]}
}
# The timer names a pin without the database's escapes.
proc timer_pin {iterm} {
  sta::find_pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# LOADS OF THE PATCH ON NETS OF THE START
# The patch reuses nets of the start, and its cells load them. Where such a net is within the setup
# margin at its loads of the start, a buffer takes the patch's loads off it, so that the start's paths
# keep their timing.
set isolated 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [is_new [$driver getInst]]} continue
  set loads {}
  set slack inf
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_new [$iterm getInst]]} {
      lappend loads $iterm
    } else {
      set value [get_property [timer_pin $iterm] slack_max]
      if {[string is double -strict $value]} { set slack [expr {min($slack, $value)}] }
    }
  }
  if {[llength $loads] == 0 || $slack >= $eco_setup_margin} continue
  # Without names of its own, insert_buffer crashed while naming the buffer
  insert_buffer -buffer_cell [lindex [get_lib_cells BUFx2_ASAP7_75t_R] 0] -load_pins [lmap iterm $loads { timer_pin $iterm }] \
    -buffer_name eco_${stage}_load$isolated -net_name eco_${stage}_load_net$isolated
  # The buffer stands at the driver, so that the net of the start keeps a short wire. Placed at its
  # loads, one buffer hung 45 um of wire on the readout's pending_ring[1] tree (word[35] at -1.0 ps).
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {[string match eco_${stage}_load${isolated}* [$buffer getName]]} { $buffer setLocation {*}[[$driver getInst] getLocation] }
  }
  incr isolated
}
puts "eco: $isolated nets of the start within the setup margin lose the patch's loads to a buffer"

# PLACEMENT OF THE PATCH
# The patch stage placed each new cell once, at the mean of its neighbours at that time, and the
# legalizer kept new cells out of the engines' fences. Cells of a path then stood up to 35 um apart in
# the strip between a bank and its fence. New cells other than flops and the buffers above are moved
# towards the centre of their nets in a few sweeps, and a new cell of a ring engine is legalized inside
# the engine's fence.
proc net_centre {net inst} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [$other getLocation] x y }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] == 0} { return {} }
  list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
}

set movable {}
foreach inst [$block getInsts] {
  if {![is_new $inst] || [[$inst getMaster] isBlock] || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  if {[string match eco_${stage}_load* [$inst getName]]} continue
  lappend movable $inst [$inst getLocation]
}
for {set sweep 0} {$sweep < 8} {incr sweep} {
  foreach {inst start_place} $movable {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set centre [net_centre $net $inst]
      if {$centre eq ""} continue
      lappend xs [lindex $centre 0]
      lappend ys [lindex $centre 1]
    }
    if {[llength $xs] == 0} continue
    set box [$inst getBBox]
    set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] - [$box getDX] / 2.0)}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys] - [$box getDY] / 2.0)}]
    $inst setLocation $x $y
  }
}
# A cell that would move by less than a micron stays where it is, and its nets keep their wires.
set dbu [$block getDbUnitsPerMicron]
set relocated 0
foreach {inst start_place} $movable {
  lassign $start_place x0 y0
  lassign [$inst getLocation] x y
  if {abs($x - $x0) + abs($y - $y0) < $dbu} {
    $inst setLocation $x0 $y0
  } else {
    incr relocated
  }
}
puts "eco: $relocated cells of the patch moved towards their nets"

# The flow's legalize takes every cell out of the fences while it runs, so a new cell could not enter
# one. Here the cells of the start leave their fences and stay locked, and the new cells keep theirs.
proc legalize_patch {} {
  global block
  set loose {}
  foreach inst [$block getInsts] {
    if {![is_new $inst] && [$inst getGroup] eq "NULL"} { lappend loose $inst }
  }
  join_fences
  foreach inst $loose {
    if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
  }
  set members {}
  set locked {}
  foreach group [$block getGroups] {
    if {[$group getRegion] eq "NULL"} continue
    foreach inst [$group getInsts] {
      if {[is_new $inst]} continue
      $group removeInst $inst
      lappend members $group $inst
    }
  }
  foreach inst [$block getInsts] {
    if {[is_new $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach {group inst} $members { $group addInst $inst }
}
legalize_patch

# REPAIR OF THE PATCH
# Only the cells that the start did not have are free, with the nets that they drive.
set touched {}
foreach inst [$block getInsts] {
  if {[is_new $inst] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend touched $inst
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_new [$driver getInst]]} continue
  $net setDoNotTouch 1
  lappend touched $net
}
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization -skip_buffer_removal
foreach object $touched { $object setDoNotTouch 0 }
legalize_patch
timing_report $reports/${stage}_repaired.txt

# NETS TO REROUTE
# Changed nets, nets that the incremental global route left without a wire, and the pairs that sign-off
# found at corner spacing (ECO_REROUTE_NETS, unescaped names)
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${stage}_congestion.rpt
set reroute {}
set changed 0
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    incr changed
    lappend reroute $name
  } elseif {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
    lappend reroute $name
  }
}
set named 0
if {[info exists ::env(ECO_REROUTE_NETS)]} {
  foreach name [regexp -all -inline {\S+} $::env(ECO_REROUTE_NETS)] {
    # The database escapes brackets, and in the names of clock nets the module separator too.
    foreach form [list [string map {[ \\[ ] \\]} $name] [string map {[ \\[ ] \\] / \\/} $name] $name] {
      set net [$block findNet $form]
      if {$net ne "NULL"} break
    }
    if {$net eq "NULL"} { error "eco: no net $name to route again" }
    if {[lsearch -exact $reroute [$net getName]] < 0} {
      lappend reroute [$net getName]
      incr named
    }
  }
}
foreach name $reroute {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

set listing [open $out/${stage}_changed.txt w]
puts $listing [join $reroute \n]
close $listing
set listing [open $out/${stage}_cells.txt w]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
  set box [$inst getBBox]
  puts $listing "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  incr moved
}
close $listing
puts "eco: $changed nets changed, $unwired without a wire, $named named, $moved cells added, moved or resized"
write_db $out/${stage}_placed.odb
write_def $out/${stage}_placed.def
