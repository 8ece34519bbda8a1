source flow/common/load_stage.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set stage $::env(ECO_STAGE)
set block [ord::get_db_block]

# TIMING OF THE ROUTED REVISION
# The held route keeps the unchanged wires as they are, so the input stage's own SPEF is read, as in the
# held passes of flow/common/eco.tcl.
set spef $out/[file rootname $::env(STAGE_INPUT)].spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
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
  incr isolated
}
puts "eco: $isolated nets of the start within the setup margin lose the patch's loads to a buffer"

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
legalize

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
