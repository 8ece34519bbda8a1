# Both corners, the level's database and its constraints after the tree, with the level's own procedures
source flow/common/asap7.tcl
source $::env(SETTINGS)
set out $::env(OUT_DIR)
set reports $out/reports
set_thread_count $::env(NUM_CORES)

source flow/common/read_corners.tcl
if {[info exists ::env(BLOCK_LIB_SLOW)]} {
  read_liberty -corner slow $::env(BLOCK_LIB_SLOW)
  read_liberty -corner fast $::env(BLOCK_LIB_FAST)
}
read_db [file join $out $::env(STAGE_INPUT)]
source $platform_dir/setRC.tcl
# The platform's clock wire estimate is M1-like. The tree runs on M5 and above, so it is estimated as M5.
set_wire_rc -clock -layer M5
if {[info exists signal_wire_layers]} { set_wire_rc -signal -layers $signal_wire_layers }
set_dont_use [get_lib_cells $dont_use_cells]
set_routing_layers -clock M4-$max_routing_layer
set_routing_layers -signal M2-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $global_route_adjustment
# A headroom layer is in the global router's range but has no capacity.
if {[info exists grt_headroom_layer]} {
  set_routing_layers -clock M4-$grt_headroom_layer -signal M2-$grt_headroom_layer
  set_global_routing_layer_adjustment $grt_headroom_layer 1.0
}

if {$level_procedures ne ""} { source $level_procedures }
# A level may name its own step before each legalization: fences for the slice, strips for the top.
if {[info commands before_legalize] eq ""} { proc before_legalize {} {} }
# A level may also set its nets' routing rules around each global route.
if {[info commands before_route] eq ""} { proc before_route {} {} }
if {[info commands after_route] eq ""} { proc after_route {} {} }
if {[info commands before_repair] eq ""} { proc before_repair {} {} }

# The legalizer re-places every cell of a fence once any cell in it is off the site grid. After the
# slice's tree that spread the west fences' cells to their edges (3,685 of 5,125 cells of one fence
# moved by more than 2 um; HPWL +15%), which packed their sides at up to 93%. Cells that stood when
# the stage began and keep their master and place are locked while it runs, so only new, resized and
# moved cells (the tree builder moves clock gates) are legalized.
# The legalizer cannot hold a locked cell of a fence, so for this step the fences leave their groups
# and admit other cells; afterwards every cell that stands in a fence belongs to it.
set placed_at_start {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed_at_start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
proc legalize {} {
  global placed_at_start
  set block [ord::get_db_block]
  before_legalize
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    dict set fences $group [list $region [$region getRegionType]]
    foreach inst [$group getInsts] { $group removeInst $inst }
    $region setRegionType INCLUSIVE
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $placed_at_start $name] && [dict get $placed_at_start $name] eq $now} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set members 0
  dict for {group entry} $fences {
    lassign $entry region type
    $region setRegionType $type
    set boxes [$region getBoundaries]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ni {PLACED LOCKED}} continue
      if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
      set cell [$inst getBBox]
      foreach box $boxes {
        if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
          $group addInst $inst
          incr members
          break
        }
      }
    }
  }
  puts "legalize: [llength $locked] cells held in place, $members cells in [dict size $fences] fences"
}

# With both corners defined, timing after extract_parasitics is far from sign-off's: on the
# routed slice the flow then read a mean clock insertion of 275 ps at SS where sign-off reads 418, and
# setup +139.7 ps where sign-off reads -4.0. The extraction is written as SPEF and read into each corner,
# after which the flow's slack equals sign-off's (-4.02 ps). The SPEF stays beside the stage's database.
proc extract_corners {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_corner_spef $spef
}

proc read_corner_spef {spef} {
  foreach corner {slow fast} { read_spef -corner $corner $spef }   ;# the corners of read_corners.tcl
}

# The SDCs' port budgets count from the register whose clock arrives at the mean (at_mean_arrival),
# which the SDC picks when it is read. Read before the wires were annotated, it picked on the routed
# top a register 25 ps before sign-off's at SS, so the flow read the pilot inputs' setup 25 ps better
# than sign-off did and their hold that much worse (m9-top-signoff-1). A stage that times a routed
# database therefore reads its SDC once its parasitics are in, through read_stage_sdc, and once a
# session. A stage's last report after its edits keeps the reference that the SDC picked at its start.
proc read_stage_sdc {sdc} {
  read_sdc $sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
}

proc timing_report {file {parasitics ""}} {
  tee -quiet -file $file {report_worst_slack -max}
  tee -quiet -append -file $file {report_worst_slack -min}
  tee -quiet -append -file $file {report_tns}
  tee -quiet -append -file $file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -quiet -append -file $file {report_checks -path_delay max -group_path_count 5 -format end}
  tee -quiet -append -file $file {report_checks -path_delay min -group_path_count 5 -format end}
  tee -quiet -append -file $file {report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1}
  tee -quiet -append -file $file {report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 1}
}

# Electrical and hold repair run with scan_en free, so that scan_en gets its buffer tree and shift paths
# their hold repair. Setup repair keeps it at 0, since shift runs at 100 MHz.
proc free_scan_enable {} { unset_case_analysis [get_ports scan_en] }
proc hold_scan_enable {} { set_case_analysis 0 [get_ports scan_en] }

# Repair removes the wires of the nets that it changes, and buffering a port renames the port's net, so
# an ECO finds its changes by comparing each net's pins and their cells' places.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
