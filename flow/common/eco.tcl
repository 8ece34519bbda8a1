source flow/common/load_stage.tcl
set ::clock_tree_built 1
set stage $::env(ECO_STAGE)

# TIMING ON THE ROUTED DATABASE
# Extraction reorders every wire of the database, and a held route keeps the unchanged wires as they
# are then: the reordered paths ran on through their vias, and 10 shapes of them were lost in the GDS.
# A held pass therefore reads the input stage's own SPEF. (Estimating every net from placement first,
# as eco/repair.tcl does, left the resizer's parasitics inconsistent for remove_buffers, EST-0104.)
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "held"} {
  set spef $out/[file rootname $::env(STAGE_INPUT)].spef
  if {![file exists $spef]} { error "eco: no $spef for the held pass" }
  read_corner_spef $spef
} else {
  set spef $out/${stage}_before.spef
  extract_corners $spef
}
read_stage_sdc $::env(ECO_SDC)
timing_report $reports/${stage}_before.txt

# PINS OF EVERY NET
set block [ord::get_db_block]
set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
before_route
global_route -start_incremental
# Port registers that the tree left early against the mean arrival get a later leaf (port_skew.tcl),
# ahead of the repairs, which then see the new clock.
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)}]

# SURPLUS HOLD BUFFERS
# An endpoint that misses setup at SS by more than close_setup_margin gives up the hold buffers on its
# own data path while its hold slack at the fast corner keeps close_hold_keep ps (ECO_SURPLUS_HOLD=1,
# flow/common/hold_trim.tcl). The top's earlier passes buffered the pilot inputs for hold against a
# budget reference picked before the wires were annotated, 25 ps early at SS. This step comes ahead
# of every other edit, as in the closure pass: after the clock edits below, its search of every path
# stopped OpenROAD with a segmentation fault in the timer.
if {[info exists ::env(ECO_SURPLUS_HOLD)] && $::env(ECO_SURPLUS_HOLD)} {
  source flow/common/hold_trim.tcl
  surplus_hold_buffers
}

# NAMED HOLD BUFFERS
# A hold buffer that the walk back from an endpoint does not reach, behind a gate, comes out by name
# (ECO_REMOVE_BUFFERS, unescaped names), also ahead of every other edit.
if {[info exists ::env(ECO_REMOVE_BUFFERS)]} {
  source flow/common/hold_trim.tcl
  foreach name [regexp -all -inline {\S+} $::env(ECO_REMOVE_BUFFERS)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no buffer $name to take out" }
    puts "eco: buffer $name ([[$inst getMaster] getName]) taken out"
    remove_buffer $inst
  }
}

# CLOCK PIN MOVES
# A register's clock pin moves to a named clock net (ECO_CLOCK_MOVES, unescaped instance=net pairs),
# after the named buffers have come out: a register behind a buffer that left its branch late in the
# port window joins a nearer leaf of the same branch.
if {[info exists ::env(ECO_CLOCK_MOVES)]} {
  foreach pair [regexp -all -inline {\S+} $::env(ECO_CLOCK_MOVES)] {
    set split_at [string last = $pair]
    set name [string range $pair 0 [expr {$split_at - 1}]]
    set target [string range $pair [expr {$split_at + 1}] end]
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { set inst [$block findInst $name] }
    if {$inst eq "NULL"} { error "eco: no register $name to move" }
    set net [$block findNet $target]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { error "eco: no clock net $target" }
    set clock_pin [$inst findITerm CLK]
    puts "eco: clock pin of $name moves from [[$clock_pin getNet] getName] to $target"
    $clock_pin disconnect
    $clock_pin connect $net
  }
}

# NAMED CELL SIZES
# Repair sizes combinational cells only, and a register that starts a half-period path to an output
# port keeps the weakest drive of its synthesis. ECO_RESIZE names instance=master pairs (unescaped
# instance names), swapped ahead of the repairs.
if {[info exists ::env(ECO_RESIZE)]} {
  foreach pair [regexp -all -inline {\S+} $::env(ECO_RESIZE)] {
    set split_at [string last = $pair]
    set name [string range $pair 0 [expr {$split_at - 1}]]
    set master [string range $pair [expr {$split_at + 1}] end]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name to resize" }
    if {[[ord::get_db] findMaster $master] eq "NULL"} { error "eco: no master $master" }
    puts "eco: $name from [[$inst getMaster] getName] to $master"
    replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $master
  }
  legalize
}

