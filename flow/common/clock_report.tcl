# Insertion delay and skew of every clock at its sinks, with the propagated tree. The mean is taken over
# the registers' clock pins, late arrivals at SS and early ones at FF.
proc report_clock_insertion {file} {
  set out [open $file w]
  puts $out [format "%-10s %-6s %6s %8s %8s %8s %8s" clock corner sinks min_ps mean_ps max_ps spread_ps]
  foreach clock [all_clocks] {
    foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
      set times {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        set time [get_property $pin $property]
        if {$time ne "" && [string is double $time]} { lappend times $time }
      }
      if {[llength $times] == 0} continue
      set sorted [lsort -real $times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $out [format "%-10s %-6s %6d %8.1f %8.1f %8.1f %8.1f" [get_name $clock] $corner [llength $times] \
        [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    }
  }
  close $out
  tee -quiet -append -file $file {report_clock_skew -setup -digits 1}
  tee -quiet -append -file $file {report_clock_skew -hold -digits 1}
}
