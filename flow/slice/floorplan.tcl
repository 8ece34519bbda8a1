source flow/common/asap7.tcl
source $::env(SETTINGS)
set out $::env(OUT_DIR)
set_thread_count $::env(NUM_CORES)

# DESIGN
read_lef $tech_lef
foreach vt {R L SL} { read_lef [dict get $cell_lefs $vt] }
foreach lef $macro_lefs { read_lef $lef }
source flow/common/read_libs.tcl
read_verilog $out/1_synth.v
link_design pcc_slice

# OUTLINE
# The core stops short of the north and south edges, so the outer rails and their vias stay inside the die.
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# BANKS
# Rings 0 to 3 stand in the west column and 4 to 7 in the east, each from the south. The west column
# is mirrored, so both pin fields face the centre. The east column's x is on the 0.432 um grid of the
# sites and the M1, M3 and M5 tracks, and place_macro puts the M4 pins on their tracks.
source flow/slice/fences.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set banks [ring_of [$inst getName]] $inst }
}
if {[dict size $banks] != 8} { error "found [dict size $banks] banks, expected 8" }

set master [[dict get $banks 0] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set east_x [expr {floor(($die_width - $bank_width) / 0.432) * 0.432}]
dict for {ring inst} $banks {
  set y [expr {$bank_bottom + ($ring % 4) * ($bank_height + $bank_gap)}]
  if {$ring < 4} {
    place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0
  }
}

# TAPS
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R
set ::env(MACRO_ROWS_HALO_X) $bank_halo
set ::env(MACRO_ROWS_HALO_Y) $bank_halo
source $platform_dir/openRoad/tapcell.tcl

# FENCES
# Each engine's fence stands beside its bank's pin field, behind the halo and a strip that is left
# for the hold buffers of the bank inputs. Soft blockages over the strips would suit better, but the
# global placer counts them as fixed area inside every fence.
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]
set setback [expr {round(($bank_halo + $hold_strip) * $dbu)}]
set width [expr {round($fence_width * $dbu / $site_width) * $site_width}]
dict for {ring inst} $banks {
  set box [$inst getBBox]
  set y0 [expr {round(([$box yMin] - $bank_gap / 2 * $dbu) / $row_height) * $row_height}]
  set y1 [expr {round(([$box yMax] + $bank_gap / 2 * $dbu) / $row_height) * $row_height}]
  if {$ring < 4} {
    set x0 [expr {([$box xMax] + $setback + $site_width - 1) / $site_width * $site_width}]
    set x1 [expr {$x0 + $width}]
  } else {
    set x1 [expr {([$box xMin] - $setback) / $site_width * $site_width}]
    set x0 [expr {$x1 - $width}]
  }
  set region [odb::dbRegion_create $block ring_engine_$ring]
  $region setRegionType $fence_type
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  odb::dbGroup_create $region ring_engine_$ring
}
join_fences

# PINS
# Pins go on free tracks between the supply straps of their layer, spread evenly over the span and in
# bit order from west or south. A strap pair starts half a strap below its offset and is kept 0.1 um clear.
proc free_slots {layer lo hi strap_start strap_pitch strap_band} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set tracks [$block findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    lassign [$tracks getGridPatternY 0] origin count step
  } else {
    lassign [$tracks getGridPatternX 0] origin count step
  }
  set slots {}
  for {set k 0} {$k < $count} {incr k} {
    set pos [expr {($origin + $k * $step) / double($dbu)}]
    if {$pos < $lo || $pos > $hi} continue
    set phase [expr {fmod($pos - $strap_start, $strap_pitch)}]
    if {$phase < 0} { set phase [expr {$phase + $strap_pitch}] }
    if {$phase > $strap_band} { lappend slots $pos }
  }
  return $slots
}

proc spread {slots count} {
  set picked {}
  set free [llength $slots]
  if {$count > $free} { error "$count pins for $free free tracks" }
  for {set i 0} {$i < $count} {incr i} {
    lappend picked [lindex $slots [expr {int(round(($i + 0.5) * $free / double($count) - 0.5))}]]
  }
  return $picked
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# West and east on M6, the same track for dl_in[i] and dl_out[i]
set m6_start [expr {$core_margin + $m6_strap_offset - $m6_strap_width / 2 - 0.1}]
set m6_band [expr {2 * $m6_strap_width + $m6_strap_spacing + 0.2}]
set rows [free_slots M6 $bus_bottom $bus_top $m6_start $m6_strap_pitch $m6_band]
foreach west [bus dl_in 512] east [bus dl_out 512] y [spread $rows 512] {
  place_pin -pin_name $west -layer M6 -location [list 0.1 $y] -pin_size {0.2 0.032} \
    -force_to_die_boundary
  place_pin -pin_name $east -layer M6 -location [list [expr {$die_width - 0.1}] $y] -pin_size {0.2 0.032} \
    -force_to_die_boundary
}

# North and south on M5
set m5_start [expr {$m5_strap_offset - $m5_strap_width / 2 - 0.1}]
set m5_band [expr {2 * $m5_strap_width + $m5_strap_spacing + 0.2}]
set columns [free_slots M5 $pin_left $pin_right $m5_start $m5_strap_pitch $m5_band]

set north [list pil_valid pil_buf {*}[bus pil_beat 2] {*}[bus pil_data 160]]
foreach pin $north x [spread $columns [llength $north]] {
  place_pin -pin_name $pin -layer M5 -location [list $x [expr {$die_height - 0.1}]] -pin_size {0.024 0.2} \
    -force_to_die_boundary
}

set south [list {*}[bus cfg_data 32] {*}[bus cfg_addr 7] cfg_we ctl_start ctl_first ctl_buf rst_n \
  clk scan_en {*}[bus scan_in 4] {*}[bus scan_out 4] rdo_req {*}[bus rdo_ring 3] {*}[bus rdo_angle 7] \
  {*}[bus rdo_data 48]]
foreach pin $south x [spread $columns [llength $south]] {
  place_pin -pin_name $pin -layer M5 -location [list $x 0.1] -pin_size {0.024 0.2} -force_to_die_boundary
}

# SCAN FLOPS
source flow/common/scan_swap.tcl

# TIE CELLS
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]

# REPORTS
tee -quiet -file $out/reports/2_floorplan.txt report_design_area

write_db $out/2_floorplan.odb
