read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[0]}] getNet]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set data [$inst findITerm D]
  $data disconnect
  $data connect $net
  puts "[$inst getName]/D joined to [$net getName]"
  break
}
write_db $::env(BAD_ODB)
