# Outline, banks, fences, blockages and cells (by group) for the layout picture, one box a line in um
proc write_boxes {file} {
  set block [ord::get_db_block]
  set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set out [open $file w]
  set die [$block getDieArea]
  puts $out [list die {*}[lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$v * $scale} }]]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      puts $out [list fence {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$v * $scale} }]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $out [list blockage {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$v * $scale} }]]
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind bank
    } elseif {[string match TAPCELL* [$master getName]]} {
      continue
    } elseif {[$inst getGroup] ne "NULL"} {
      set kind [[$inst getGroup] getName]
    } elseif {[string match SDFH* [$master getName]]} {
      set kind flop
    } else {
      set kind cell
    }
    set box [$inst getBBox]
    puts $out [list $kind {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$v * $scale} }]]
  }
  close $out
}
