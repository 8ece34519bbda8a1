source flow/check/write_netlist.tcl
set out $::env(CHECK_OUT)

# SLICE CHAINS
# At the top, a slice instance is a block whose chains are taken from the slice's own table.
set block_chains {}
set block_flops 0
if {[info exists ::env(SLICE_CHAINS)]} {
  set table [open $::env(SLICE_CHAINS)]
  foreach line [split [read $table] "\n"] {
    if {[regexp {^chain (\d+) (\d+) (\d+) (-?\d+) (\S+)$} $line -> index flops inversions end status]} {
      if {$status ne "ok" || $end != $index} { error "slice chain $index is $status, ending at $end" }
      dict set block_chains $index [list $flops $inversions]
    } elseif {[regexp {^flops (\d+) (\d+)$} $line -> on_chains flops]} {
      set block_flops $flops
    }
  }
  close $table
  if {[dict size $block_chains] == 0 || $block_flops == 0} { error "no chains in $::env(SLICE_CHAINS)" }
}

# The next element of a chain behind a net, through buffers and inverters that repair put on it
proc scan_sinks {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {[string match {scan_in\[*} $pin]} { lappend found [list block $iterm $inversions] }
    } elseif {$pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[scan_sinks [[$inst getFirstOutput] getNet] $inversions]
    } elseif {[regexp {^INV} $master]} {
      lappend found {*}[scan_sinks [[$inst getFirstOutput] getNet] [expr {$inversions + 1}]]
    }
  }
  return $found
}

# FLOPS OF THE LEVEL
set level_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq "pcc_slice"} { incr level_flops $block_flops }
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
    incr level_flops
  }
}

# CHAINS
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend ports $index }
}
set table [open $out/chains.txt w]
set used {}
set on_chains 0
foreach index [lsort -integer $ports] {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops 0
  set inversions 0
  set end -1
  set status ok
  set path {}
  set run 0
  set last "scan_in\[$index\]"
  while {1} {
    set sinks [expr {$net eq "NULL" ? {} : [scan_sinks $net 0]}]
    if {[llength $sinks] != 1} {
      set status [expr {[llength $sinks] ? "forked" : "open"}]
      puts "chain $index: [llength $sinks] scan sinks after $last"
      break
    }
    lassign [lindex $sinks 0] kind object steps
    incr inversions $steps
    if {$kind eq "port"} {
      regexp {\[(\d+)\]} [$object getName] -> end
      break
    }
    if {$kind eq "block"} {
      set inst [$object getInst]
      regexp {\[(\d+)\]} [[$object getMTerm] getName] -> slice_chain
      set name "[string map {\\ {}} [$inst getName]]/$slice_chain"
      if {[dict exists $used $name]} { set status loop; break }
      dict set used $name 1
      lassign [dict get $block_chains $slice_chain] count steps
      incr flops $count
      incr inversions $steps
      if {$run} { lappend path "$run flops" }
      set run 0
      lappend path $name
      set last "[$inst getName] scan_out\[$slice_chain\]"
      set net [[$inst findITerm "scan_out\[$slice_chain\]"] getNet]
      continue
    }
    if {[dict exists $used $object]} { set status loop; break }
    dict set used $object 1
    incr flops
    # SDFH has only QN.
    incr inversions
    incr run
    set last [$object getName]
    set output [$object findITerm QN]
    if {$output eq "NULL"} { set status open; break }
    set net [$output getNet]
  }
  if {$run} { lappend path "$run flops" }
  if {$status eq "ok" && $end != $index} { set status crossed }
  incr on_chains $flops
  puts $table "chain $index $flops $inversions $end $status"
  set tail [expr {$end < 0 ? "no port" : "scan_out\[$end\]"}]
  puts "chain $index: $status, $flops flops, $inversions inversions, scan_in\[$index\] -> [join $path { -> }] -> $tail"
}

# COVERAGE
set missing {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]] && ![dict exists $used $inst]} {
    lappend missing [$inst getName]
  }
  if {[[$inst getMaster] getName] ne "pcc_slice"} continue
  dict for {slice_chain entry} $block_chains {
    set name "[string map {\\ {}} [$inst getName]]/$slice_chain"
    if {![dict exists $used $name]} {
      puts "chain $name is on no chain of this level"
    }
  }
}
if {[llength $missing]} {
  puts "[llength $missing] flops of this level are on no chain, first [lindex $missing 0]"
}
puts $table "flops $on_chains $level_flops"
close $table
puts "flops: $on_chains on chains, $level_flops in the level"