# CLOCK LEAF DRIVE
# Leaf buffers whose registers read more than ECO_CLOCK_LEAF_SLEW ps of clock slew at the slow corner
# take the next larger buffer (flow/common/clock_leaf.tcl), ahead of the repairs.
if {[info exists ::env(ECO_CLOCK_LEAF_SLEW)]} {
  source flow/common/clock_leaf.tcl
  if {[clock_leaf_drive $::env(ECO_CLOCK_LEAF_SLEW)] > 0} { legalize }
}

# LONG CLOCK BRANCHES
# The top's tree builder left a branch from the spine to the south strip, 274 um down the middle channel,
# with no buffer (593 ps to its leaf). Each clock net whose pins span more than ECO_CLOCK_SPAN um up the
# die gets BUFx12f repeaters spread along it at the x of its westmost pin, ahead of the repairs.
if {[info exists ::env(ECO_CLOCK_SPAN)]} {
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {$::env(ECO_CLOCK_SPAN) * $dbu}]
  set repeater [lindex [get_lib_cells BUFx12f_ASAP7_75t_R] 0]
  set added 0
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]] || [$net getFirstOutput] eq "NULL"} continue
    set box [$net getTermBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    if {$height <= $span} continue
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found driver_x driver_y
    set from_top [expr {$driver_y > ([$box yMin] + [$box yMax]) / 2}]
    set count [expr {int($height / $span)}]
    set name [$net getName]
    for {set k 1} {$k <= $count} {incr k} {
      set step [expr {$k * $height / ($count + 1)}]
      set y [expr {$from_top ? [$box yMax] - $step : [$box yMin] + $step}]
      set next eco_clock_${added}
      insert_buffer -buffer_cell $repeater -net [get_nets $name] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${next}_buf -net_name ${next}_net
      # insert_buffer appends a number to the names that it is given
      set buffer NULL
      foreach iterm [[$block findNet $name] getITerms] {
        if {[string match ${next}_buf* [[$iterm getInst] getName]]} { set buffer [$iterm getInst] }
      }
      if {$buffer eq "NULL"} { error "eco: no repeater ${next}_buf on $name" }
      set name [[[$buffer findITerm Y] getNet] getName]
      incr added
    }
    puts "eco: clock net [$net getName] spans [expr {$height / $dbu}] um, $count repeaters"
  }
  if {$added > 0} { legalize }
}
if {$repair && [info exists eco_port_skew_clock] && $stage ne "5_4_eco_shift"} {
  source flow/common/port_skew.tcl
  delay_leaves [early_port_leaves $eco_port_skew_clock $eco_port_skew_window $eco_port_skew_margin]
}
# The shift pass holds scan_en at 1 by its SDC, and repairs hold on the scan inputs, which the flow's
# functional repairs leave open.
if {$stage ne "5_4_eco_shift"} { free_scan_enable }
# Every net is routed again below, and the slice's first pass lost 11 ps of setup and 40 ps of slew on
# the scan-enable tree in that route, so slew and setup are repaired with margins. With ECO_REPAIR=0
# the pass only routes the nets that have lost their wires.
if {$repair} {
  # ECO_SLEW_MARGIN (percent) overrides the level's margin for a pass whose route is the last.
  set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : $eco_slew_margin}]
  # ECO_MAX_FANOUT bounds the loads of every net that repair_design sees. On the slice, only
  # scan-enable nets drive more than 16 pins, and routed they read 1.4 to 2.4 times their placement
  # estimate: one BUFx24 driving 70 SE pins over 31 x 18 um read 169 ps estimated and 404 ps routed.
  if {[info exists ::env(ECO_MAX_FANOUT)]} { set_max_fanout $::env(ECO_MAX_FANOUT) [current_design] }
  # A net that a repair creates has no extracted wire, and after read_spef the timer gives it none, so
  # the repair times its new nets on pin loads alone. With ECO_ESTIMATE_NEW_NETS=1 every net is estimated
  # from placement here, after the edits above (the estimator stops a repair with EST-0104 when edits
  # follow its estimate), and the extraction is read again over the estimate: the nets that the repair
  # creates are then timed on estimated wires, and every routed net on its extracted one.
  if {[info exists ::env(ECO_ESTIMATE_NEW_NETS)] && $::env(ECO_ESTIMATE_NEW_NETS)} {
    estimate_parasitics -placement
    read_corner_spef $spef
  }
  repair_design -slew_margin $slew_margin
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization \
    -max_buffer_percent $max_hold_buffer_percent
  if {$stage ne "5_4_eco_shift"} { hold_scan_enable }
  # Pin swaps and clones disconnect pins of held nets, which stops the pass (ODB-0372), so a level
  # that holds nets leaves them out (eco_setup_options).
  set setup_options [expr {[info exists eco_setup_options] ? $eco_setup_options : {}}]
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization -skip_buffer_removal \
    {*}$setup_options
  legalize
} elseif {[info exists ::env(ECO_SLEW_MARGIN)]} {
  # A pass that repairs nothing else may still repair slew (ECO_SLEW_MARGIN, percent): a route again
  # from the guides can lengthen the wires of a long scan-enable net past the limit.
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  legalize
}

