# In functional mode scan_en is held at 0, so a scan input that reaches nothing but the SI pins of scan
# flops whose SE follows scan_en, through buffers, selects no register input. This check proves that
# structure on a routed database, which the functional SDC's false path from scan_in rests on.
source flow/common/asap7.tcl

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

foreach name {CHECK_ODB CHECK_LEVEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {![file readable $::env(CHECK_ODB)]} { fail "CHECK_ODB ($::env(CHECK_ODB)) cannot be read" }
set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

proc buffer_like {master} { regexp {^(BUF|HB|INV)} [$master getName] }
proc inverting {master} { string match INV* [$master getName] }

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# SCAN ENABLE
# Each SE pin and block scan_en pin must come from the scan_en port through buffers and an even number of
# inverters.
proc from_scan_enable {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} { return [expr {!$inverted}] }
    }
    set driver [net_driver $net]
    if {$driver eq ""} { return 0 }
    set master [[$driver getInst] getMaster]
    if {![buffer_like $master]} { return 0 }
    if {[inverting $master]} { set inverted [expr {!$inverted}] }
    set input ""
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal]} { set input $candidate }
    }
    if {$input eq ""} { return 0 }
    set net [$input getNet]
  }
  return 0
}

# SCAN INPUTS
set ports 0
set flops 0
set blocks 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} continue
  incr ports
  set pending [list [$bterm getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach other [$net getBTerms] {
      if {$other ne $bterm} { fail "$level: [$bterm getName] reaches the port [$other getName]" }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set where "[$inst getName]/$pin ([$master getName])"
      if {[$master isBlock]} {
        if {![string match {scan_in\[*\]} $pin]} { fail "$level: [$bterm getName] reaches $where" }
        set enable [$inst findITerm scan_en]
        if {$enable eq "NULL" || ![from_scan_enable $enable]} {
          fail "$level: $where has a scan_en pin that does not follow the scan_en port"
        }
        incr blocks
      } elseif {[buffer_like $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend pending [$output getNet] }
        }
      } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        if {![from_scan_enable [$inst findITerm SE]]} {
          fail "$level: $where has an SE pin that does not follow the scan_en port"
        }
        incr flops
      } else {
        fail "$level: [$bterm getName] reaches $where"
      }
    }
  }
}
if {$ports == 0} { fail "$level: no scan_in port" }
if {$flops + $blocks < $ports} { fail "$level: $ports scan inputs reach only [expr {$flops + $blocks}] scan pins" }
puts "ok  $level: $ports scan inputs reach only the SI pins of $flops flops and the scan inputs of $blocks blocks, all enabled by scan_en"
