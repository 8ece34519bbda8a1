# The ring of a ring engine's cell is the last number in the engine's part of its name.
proc ring_of {name} {
  if {![regexp {([^/]*ring_engine[^/]*)/} $name -> engine]} { return "" }
  regexp {(\d+)\D*$} $engine -> ring
  return $ring
}

# Every cell of ring engine r joins fence r, also buffers that repair adds under the engine's name.
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    set ring [ring_of [$inst getName]]
    if {$ring eq ""} continue
    [$block findGroup ring_engine_$ring] addInst $inst
    incr joined
  }
  puts "fences: $joined cells joined"
}
