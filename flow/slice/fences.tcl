# The ring of a ring engine's cell is the last number in the engine's part of its name.
proc ring_of {name} {
  if {![regexp {([^/]*ring_engine[^/]*)/} $name -> engine]} { return "" }
  regexp {(\d+)\D*$} $engine -> ring
  return $ring
}

# Every cell of ring engine r joins fence r, also buffers that repair adds under the engine's name.
# Buffers that repair and the clock tree name on their own (hold*, clkbuf*, rebuffer*) join the fence
# in which every one of their loads stands, followed back through chains of such buffers: left out,
# the detailed placer moves them out of the exclusive fence, and their nets cross its edge twice.
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  set followed 0
  set loose {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    set ring [ring_of [$inst getName]]
    if {$ring eq ""} {
      lappend loose $inst
      continue
    }
    [$block findGroup ring_engine_$ring] addInst $inst
    incr joined
  }
  # A loose cell joins a fence once all its loads stand in that fence; its own drivers are then looked
  # at again. The list shrinks, so the loop ends.
  set work $loose
  while {[llength $work] > 0} {
    set next {}
    foreach inst $work {
      if {[$inst getGroup] ne "NULL"} continue
      set group ""
      set loads 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set load_group [[$load getInst] getGroup]
          if {$load_group eq "NULL"} { set group "none"; break }
          if {$group eq ""} { set group [$load_group getName] } \
          elseif {$group ne [$load_group getName]} { set group "none"; break }
          incr loads
        }
        if {$group eq "none"} break
        if {[$net getBTerms] ne ""} { set group "none"; break }
      }
      if {$loads == 0 || $group eq "none" || ![string match ring_engine_* $group]} continue
      [$block findGroup $group] addInst $inst
      incr followed
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [[$driver getInst] getGroup] eq "NULL"} {
            lappend next [$driver getInst]
          }
        }
      }
    }
    set work $next
  }
  puts "fences: $joined cells joined by name, $followed by their loads"
}

proc before_legalize {} { join_fences }
