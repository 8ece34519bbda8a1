# Procedures shared by the top's closure pass (flow/top/close.tcl) and the ECO passes (eco.tcl):
# taking a buffer out, and taking surplus hold buffers off endpoints that miss setup.

# Takes buffer INST out: its sinks move to its input net, and the buffer and its output net go.
proc remove_buffer {inst} {
  set a [$inst findITerm A]
  set y [$inst findITerm Y]
  set in [$a getNet]
  set outnet [$y getNet]
  if {$in eq "NULL" || $outnet eq "NULL"} { error "hold trim: [$inst getName] is not connected" }
  if {[llength [$outnet getBTerms]]} { error "hold trim: [$inst getName] drives a port" }
  set sinks [lmap iterm [$outnet getITerms] { expr {$iterm eq $y ? [continue] : $iterm} }]
  $a disconnect
  $y disconnect
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $outnet
}

# SURPLUS HOLD BUFFERS
# Hold repair on the pilot inputs left up to 54 ps of hold slack at FF on paths that missed setup by up
# to 42 ps at SS. From each endpoint that misses setup at SS by more than -close_setup_margin, the data path is walked
# back through buffers that repair named hold* and that drive nothing else on the way. Such a buffer
# comes out while the endpoint's hold slack, less the buffers' delays at the fast corner, keeps
# close_hold_keep ps, and until the buffers' delays at SS cover the miss.
# Times from get_property are in the session's unit (ps here); these procedures keep seconds.
proc property_time {object property} {
  set value [get_property $object $property]
  if {![string is double -strict $value]} { return "" }
  return [sta::time_ui_sta $value]
}

proc pin_arrival {pin side} {
  set rise [property_time $pin arrival_${side}_rise]
  set fall [property_time $pin arrival_${side}_fall]
  return [expr {$side eq "max" ? max($rise, $fall) : min($rise, $fall)}]
}

# A pass whose parasitics the resizer estimated gives "resizer": the buffers then go through
# remove_buffers, whose every name must have gone afterwards. (With a SPEF read over the estimate,
# remove_buffers stopped with EST-0104, and odb's removal with a segmentation fault in the timer.)
proc surplus_hold_buffers {{remover odb}} {
  global close_setup_margin close_hold_keep
  set block [ord::get_db_block]
  set removed 0
  set endpoints 0
  # Endpoints and their setup slack first: a later query of hold slack clears the searched paths.
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $close_setup_margin] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [property_time $path slack]]
  }
  set plan {}
  foreach entry $ends {
    lassign $entry name setup
    set end [sta::find_pin $name]
    if {$end eq "NULL" || $end eq ""} continue
    set hold [property_time $end slack_min]
    if {$hold eq "" || $hold > 1e-6} continue
    set iterm [sta::sta_to_db_pin $end]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {![string match hold* [$inst getName]] || [$inst findITerm A] eq "NULL"} break
      lappend chain $inst
      set net [[$inst findITerm A] getNet]
    }
    if {![llength $chain]} continue
    set need [expr {$close_setup_margin * 1e-12 - $setup}]
    set room [expr {$hold - $close_hold_keep * 1e-12}]
    set gain 0.0
    set cost 0.0
    set take {}
    foreach inst $chain {
      set a [sta::find_pin [$inst getName]/A]
      set y [sta::find_pin [$inst getName]/Y]
      set slow [expr {[pin_arrival $y max] - [pin_arrival $a max]}]
      set fast [expr {[pin_arrival $y min] - [pin_arrival $a min]}]
      if {$gain >= $need || $cost + $fast > $room} break
      lappend take [$inst getName]
      set gain [expr {$gain + $slow}]
      set cost [expr {$cost + $fast}]
    }
    if {![llength $take]} continue
    incr endpoints
    lappend plan [list $name $setup $hold $take $gain $cost]
  }
  set names {}
  foreach entry $plan {
    lassign $entry name setup hold take gain cost
    puts [format "hold trim: %s setup %.1f hold %.1f ps, %d of its hold buffers out (%.1f ps at SS, %.1f at the fast corner)" \
      $name [expr {$setup * 1e12}] [expr {$hold * 1e12}] [llength $take] [expr {$gain * 1e12}] [expr {$cost * 1e12}]]
    foreach inst $take {
      if {$remover eq "odb"} { remove_buffer [$block findInst $inst] }
      lappend names $inst
      incr removed
    }
  }
  if {$remover ne "odb" && [llength $names]} {
    # remove_buffers with no name strips every buffer, so it runs only on a list that is not empty.
    remove_buffers {*}[lmap name $names { get_cells $name }]   ;# odb names are escaped as the timer's
    foreach name $names {
      if {[$block findInst $name] ne "NULL"} { error "hold trim: remove_buffers left $name" }
    }
  }
  puts "hold trim: $removed hold buffers taken out on $endpoints endpoints"
  return $removed
}
