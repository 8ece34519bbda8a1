source flow/common/load_stage.tcl
set ::clock_tree_built 1
read_stage_sdc $::env(ECO_SDC)
set stage $::env(ECO_STAGE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every route of this stage stays within the level's layers, the global router's headroom included.
set_routing_layers -clock M4-$max_routing_layer -signal M2-$max_routing_layer

# NAMES
# The database escapes brackets. A register is known by its name without the cell kind that synthesis
# appended, with the module separator '/' read as '.', as the patch names it.
proc db_name {name} { string map {[ \\[ ] \\]} $name }
proc register_key {name} { string map {/ .} [regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {}] }
proc is_register {master} { regexp {^(SDF|DFF|ICG|DHL|DLL)} $master }
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }

set registers {}
foreach inst [$block getInsts] {
  if {[is_register [[$inst getMaster] getName]]} { dict set registers [register_key [$inst getName]] $inst }
}

set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}

remove_fillers
global_route -start_incremental

# PATCH
set names_before {}
foreach inst [$block getInsts] { dict set names_before [$inst getName] [[$inst getMaster] getName] }
set created {}
set nets_made {}
proc new_net {name} {
  global block nets_made
  if {![dict exists $nets_made $name]} {
    if {[$block findNet [db_name $name]] ne "NULL"} { error "eco: net $name exists already" }
    dict set nets_made $name [odb::dbNet_create $block [db_name $name]]
  }
  return [dict get $nets_made $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  if {[$iterm getNet] eq "NULL"} { $iterm connect [new_net "[$inst getName]_$pin"] }
  return [$iterm getNet]
}

# A net of the patch in the database. An input port's net that drives only its port buffer stands for
# the buffer's output, where the logic hangs.
proc resolve {reference} {
  global block registers
  lassign $reference kind name pin
  switch $kind {
    new { return [new_net $name] }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    reg {
      if {![dict exists $registers $name]} { error "eco: no register $name in the database" }
      return [pin_net [dict get $registers $name] $pin]
    }
    block - reuse {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} { error "eco: no instance $name in the database" }
      return [pin_net $inst $pin]
    }
  }
  error "eco: unknown reference $reference"
}

set patch [open $::env(ECO_PATCH)]
set lines [split [read $patch] \n]
close $patch
set flops {}
set roots {}
set renamed 0
foreach line $lines {
  if {$line eq ""} continue
  set kind [lindex $line 0]
  switch $kind {
    cell - flop {
      lassign $line kind name master pins
      set lib_master [[ord::get_db] findMaster $master]
      if {$kind eq "flop"} {
        # A new flop is the scan flop of its drive and flavour, as at the floorplan.
        regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt
        set lib_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
      }
      if {$lib_master eq "NULL"} { error "eco: no master for $master" }
      if {[$block findInst [db_name $name]] ne "NULL"} { error "eco: instance $name exists already" }
      set inst [odb::dbInst_create $block $lib_master [db_name $name]]
      lappend created $inst
      foreach {pin reference} $pins {
        if {[lindex $reference 0] eq "clock"} {
          dict set flops $inst [lrange $reference 1 end]
          continue
        }
        [$inst findITerm $pin] connect [resolve $reference]
      }
    }
    root { lappend roots [lrange $line 1 2] }
    rename {
      lassign $line kind old new
      if {![dict exists $registers $old]} { error "eco: no register $old to rename" }
      set inst [dict get $registers $old]
      set before [$inst getName]
      if {![$inst rename [db_name $new]]} { error "eco: register $old cannot take the name $new" }
      # The legalizer locks a cell only under its name at the start, so the entry moves to the new
      # name and the register stays where it stands.
      if {[dict exists $placed_at_start $before]} {
        dict set placed_at_start [$inst getName] [dict get $placed_at_start $before]
      }
      incr renamed
    }
    remove { error "eco: the patch removes register [lindex $line 1], which this stage does not do" }
    default { error "eco: unread line $line" }
  }
}

# ROOTS
# A changed input takes the patch's net, and its old net is swept below. An output port keeps its port
# buffer, whose input changes.
set old_nets {}
set unchanged 0
foreach root $roots {
  lassign $root target reference
  lassign $target kind name pin
  set net [resolve $reference]
  switch $kind {
    reg { set iterm [[dict get $registers $name] findITerm $pin] }
    block { set iterm [[$block findInst [db_name $name]] findITerm $pin] }
    port {
      set driver [[[$block findBTerm $name] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "eco: output $name has no port buffer"
      }
      set iterm [[$driver getInst] findITerm A]
    }
  }
  set old [$iterm getNet]
  if {$old eq $net} {
    incr unchanged
    continue
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_nets $old
  }
  $iterm connect $net
}
puts "eco: [llength $created] cells and [dict size $nets_made] nets added, [llength $roots] inputs rewired\
  ($unchanged already on their net), $renamed registers renamed"

# DEAD LOGIC
# Cells behind the old nets whose outputs no longer reach a load are removed, back to registers, blocks
# and ports.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}
set removed {}
set queue [lsort -unique [lmap net $old_nets { $net getName }]]
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [loads $net] > 0} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [is_register [$master getName]] || ![$iterm isOutputSignal]} continue
    set live 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [loads [$output getNet]] > 0} { set live 1 }
    }
    if {$live} continue
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [[$input getNet] getName] }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    lappend queue {*}$inputs
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}
puts "eco: [llength $removed] cells without a load removed"
set listing [open $out/${stage}_removed.txt w]
puts $listing [join [lsort $removed] \n]
close $listing

