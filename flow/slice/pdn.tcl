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

# The top feeds the slice only where its M7 straps, 0.544 um wide at a pitch of 10.8 um, cross the
# M6 straps: VDD at x = 2.7 + 10.8 i and VSS at x = 8.1 + 10.8 i. Every M6 strap must pass wholly
# under at least one strap of its net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set straps [open $out/reports/2_pdn_m6.txt w]
puts $straps "net y_um x_from_um x_to_um crossings"
foreach net {VDD VSS} offset {2.7 8.1} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
      set x0 [expr {[$wire xMin] / double($dbu)}]
      set x1 [expr {[$wire xMax] / double($dbu)}]
      set first [expr {int(ceil(($x0 + 0.272 - $offset) / 10.8))}]
      set last [expr {int(floor(($x1 - 0.272 - $offset) / 10.8))}]
      set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
      puts $straps [format "%s %.3f %.3f %.3f %d" $net $y $x0 $x1 [expr {$last - $first + 1}]]
      if {$last < $first} { error "the $net M6 strap at y = $y um meets no M7 strap of the top" }
    }
  }
}
close $straps

write_db $out/2_pdn.odb