# FAR CLOCK SINKS
# The tree builder and the closure pass's leaf split left a few registers 50 to 150 um from their leaf
# buffer, with up to 143 ps of clock slew at TT. A register clock pin whose slew exceeds ECO_CLOCK_SLEW
# ps at the slow corner and that lies more than ECO_CLOCK_REACH um from its driver moves to a leaf within
# that reach, of the same tap, whose buffer output arrives closest to its old driver's.
proc clock_tap {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    if {[regexp {^clk_tap_[a-z]+$} [[$driver getInst] getName]]} { return [[$driver getInst] getName] }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc pin_of {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

if {[info exists ::env(ECO_CLOCK_SLEW)]} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(ECO_CLOCK_REACH) * $dbu}]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
    set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![llength $sinks]} continue
    set registers 1
    foreach iterm $sinks {
      if {[[[$iterm getInst] getMaster] isBlock] || ![get_property [pin_of $iterm] is_register_clock]} { set registers 0 }
    }
    if {!$registers} continue
    lassign [$driver getAvgXY] found x y
    set arrival [get_property [pin_of $driver] arrival_max_rise]
    dict set leaves [$net getName] [list [clock_tap $net] $x $y $arrival $sinks]
  }
  set moves {}
  dict for {name leaf} $leaves {
    lassign $leaf tap x y arrival sinks
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found sx sy
      if {abs($sx - $x) + abs($sy - $y) <= $reach} continue
      set slew [get_property [pin_of $iterm] slew_max]
      if {$slew <= $::env(ECO_CLOCK_SLEW)} continue
      set best ""
      dict for {other candidate} $leaves {
        lassign $candidate other_tap ox oy other_arrival
        if {$other eq $name || $other_tap ne $tap || abs($sx - $ox) + abs($sy - $oy) > $reach} continue
        set gap [expr {abs($other_arrival - $arrival)}]
        if {$best eq "" || $gap < [lindex $best 1]} { set best [list $other $gap] }
      }
      if {$best eq ""} {
        puts [format "eco: clock pin of %s, %.1f ps, no leaf within reach" [[$iterm getInst] getName] $slew]
        continue
      }
      lappend moves [list $iterm $name {*}$best $slew]
    }
  }
  foreach move $moves {
    lassign $move iterm from to gap slew
    $iterm disconnect
    $iterm connect [$block findNet $to]
    puts [format "eco: clock pin of %s (%.1f ps) moves from %s to %s, driver %.1f ps apart" \
      [[$iterm getInst] getName] $slew $from $to $gap]
  }
  puts "eco: [llength $moves] clock pins moved to nearer leaves"
}

# DELAYED CLOCK NETS
# Each net named in ECO_DELAY_CLOCK_NETS gets one buffer of its driver's cell between its driver and all
# its sinks (delay_leaves of port_skew.tcl). On a clock's delay chain this moves all its registers,
# and the port budgets that count from their mean, by one stage.
if {[info exists ::env(ECO_DELAY_CLOCK_NETS)]} {
  source flow/common/port_skew.tcl
  set names [regexp -all -inline {\S+} $::env(ECO_DELAY_CLOCK_NETS)]
  if {[delay_leaves $names] != [llength $names]} { error "eco: not every clock net in ECO_DELAY_CLOCK_NETS was delayed" }
  legalize
}

