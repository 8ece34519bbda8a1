read_db $::env(CHECK_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "pcc_slice" && [regexp {(\d+)\D*$} [$inst getName] -> index] && $index == 0} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    puts "[$inst getName] set to MY"
  }
}
write_db $::env(BAD_ODB)
