source flow/common/load_stage.tcl
set ::clock_tree_built 1
set stage $::env(ECO_STAGE)
set input [file rootname $::env(STAGE_INPUT)]
if {![file exists $out/$input.spef]} { error "close: no $out/$input.spef" }
read_corner_spef $out/$input.spef
read_stage_sdc $::env(ECO_SDC)
timing_report $reports/${stage}_before.txt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/common/port_skew.tcl
source flow/common/hold_trim.tcl

set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# {corner seconds} of the rising clock at a pin on the clock's path, midway between early and late
proc clock_at {pin clock} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1]
  if {![dict exists $found $clock]} { error "close: clock $clock does not reach $pin" }
  return [dict get $found $clock]
}

# The tap (clk_tap_NAME) that a clock pin's tree comes from, or ""
proc tap_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    if {[regexp {^clk_tap_([a-z]+)$} [[$driver getInst] getName] -> tap]} { return $tap }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# SOUTH TAP
# The south strip's tap is delayed by a chain of BUFx4, cell delay only, which scales with the corner
# while the trunk to the north strip is partly wire: on the first pass its port registers came 52 ps
# after the mean at SS. The mean is sign-off's: all registers of the clock outside the slices, midway between early and
# late. Taking n stages out moves the south tap's registers by n stage delays and the mean by their
# share of it; n is the count with the smallest worst distance of a port register from the mean over
# the loaded corners.
proc south_tap_stages {} {
  global tree_trunk_clock
  set block [ord::get_db_block]
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set pins [dict get $all $tree_trunk_clock]
  set registers [port_registers]
  set corners {}
  set south_count 0
  set port {}
  dict for {pin times} $pins {
    set tap [tap_of [sta::sta_to_db_pin $pin]]
    if {$tap eq "south"} { incr south_count }
    if {![dict exists $registers [get_full_name [$pin instance]]]} continue
    lappend port [list $tap $times]
    set corners [dict keys $times]
  }
  set stages [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[regexp {^clk_tap_south_delay_\d+$} [$inst getName]] ? [$inst getName] : [continue]} }]]
  if {[llength $stages] < 2} { error "close: no delay chain ahead of clk_tap_south" }
  set first [clock_at [lindex $stages 0]/A $tree_trunk_clock]
  set last [clock_at [lindex $stages end]/Y $tree_trunk_clock]
  set step [dict map {corner time} $last { expr {($time - [dict get $first $corner]) / [llength $stages]} }]
  set share [expr {double($south_count) / [dict size $pins]}]
  set best ""
  for {set n 0} {$n < [llength $stages]} {incr n} {
    set worst 0.0
    foreach corner $corners {
      set total 0.0
      dict for {pin times} $pins { set total [expr {$total + [dict get $times $corner]}] }
      set mean [expr {$total / [dict size $pins] - $n * [dict get $step $corner] * $share}]
      foreach entry $port {
        lassign $entry tap times
        set time [dict get $times $corner]
        if {$tap eq "south"} { set time [expr {$time - $n * [dict get $step $corner]}] }
        set worst [expr {max($worst, abs($time - $mean))}]
      }
    }
    puts [format "close: south tap less %d stages, worst port register %.1f ps from the mean" $n [expr {$worst * 1e12}]]
    if {$best eq "" || $worst < [lindex $best 1]} { set best [list $n $worst] }
  }
  set n [lindex $best 0]
  foreach name [lrange $stages end-[expr {$n - 1}] end] {
    if {$n == 0} break
    remove_buffer [$block findInst $name]
  }
  puts [format "close: %d stages of %d taken out of the south tap's chain (%d port registers, %d south registers of %d)" \
    $n [llength $stages] [llength $port] $south_count [dict size $pins]]
  return $n
}