# PLACEMENT
# Each new cell goes to the mean place of the cells that it connects, new cells once they have a place,
# and is legalized there with every other cell held.
proc neighbour_places {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE" || [[$cell getMaster] isBlock]} continue
      lappend places [$cell getLocation]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $places
}
set waiting $created
for {set round 0} {$round < 20 && [llength $waiting] > 0} {incr round} {
  set still {}
  set places {}
  foreach inst $waiting {
    set found [neighbour_places $inst]
    if {[llength $found] == 0} { lappend still $inst; continue }
    set x [expr {round([tcl::mathop::+ {*}[lmap p $found { lindex $p 0 }]] / double([llength $found]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap p $found { lindex $p 1 }]] / double([llength $found]))}]
    lappend places $inst [list $x $y]
  }
  foreach {inst place} $places {
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  set waiting $still
}
if {[llength $waiting] > 0} { error "eco: [llength $waiting] new cells have no placed neighbour" }

# CLOCK AND SCAN OF NEW FLOPS
# A new flop joins the leaf net of its clock whose flops stand nearest, with no new clock buffer, and
# enters the scan chain between two flops of that leaf that follow one another on their chain, so both
# of its chain neighbours share its clock arrival. It takes the scan enable of the flop before it.
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set flops {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
    if {[llength $flops] > 0} { lappend leaves $net $flops }
  }
  return $leaves
}

# The flop whose SI the chain reaches from a flop's QN, through buffers only
proc chain_successor {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} { return "" }
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

set scan_enable [[$block findBTerm scan_en] getNet]
dict for {flop reference} $flops {
  set place [$flop getLocation]
  set best ""
  foreach {leaf sinks} [leaf_nets [resolve $reference]] {
    foreach sink $sinks {
      set si [chain_successor $sink]
      if {$si eq "" || [[[$si getInst] findITerm CLK] getNet] ne $leaf} continue
      set cost [expr {[distance $place [$sink getLocation]] + [distance $place [[$si getInst] getLocation]]}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $leaf $sink $si] }
    }
  }
  if {$best eq ""} { error "eco: no two neighbours on one chain and leaf for [$flop getName]" }
  lassign $best cost leaf before si
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect [[$before findITerm SE] getNet]
  [$flop findITerm SI] connect [$si getNet]
  $si disconnect
  $si connect [[$flop findITerm QN] getNet]
  # The flop stands between its logic and its chain neighbours.
  set x [expr {round(([lindex $place 0] + [lindex [$before getLocation] 0]) / 2.0)}]
  set y [expr {round(([lindex $place 1] + [lindex [$before getLocation] 1]) / 2.0)}]
  $flop setLocation $x $y
  puts [format "eco: %s on %s after %s, %.1f um from its neighbours" [$flop getName] [$leaf getName] \
    [$before getName] [expr {$cost / double($dbu)}]]
}

# REPAIR OF THE NEW LOGIC
# The patch's cells come from synthesis at their smallest drive, and some drive nets across the level.
# Repair sizes and buffers them on placement parasitics while dont_touch holds every net whose pins did
# not change and every cell without a pin on a changed net. The cells on a changed net stay free, since
# a buffer in front of a held cell's pin cannot be inserted (RSZ-3006). The clock leaves and scan
# enable nets that the new flops joined stay held with all their cells.
set touched {}
set free_cells {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [lmap iterm [$net getITerms] { [$iterm getMTerm] getName }]
  set changed_net [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {$changed_net && "CLK" ni $pins && "SE" ni $pins} {
    foreach iterm [$net getITerms] { dict set free_cells [[$iterm getInst] getName] 1 }
  } elseif {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend touched $net
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $free_cells [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend touched $inst
}
estimate_parasitics -placement
free_scan_enable
repair_design -slew_margin $eco_slew_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
hold_scan_enable
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization -skip_buffer_removal
foreach object $touched { $object setDoNotTouch 0 }

# Repair may size a free cell of the start or swap its flavour. The cell takes its master back, so that
# the legalizer holds it in its place and orientation, and its nets are routed again, since repair may
# have cut their wires.
set restored 0
set swapped_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $names_before $name] || [[$inst getMaster] getName] eq [dict get $names_before $name]} continue
  $inst swapMaster [[ord::get_db] findMaster [dict get $names_before $name]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set swapped_nets [[$iterm getNet] getName] 1 }
  }
  incr restored
}
puts "eco: $restored cells of the start given back their master after repair"
set created [lmap inst [$block getInsts] { expr {[dict exists $names_before [$inst getName]] ? [continue] : $inst} }]
puts "eco: [llength $created] cells after repair"

legalize
foreach inst $created {
  if {[$inst getPlacementStatus] ni {PLACED LOCKED}} { error "eco: [$inst getName] was not placed" }
}

# NETS TO ROUTE
# The changed nets lose their wires here, and their guides come from the incremental global route.
# Nets of restored cells and nets that repair left without a wire count as changed.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]
      || [dict exists $swapped_nets $name]
      || ([$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
puts "eco: [llength $changed] nets changed"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${stage}_congestion.rpt

# The incremental global route can drop the wire of a net whose pins did not change, so nets without a
# wire are looked for again after it, as the ECO pass does.
set listed {}
foreach name $changed { dict set listed $name 1 }
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $listed [$net getName]]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend changed [$net getName]
    incr unwired
  }
}
puts "eco: $unwired more nets without a wire after the global route"

set listing [open $out/${stage}_changed.txt w]
puts $listing [join $changed \n]
close $listing
set listing [open $out/${stage}_cells.txt w]
foreach inst $created {
  set box [$inst getBBox]
  puts $listing "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $listing
write_db $out/${stage}_placed.odb
write_def $out/${stage}_placed.def
