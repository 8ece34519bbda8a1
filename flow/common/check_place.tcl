source flow/common/asap7.tcl
source flow/common/read_libs.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# CONSTRAINTS
# read_sdc cannot run under tee, so the make rule scans this log for objects that the SDC names and
# the design lacks.
read_sdc $::env(SDC_FILE)

tee -quiet -variable setup_log { check_setup -unconstrained_endpoints -no_clock }
foreach line [split $setup_log "\n"] {
  if {[regexp {There (is|are) \d+} $line]} { lappend failures "constraints: [string trim $line]" }
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {![$inst isPlaced]} { lappend failures "macro $name is not placed"; continue }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
      || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }

  # Each signal pin lies on a track of its layer.
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer shape
      set tracks [$block findTrackGrid $layer]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set positions [$tracks getGridY]
      } else {
        set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set positions [$tracks getGridX]
      }
      if {[lsearch -exact -integer -sorted $positions $centre] < 0} { incr off_track }
    }
  }
  if {$off_track} { lappend failures "macro $name has $off_track pin shapes off their tracks" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "grid: $net $message" }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}

# VERDICT
foreach failure [lrange $failures 0 49] { puts "FAIL $failure" }
if {[llength $failures] > 0} {
  puts "check_place: [llength $failures] failures"
  exit 1
}
puts "check_place: passed"