# WIDE LEAVES
# Leaves along the strips put their farthest clock pins over the clock slew limit. A leaf net whose
# farthest clock pin reads more than close_leaf_slew ps at SS gets a second driver of its driver's cell,
# placed at the centre of the leaf's far half, for the sinks of that half. The half is cut across the
# leaf's longer side.
proc split_wide_leaves {} {
  global close_leaf_slew
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} { set sinks {}; break }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {![get_property $pin is_register_clock]} { set sinks {}; break }
      lappend sinks $iterm
      set worst [expr {max($worst, [property_time $pin slew_max])}]
    }
    if {[llength $sinks] < 4 || $worst * 1e12 <= $close_leaf_slew} continue
    set box [$net getTermBBox]
    set across_x [expr {[$box dx] >= [$box dy]}]
    lassign [$driver getAvgXY] found dx dy
    set coords [lmap iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      list $iterm $x $y
    }]
    set index [expr {$across_x ? 1 : 2}]
    set sorted [lsort -integer -index $index $coords]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set driver_at [expr {$across_x ? $dx : $dy}]
    set middle [lindex [lindex $sorted $half] $index]
    set far [expr {$driver_at < $middle ? $high : $low}]
    set cx 0
    set cy 0
    foreach entry $far { incr cx [lindex $entry 1]; incr cy [lindex $entry 2] }
    set cx [expr {$cx / [llength $far]}]
    set cy [expr {$cy / [llength $far]}]
    set master [[$driver getInst] getMaster]
    set name close_leaf_$split
    set clone [odb::dbInst_create $block $master $name]
    $clone setLocation $cx $cy
    $clone setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    foreach entry $far {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    [$clone findITerm A] connect [[[$driver getInst] findITerm A] getNet]
    [$clone findITerm Y] connect $leaf
    puts [format "close: leaf %s, %d sinks, %.1f ps at SS over %.0f x %.0f um; %d sinks behind %s" [$net getName] \
      [llength $sinks] [expr {$worst * 1e12}] [expr {[$box dx] / 1000.0}] [expr {[$box dy] / 1000.0}] [llength $far] $name]
    incr split
  }
  return $split
}

# SLICE CLOCK TREE
# The tree builder's tree below the slices' tap drove three slices from one leaf (89 fF), two from
# another and three through BUFx4 delay cells, so the slices' pins came 451 to 540 ps after the port at
# SS, and the slew inside a slice reached 266 to 296 ps at FF at its first buffers, where the slice's own
# view assumes a BUFx4 at its pin (45 to 78 ps). Flat timing then read hold -10.8 ps inside slices 0 and
# 4, against +2.6 ps for the slice alone. That tree is replaced by one of fixed shape along the spine: a
# centre buffer at the pins' mean x, one buffer for each half, and one for each column of two slices,
# at the middle of the spine, which drives the two clock pins. The tap's delay chain is then set so that
# the pins' mean arrival stays where it was, both measured on placement estimates.
proc slice_pins {} {
  global tree_trunk_clock
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $tree_trunk_clock]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "close: [$inst getName] has no $tree_trunk_clock pin on a net" }
    lappend pins $pin
  }
  return $pins
}

proc slice_pin_mean {} {
  global tree_trunk_clock
  sta::worst_slack_cmd max
  set times {}
  foreach iterm [slice_pins] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise 1]
    dict for {corner time} [dict get $found $tree_trunk_clock] { dict lappend times $corner $time }
  }
  return [dict map {corner values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

proc tree_buffer {name net x y} {
  global close_slice_clock_buffer
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $close_slice_clock_buffer] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$buffer findITerm Y] connect $out
  return $out
}