# EARLY REGISTERS
# A register that starts a half-period path to an output port and stands late in the port window can
# take its clock from higher up its own tree (ECO_EARLY_REGISTERS, unescaped names). Its clock pin
# moves up the tree, a net at a time, as far as at every loaded corner its clock stays at least
# eco_port_skew_window less eco_port_skew_margin after the mean, the hold slack of its paths keeps
# the margin and the setup slack of its own input does too.
if {[info exists ::env(ECO_EARLY_REGISTERS)]} {
  lassign [::clock_arrival::measure $eco_port_skew_clock] - - means
  if {![dict size $means]} { error "eco: no mean arrival of $eco_port_skew_clock" }
  proc clock_of_pin {pin} {
    global eco_port_skew_clock
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found $eco_port_skew_clock]} { error "eco: $eco_port_skew_clock does not reach [get_full_name $pin]" }
    return [dict get $found $eco_port_skew_clock]
  }
  foreach name [regexp -all -inline {\S+} $::env(ECO_EARLY_REGISTERS)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no register $name to clock early" }
    set clock_pin [$inst findITerm CLK]
    set now [clock_of_pin [pin_of $clock_pin]]
    set hold_slack ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set slack [get_property [pin_of $iterm] slack_min]
      if {[string is double -strict $slack] && ($hold_slack eq "" || $slack < $hold_slack)} { set hold_slack $slack }
    }
    set setup_slack [get_property [pin_of [$inst findITerm D]] slack_max]
    if {$hold_slack eq "" || ![string is double -strict $setup_slack]} { error "eco: no timed path from or to $name" }
    set net [$clock_pin getNet]
    set chosen ""
    for {set level 0} {$level < 32} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
      set up [[[$driver getInst] findITerm A] getNet]
      set then [clock_of_pin [pin_of [[$driver getInst] findITerm A]]]
      set fits 1
      set shift 0.0
      dict for {corner time} $now {
        set early [expr {([dict get $means $corner] - [dict get $then $corner]) * 1e12}]
        set shift [expr {max($shift, ($time - [dict get $then $corner]) * 1e12)}]
        if {$early > $eco_port_skew_window - $eco_port_skew_margin} { set fits 0 }
      }
      if {$shift > $hold_slack - $eco_port_skew_margin || $shift > $setup_slack - $eco_port_skew_margin} { set fits 0 }
      if {!$fits} break
      set chosen [list $up $shift]
      set net $up
    }
    if {$chosen eq ""} {
      puts "eco: $name keeps its clock net [[$clock_pin getNet] getName]"
      continue
    }
    lassign $chosen up shift
    puts [format "eco: clock pin of %s moves from %s to %s, up to %.1f ps earlier (hold slack %.1f ps, input setup slack %.1f ps)" \
      $name [[$clock_pin getNet] getName] [$up getName] $shift $hold_slack $setup_slack]
    $clock_pin disconnect
    $clock_pin connect $up
  }
}

# HOLD ALONE
# A pass that repairs nothing else may still repair hold after its clock edits (ECO_HOLD_REPAIR=1),
# on the input stage's extracted wires.
if {!$repair && [info exists ::env(ECO_HOLD_REPAIR)] && $::env(ECO_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization \
    -max_buffer_percent $max_hold_buffer_percent
  legalize
}

# DELAY AT NAMED PINS
# A last hold miss that sign-off names gets one buffer ahead of its pin, where a repair pass would
# also act on every endpoint that the flow's own view reads short (ECO_DELAY_PINS, unescaped names,
# and ECO_DELAY_CELL).
if {[info exists ::env(ECO_DELAY_PINS)]} {
  set eco_delay_cell $::env(ECO_DELAY_CELL)
  set delayed 0
  foreach name [regexp -all -inline {\S+} $::env(ECO_DELAY_PINS)] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} { error "eco: no pin $name to delay" }
    # Without names of its own, insert_buffer crashed while naming the buffer
    insert_buffer -buffer_cell [lindex [get_lib_cells $eco_delay_cell] 0] -load_pins $pin \
      -buffer_name eco_${stage}_delay$delayed -net_name eco_${stage}_delay_net$delayed
    incr delayed
  }
  legalize
  puts "eco: $delayed pins delayed by $eco_delay_cell"
}

