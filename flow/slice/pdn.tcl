source flow/common/asap7.tcl
source $::env(SETTINGS)
set out $::env(OUT_DIR)
read_db $out/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# BANK GRID
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo [list $bank_halo $bank_halo $bank_halo $bank_halo]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# CHECKS
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# The top feeds the slice only where its M7 straps cross the M6 straps, at the pitch and slice-local
# offsets of the top's settings. Every M7 strap that meets an M6 strap of its net must lie wholly on
# it, since a via array cut at the strap's end loses cuts, and every M6 strap needs one such crossing.
set top_settings [interp create]
$top_settings eval [list source [expr {[info exists ::env(TOP_SETTINGS)] ? $::env(TOP_SETTINGS) : "flow/top/settings.tcl"}]]
foreach name {strap_pitch strap_width vdd_strap_offset vss_strap_offset} {
  set $name [$top_settings eval [list set $name]]
}
interp delete $top_settings

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half_width [expr {$strap_width / 2.0}]
set straps [open $out/reports/2_pdn_m6.txt w]
puts $straps "net y_um x_from_um x_to_um crossings"
foreach net {VDD VSS} offset [list $vdd_strap_offset $vss_strap_offset] {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
      set x0 [expr {[$wire xMin] / double($dbu)}]
      set x1 [expr {[$wire xMax] / double($dbu)}]
      set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
      set crossings 0
      set first [expr {int(floor(($x0 - $half_width - $offset) / $strap_pitch))}]
      set last [expr {int(ceil(($x1 + $half_width - $offset) / $strap_pitch))}]
      for {set i $first} {$i <= $last} {incr i} {
        set centre [expr {$offset + $i * $strap_pitch}]
        set left [expr {$centre - $half_width}]
        set right [expr {$centre + $half_width}]
        if {$right <= $x0 + 1e-4 || $left >= $x1 - 1e-4} continue
        if {$left < $x0 - 1e-4 || $right > $x1 + 1e-4} {
          error [format "the top's %s M7 strap at x = %.3f um overhangs the end of the M6 strap at y = %.3f um" $net $centre $y]
        }
        incr crossings
      }
      puts $straps [format "%s %.3f %.3f %.3f %d" $net $y $x0 $x1 $crossings]
      if {$crossings == 0} { error "the $net M6 strap at y = $y um meets no M7 strap of the top" }
    }
  }
}
close $straps

write_db $out/2_pdn.odb