proc slice_clock_tree {} {
  global tree_delay_buffer
  set block [ord::get_db_block]
  set tap [$block findInst clk_tap_slices]
  if {$tap eq "NULL"} { error "close: no clk_tap_slices" }
  set before [slice_pin_mean]

  # OLD TREE
  set root [[$tap findITerm Y] getNet]
  set pins [slice_pins]
  foreach iterm $pins { $iterm disconnect }
  set removed 0
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {$output eq "NULL"} { error "close: [$inst getName] below the slices' tap is no buffer" }
        if {[$output getNet] ne "NULL"} { lappend next [$output getNet] }
        odb::dbInst_destroy $inst
        incr removed
      }
      if {$net ne $root} { odb::dbNet_destroy $net }
    }
    set nets $next
  }

  # NEW TREE
  set columns {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    dict lappend columns $x [list $iterm $y]
  }
  set xs [lsort -integer [dict keys $columns]]
  if {[llength $xs] != 4} { error "close: slice clock pins in [llength $xs] columns, not 4" }
  set ys [concat {*}[lmap x $xs { lmap entry [dict get $columns $x] { lindex $entry 1 } }]]
  set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set centre [tree_buffer close_slice_clock_centre $root [expr {([lindex $xs 0] + [lindex $xs 3]) / 2}] $middle]
  set west [tree_buffer close_slice_clock_west $centre [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}] $middle]
  set east [tree_buffer close_slice_clock_east $centre [expr {([lindex $xs 2] + [lindex $xs 3]) / 2}] $middle]
  foreach x $xs side [list $west $west $east $east] index {0 1 2 3} {
    set column [tree_buffer close_slice_clock_$index $side $x $middle]
    foreach entry [dict get $columns $x] { [lindex $entry 0] connect $column }
  }
  puts "close: slices' tree of $removed buffers replaced by 7 $::close_slice_clock_buffer, columns at [lmap x $xs { expr {$x / 1000.0} }] um"

  # DELAY CHAIN
  estimate_parasitics -placement
  set after [slice_pin_mean]
  set chain [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[regexp {^clk_tap_slices_delay_\d+$} [$inst getName]] ? [$inst getName] : [continue]} }]]
  set corner [lindex [dict keys $before] 0]
  set late [expr {[dict get $after $corner] - [dict get $before $corner]}]
  if {[llength $chain]} {
    set first [clock_at [lindex $chain 0]/A $::tree_trunk_clock]
    set last [clock_at [lindex $chain end]/Y $::tree_trunk_clock]
    set step [expr {([dict get $last $corner] - [dict get $first $corner]) / [llength $chain]}]
  } else {
    set step 34e-12
  }
  set change [expr {max(int(round(-$late / $step)), -[llength $chain])}]
  if {$change < 0} {
    foreach name [lrange $chain end-[expr {-$change - 1}] end] { remove_buffer [$block findInst $name] }
  } elseif {$change > 0} {
    set master [[ord::get_db] findMaster $tree_delay_buffer]
    for {set k 0} {$k < $change} {incr k} {
      set input [$tap findITerm A]
      set net [$input getNet]
      set buffer [odb::dbInst_create $block $master close_slices_delay_$k]
      $buffer setLocation {*}[$tap getLocation]
      $buffer setPlacementStatus PLACED
      set delayed [odb::dbNet_create $block close_slices_delayed_$k]
      $delayed setSigType CLOCK
      $input disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $input connect $delayed
    }
  }
  estimate_parasitics -placement
  set final [slice_pin_mean]
  puts [format "close: slices' pins at %s ps on placement estimates before, %s with the new tree, %s after %+d delay stages" \
    [lmap {c t} $before { format %.1f [expr {$t * 1e12}] }] [lmap {c t} $after { format %.1f [expr {$t * 1e12}] }] \
    [lmap {c t} $final { format %.1f [expr {$t * 1e12}] }] $change]
}

# WIDE RULE
proc far_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slew [property_time $pin slew_max]
    if {$slew ne ""} { set worst [expr {max($worst, $slew)}] }
  }
  return [expr {$worst * 1e12}]
}

# A net gets the rule where a path through it misses close_setup_margin at SS, or where its far end
# reads more than close_rule_slew ps at SS, if that is set.
proc net_slack {net} {
  set worst ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slack [property_time $pin slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
  }
  return $worst
}

