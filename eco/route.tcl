source flow/common/load_stage.tcl
set ::clock_tree_built 1
set stage $::env(ECO_STAGE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_routing_layers -clock M4-$max_routing_layer -signal M2-$max_routing_layer

set listing [open $::env(ECO_CHANGED)]
set changed [split [string trim [read $listing]] \n]
close $listing

# ROUTE
set route_args [list -output_drc $reports/${stage}_drc.rpt -droute_end_iter $detailed_route_end_iteration \
  -drc_report_iter_step 8 -verbose 1]
switch $::env(ECO_ROUTE) {
  held {
    # The routes of the changed nets come from the scratch session, as paths of points, vias and
    # patches, and are encoded into the patched database.
    set source [open $::env(ECO_WIRES)]
    set encoded 0
    while {[gets $source line] >= 0} {
      if {[lindex $line 0] eq "via"} {
        lassign $line kind name boxes
        if {[$tech findVia $name] ne "NULL" || [$block findVia $name] ne "NULL"} continue
        set via [odb::dbVia_create $block $name]
        foreach box $boxes { odb::dbBox_create $via [$tech findLayer [lindex $box 0]] {*}[lrange $box 1 end] }
        continue
      }
      set statements [lassign $line name]
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "eco route: no net $name in the database" }
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      set encoder [odb::dbWireEncoder]
      $encoder begin [odb::dbWire_create $net]
      foreach statement $statements {
        set items [lassign $statement layer]
        $encoder newPath [$tech findLayer $layer] ROUTED
        foreach item $items {
          set values [lrange $item 1 end]
          switch [lindex $item 0] {
            p { $encoder addPoint {*}$values }
            r { $encoder addRect {*}$values }
            v {
              set via [$tech findVia $values]
              if {$via ne "NULL"} {
                $encoder addTechVia $via
              } else {
                set via [$block findVia $values]
                if {$via eq "NULL"} { error "eco route: no via $values" }
                $encoder addVia $via
              }
            }
          }
        }
      }
      $encoder end
      incr encoded
    }
    close $source
    puts "eco route: wires of $encoded changed nets encoded from the scratch session"
  }
  changed {
    # The patch stage removed the changed nets' wires, so only those are routed.
    detailed_route {*}$route_args
  }
  all {
    # The router leaves a net without a guide open, so the route stops on one before it starts.
    set unguided {}
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unguided [$net getName]
      }
    }
    if {[llength $unguided] > 0} { error "eco route: [llength $unguided] nets without a guide, [lrange $unguided 0 9]" }
    detailed_route {*}$route_args
  }
  default { error "eco route: ECO_ROUTE is held, changed or all, not $::env(ECO_ROUTE)" }
}

# Every changed net with two pins or more must have its wire.
set open_nets 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "eco route: $name has no wire"
    incr open_nets
  }
}
if {$open_nets > 0} { error "eco route: $open_nets changed nets are not routed" }

# ANTENNAS
# A repair would route again, so in a held route the antennas are only reported.
if {$::env(ECO_ROUTE) ne "held"} {
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
}
check_antennas -report_file $reports/${stage}_antennas.txt
global_connect

write_db $out/$stage.odb

# REPORTS
extract_corners $out/${stage}.spef
read_stage_sdc $::env(ECO_SDC)
timing_report $reports/${stage}_timing.txt