# NETS TO REROUTE
# Repair and the incremental global route also drop the wires of some nets whose pins end up as they
# were, so nets left without a wire are counted with the changed ones, after the global route.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${stage}_congestion.rpt
after_route
set changed 0
set unwired 0
set reroute {}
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
# Neighbours that sign-off found too close to a net of the pass are routed again with it
# (ECO_REROUTE_NETS, unescaped names).
if {[info exists ::env(ECO_REROUTE_NETS)]} {
  foreach name [regexp -all -inline {\S+} $::env(ECO_REROUTE_NETS)] {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} { set net [$block findNet $name] }
    if {$net eq "NULL"} { error "eco: no net $name to route again" }
    # A net held across a slice row (hold_crossing_nets) keeps its wire unless the pass changed it: the
    # scratch route took one such net (net21751) on a longer way, 377 ps, and its path missed setup by
    # 17.1 ps (m9-top-skew-2). The other net of the pair is routed again.
    if {[$net isDoNotTouch] && [lsearch -exact $reroute [$net getName]] < 0} {
      puts "eco: $name is held across a slice row and keeps its wire"
      continue
    }
    if {[lsearch -exact $reroute [$net getName]] < 0} { lappend reroute [$net getName] }
  }
}

# Nets that the input's own route left in violation (ECO_DRC_REPORT, the router's final report) are
# routed again with them. The top's route ended with shorts on M6 between channel nets and the slices'
# edge straps, which its last passes did not clear.
if {[info exists ::env(ECO_DRC_REPORT)]} {
  set source [open $::env(ECO_DRC_REPORT)]
  set text [read $source]
  close $source
  set marked 0
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[lsearch -exact $reroute [$net getName]] < 0} {
      lappend reroute [$net getName]
      incr marked
    }
  }
  puts "eco: $marked nets of the route's violations routed again"
}

# HELD ROUTE
# With ECO_ROUTE=held only the nets to reroute lose their wires, and they are routed in a scratch
# session beside every other wire (eco/held.py, eco/route_held.tcl, eco/route.tcl).
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "held"} {
  foreach name $reroute {
    set net [$block findNet $name]
    # The wire writer (eco/held.py) has no form for a non-default rule's wires, so a net that is routed
    # again here takes the default rule (the tree builder gives its root nets double spacing).
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      puts "eco: $name is routed again without its non-default rule [$rule getName]"
      $net setNonDefaultRule NULL
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set listing [open $out/${stage}_changed.txt w]
  puts $listing [join $reroute \n]
  close $listing
  set listing [open $out/${stage}_cells.txt w]
  set created 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
    set box [$inst getBBox]
    puts $listing "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr created
  }
  close $listing
  puts "eco: $changed nets changed, $unwired others without wires, $created cells added, moved or resized, held route"
  write_db $out/${stage}_placed.odb
  write_def $out/${stage}_placed.def
  exit
}
# The global router's headroom layer leaves the range, as in the routing stage. Left in, it let the
# top's detailed router put 148 nets on M8.
set_routing_layers -clock M4-$max_routing_layer -signal M2-$max_routing_layer

# Every signal wire is removed and the router starts again from the guides, which stay as they were
# for unchanged nets. With only the changed nets unrouted, the slice's detailed route stopped in its
# first pass with DRT-1231 on the scan-enable pin of a flop that no repair had touched.
# ECO_ROUTE_ALL=1 routes every signal net again from its guides even where the pass changed nothing.
set route_all [expr {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)}]
if {$changed + $unwired > 0 || $route_all} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
  puts "eco: $changed nets changed, $unwired others without wires, wires of $removed nets removed"

  # DETAILED ROUTE
  set route_args [list -output_drc $reports/${stage}_drc.rpt -droute_end_iter $detailed_route_end_iteration \
    -drc_report_iter_step 8 -verbose 1]
  detailed_route {*}$route_args

  # ANTENNAS
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
} else {
  puts "eco: no net changed or unwired, wires kept"
}
check_antennas -report_file $reports/${stage}_antennas.txt
global_connect

write_db $out/$stage.odb

# REPORTS
# The SDC is read again after the parasitics, since the port budgets count from the routed mean
# arrival (read_stage_sdc); read before them, this report read -5,241.9 ps on the top's route from the
# guides (m10-top-route-1), where the final stage read -41.9 ps.
extract_corners $out/${stage}.spef
read_stage_sdc $::env(ECO_SDC)
timing_report $reports/${stage}_timing.txt