# The candidates are the nets that the repairs hold (hold_crossing_nets in level.tcl): each lies over
# more than half a slice row's height. crossing_nets alone, which wants pins past both edges of a row,
# leaves out nets that end on a slice pin at the row's edge.
proc wide_crossing_nets {} {
  global close_rule_slew
  set block [ord::get_db_block]
  set chosen {}
  global close_setup_margin
  set held 0
  set slow 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || ![$net isDoNotTouch]} continue
    incr held
    if {$close_rule_slew ne "" && [far_slew $net] > $close_rule_slew} {
      lappend chosen $net
    } else {
      set slack [net_slack $net]
      if {$slack ne "" && $slack < $close_setup_margin * 1e-12} {
        lappend chosen $net
        incr slow
      }
    }
  }
  puts "close: [llength $chosen] of $held held nets get the rule, $slow of them for setup alone"
  return $chosen
}

# EDITS
# No repair runs here, since the extracted parasitics of the input do not follow the edits.
before_route
global_route -start_incremental
set wide [wide_crossing_nets]
set wide_names [lmap net $wide { $net getName }]
surplus_hold_buffers
south_tap_stages
split_wide_leaves
# Placement estimates from here on, for the slices' tree alone: no repair follows in this session.
estimate_parasitics -placement
slice_clock_tree
# The crossing nets' drivers stay as they were unless they are weaker than the drive buffer.
set strong [[ord::get_db] findMaster $eco_drive_buffer]
set swapped 0
foreach net $wide {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[regexp {^BUFx(\d+)} [[$inst getMaster] getName] -> size] && $size < 12} {
    $inst swapMaster $strong
    incr swapped
  }
}
puts "close: $swapped drivers of wide nets to $eco_drive_buffer"

# DELAY AT NAMED PINS
# Hold misses that sign-off names after this pass get one delay buffer ahead of their pins on a later
# run of it (CLOSE_DELAY_PINS, unescaped names, and close_delay_cell). Repair in this session would time
# every changed net without parasitics, since the extracted ones of the input do not follow the edits.
if {[info exists ::env(CLOSE_DELAY_PINS)]} {
  set delayed 0
  foreach name [regexp -all -inline {\S+} $::env(CLOSE_DELAY_PINS)] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "close: no pin $name to delay" }
    insert_buffer -buffer_cell [lindex [get_lib_cells $close_delay_cell] 0] -load_pins $pin \
      -buffer_name close_delay$delayed -net_name close_delay_net$delayed
    incr delayed
  }
  puts "close: $delayed pins delayed by $close_delay_cell"
}
# WIDE RULE
# The first global route packed up to seven crossing nets into one gcell column of M7, which holds two
# wires of the rule, and the detailed router could not follow such guides. The ruled nets are therefore
# routed again by the global router, which counts the rule's tracks: each loses its dont_touch and has
# its driver reconnected, which marks it for the incremental route.
set rule [$block findNonDefaultRule slice_crossing]
if {$rule eq "NULL"} {
  create_ndr -name slice_crossing -width [list M7 $crossing_width] -spacing [list M7 $crossing_spacing]
  set rule [$block findNonDefaultRule slice_crossing]
}
set ruled 0
foreach name $wide_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  $net setDoNotTouch 0
  $net setNonDefaultRule $rule
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    $driver disconnect
    $driver connect $net
  }
  incr ruled
}
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${stage}_congestion.rpt
set kept 0
foreach name $wide_names {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getNonDefaultRule] eq $rule} { incr kept }
}
puts "close: $ruled nets given the wide rule, $kept keep it after the global route"
if {[info exists ::env(CLOSE_DRY)]} {
  timing_report $reports/${stage}_dry.txt
  write_db $out/${stage}_dry.odb
  exit
}

# NETS TO ROUTE AGAIN
# As in the first pass, every signal wire is removed and the router starts again from the guides: on
# the top, a route beside the held wires took twice as long in its first pass.
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} { incr changed }
}
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr removed
}
puts "close: $changed nets changed, $ruled with the wide rule, wires of $removed nets removed"
set_routing_layers -clock M4-$max_routing_layer -signal M2-$max_routing_layer
set route_args [list -output_drc $reports/${stage}_drc.rpt -droute_end_iter $detailed_route_end_iteration \
  -drc_report_iter_step 8 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $reports/${stage}_antennas.txt
global_connect
write_db $out/$stage.odb

extract_corners $out/${stage}.spef
timing_report $reports/${stage}_timing.txt
