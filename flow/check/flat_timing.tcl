source flow/common/asap7.tcl

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

foreach name {FLAT_MODE FLAT_CORNER TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set max_unannotated [expr {[info exists ::env(FLAT_MAX_UNANNOTATED)] ? $::env(FLAT_MAX_UNANNOTATED) : 10}]
foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF} {
  if {![file readable $::env($name)]} { fail "$name ($::env($name)) cannot be read" }
}
if {![file readable constraints/pcc_top.$mode.sdc]} { fail "no constraints for mode $mode" }

# LIBRARIES
# The slice's own Liberty view is not read, so every slice instance links to its netlist.
switch $corner {
  SS { set corner_libs $ss_libs }
  FF { set corner_libs $ff_libs }
  default { fail "corner $corner is neither SS nor FF" }
}
# The kit Liberty has an output pin timing group that OpenSTA warns about on every read.
suppress_msg 1212
foreach vt {R L SL} {
  foreach lib [dict get $corner_libs $vt] { read_liberty $lib }
}
foreach lib $macro_libs { read_liberty $lib }

# NETLISTS
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design -no_black_boxes pcc_top}] || ![sta::network_is_linked]} {
  fail "pcc_top does not link, for the reasons above"
}
set unlinked {}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
  set inst [$leaves next]
  if {[$inst liberty_cell] eq "NULL"} { lappend unlinked "[get_full_name $inst] ([get_name [$inst cell]])" }
}
$leaves finish
if {[llength $unlinked]} { fail "[llength $unlinked] instances have no Liberty cell: [lrange $unlinked 0 4]" }
set slices [get_cells -quiet -filter "ref_name == pcc_slice" *]
if {[llength $slices] != 8} { fail "pcc_top holds [llength $slices] pcc_slice instances, not 8" }

# PARASITICS
# Only drivers of loaded nets count, since the banks' unused read bits drive nets without a load.
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {[regexp -all {Found \d+} $annotation] != 2} { fail "report_parasitic_annotation cannot be read" }
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { fail "report_parasitic_annotation names $name, which is not a pin" }
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -of_objects $net]] > 1} { lappend unannotated $name }
}
if {[llength $unannotated] > $max_unannotated} {
  fail "[llength $unannotated] loaded nets lack parasitics (at most $max_unannotated): [lrange $unannotated 0 4]"
}

# CONSTRAINTS
# With the tree built, at_mean_arrival takes its reference register from all registers, the slices'
# included, so port budgets may count from a later edge than in the top's own sign-off.
# The top's SDC sets no register file derate, since the top holds none of its own. The slice's rule is
# repeated here because the banks are timed flat.
set clock_tree [expr {[info exists ::env(CLOCK_TREE)] ? $::env(CLOCK_TREE) : 1}]
set ::clock_tree_built $clock_tree
source constraints/pcc_top.$mode.sdc
if {$clock_tree} { set_propagated_clock [all_clocks] }
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# WHOLE DESIGN
report_checks -path_delay max -group_path_count 5 -format end > $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} >> $report
report_checks -path_delay min -fields {slew cap fanout} >> $report
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]

# ACROSS SLICE BOUNDARIES
# Start and end points are split by the slice that holds them. Each kind of crossing is reported
# through the slices' input or output pins.
proc in_slice {pin} {
  foreach slice $::slices {
    if {[string first "[get_full_name $slice]/" [get_full_name $pin]] == 0} { return 1 }
  }
  return 0
}
set inputs {}
set outputs {}
foreach pin [get_pins -of_objects $slices] {
  switch [get_property $pin direction] {
    input { lappend inputs $pin }
    output { lappend outputs $pin }
  }
}
set top_starts [all_inputs -no_clocks]
set slice_starts {}
foreach pin [all_registers -clock_pins] {
  if {[in_slice $pin]} { lappend slice_starts $pin } else { lappend top_starts $pin }
}
set top_ends [all_outputs]
foreach pin [all_registers -data_pins] {
  if {![in_slice $pin]} { lappend top_ends $pin }
}
set crossings [dict create \
  top_to_slice [list -from $top_starts -through $inputs] \
  slice_to_top [list -from $slice_starts -through $outputs -to $top_ends] \
  slice_to_slice [list -from $slice_starts -through $outputs -through $inputs]]

set summary {}
dict for {crossing options} $crossings {
  set line [format "      %-15s" $crossing]
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths {*}$options -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
      append line [format " %s %.1f ps" $check [get_property [lindex $ends 0] slack]]
      report_checks {*}$options -path_delay $delay -fields {slew cap fanout} >> $report
    } else {
      append line " $check no path"
    }
  }
  lappend summary $line
}

# FAILING ENDPOINTS BY KIND
# Each failing endpoint is counted once, by where its worst path starts and ends. A path from an input
# port or to an output port counts as a port path.
proc slice_of {pin} {
  foreach slice $::slices {
    if {[string first "[get_full_name $slice]/" [get_full_name $pin]] == 0} { return [get_full_name $slice] }
  }
  return ""
}
set kinds {ports inside_top top_to_slice slice_to_top slice_to_slice inside_slice}
set ends_file [open $report.ends w]
foreach {check delay} {setup max hold min} {
  foreach kind $kinds { dict set count $check $kind 0; dict set worst $check $kind 0.0; dict set tns $check $kind 0.0 }
  set paths [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    if {$slack >= 0} continue
    if {[get_property $start is_port] || [get_property $end is_port]} {
      set kind ports
    } else {
      set from [slice_of $start]
      set to [slice_of $end]
      if {$from eq "" && $to eq ""} {
        set kind inside_top
      } elseif {$from eq ""} {
        set kind top_to_slice
      } elseif {$to eq ""} {
        set kind slice_to_top
      } elseif {$from ne $to} {
        set kind slice_to_slice
      } else {
        set kind inside_slice
      }
    }
    dict set count $check $kind [expr {[dict get $count $check $kind] + 1}]
    if {$slack < [dict get $worst $check $kind]} { dict set worst $check $kind $slack }
    dict set tns $check $kind [expr {[dict get $tns $check $kind] + $slack}]
    puts $ends_file [format "%s %s %.1f %s %s" $check $kind $slack [get_full_name $start] [get_full_name $end]]
  }
}
close $ends_file
foreach kind $kinds {
  set line [format "      %-15s" "ends_$kind"]
  foreach check {setup hold} {
    append line [format " %s %d (worst %.1f ps, TNS %.1f ps)" $check [dict get $count $check $kind] \
      [dict get $worst $check $kind] [dict get $tns $check $kind]]
  }
  lappend summary $line
}

# SUMMARY
set result [expr {$setup < 0 || $hold < 0 ? "FAIL" : "ok  "}]
puts [format "%s  flat %s %s setup %.1f ps (TNS %.1f) hold %.1f ps (TNS %.1f), %d nets unannotated" \
  $result $mode $corner $setup $setup_tns $hold $hold_tns [llength $unannotated]]
puts [join $summary \n]
if {$result eq "FAIL"} { exit 1 }
