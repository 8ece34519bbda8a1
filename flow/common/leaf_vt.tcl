# CLOCK LEAF THRESHOLD FLAVOUR
# Sign-off limits the slew at every clock pin to 60 ps at TT, a corner that the flow's stages do not
# load, and the flow's upsizing of leaf buffers (clock_leaf.tcl) judges each leaf at SS against a
# threshold that assumes TT reads about 0.81 of SS. Where a leaf's slew is set by its wire more than by
# its buffer, TT reads nearer to SS: the slice's seed leaf, already on the largest buffer of the
# tree, read 68.0 ps at SS in the flow and 60.6 ps at TT in sign-off (0.89; m12-slice-route-1 and
# m12-slice-signoff-1). This step times the routed database at TT alone, in
# a session of its own, on the input stage's extracted wires, as sign-off does. Each clock net driven by
# a buffer of the tree's list, in any threshold flavour, whose worst clock pin reads more than
# LEAF_TT_SLEW ps takes the same buffer in the next faster flavour (R, then L, then SL), until it reads
# within the limit or is on SL. The flavours of one buffer share their footprint, pins and metal (they
# differ only in their implant layers), so no cell moves and no wire changes, and the input stage's
# extraction stands for the output's.
#
# Environment: STAGE_INPUT (stage name), LEAF_STAGE (stage name), LEAF_TT_SLEW (ps), OUT_DIR, SETTINGS,
# SDC_FILE, NUM_CORES.
source flow/common/asap7.tcl
source $::env(SETTINGS)
set out $::env(OUT_DIR)
set reports $out/reports
set input $::env(STAGE_INPUT)
set stage $::env(LEAF_STAGE)
set limit $::env(LEAF_TT_SLEW)
set_thread_count $::env(NUM_CORES)

source $platform_dir/liberty_suppressions.tcl
foreach vt {R L SL} {
  foreach lib [dict get $tt_libs $vt] { read_liberty $lib }
}
foreach lib $macro_libs { read_liberty $lib }
read_db $out/$input.odb
set spef $out/$input.spef
if {![file exists $spef]} { error "leaf vt: no $spef" }
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set flavours {R L SL}
set bases {}
foreach buffer $cts_buffers { lappend bases [regsub {_ASAP7_75t_(R|L|SL)$} $buffer ""] }

# Worst slew over the register clock pins that a net drives, the pins that sign-off's limit counts, and
# the pin
proc worst_clock_pin {net} {
  set worst ""
  set where ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} { error "leaf vt: no timing pin for [[$iterm getInst] getName]" }
    if {![get_property $pin is_register_clock]} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { error "leaf vt: no slew at [get_full_name $pin]" }
    if {$worst eq "" || $slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}

# Clock nets driven by a buffer of the tree's list
set leaves {}
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base flavour]} continue
  if {$base ni $bases} continue
  lappend leaves [list $inst $net]
}
puts "leaf vt: [llength $leaves] clock nets driven by the tree's buffers, limit $limit ps at TT"

set db [ord::get_db]
set swaps 0
set left 0
foreach leaf $leaves {
  lassign $leaf inst net
  lassign [worst_clock_pin $net] worst where
  if {$worst eq "" || $worst <= $limit} continue
  set start $worst
  set from [[$inst getMaster] getName]
  while {$worst > $limit} {
    regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base flavour
    set next [lsearch -exact $flavours $flavour]
    if {$next + 1 >= [llength $flavours]} break
    set faster ${base}_ASAP7_75t_[lindex $flavours [expr {$next + 1}]]
    if {[$db findMaster $faster] eq "NULL"} { error "leaf vt: no master $faster" }
    # The database's name, escapes and all, is what the timer's instance lookup takes.
    set cell [sta::find_instance [$inst getName]]
    if {$cell eq "NULL" || $cell eq ""} { error "leaf vt: no timing instance for [$inst getName]" }
    replace_cell $cell $faster
    incr swaps
    lassign [worst_clock_pin $net] worst where
  }
  puts [format "leaf vt: %s drives %s, %.2f ps at %s on %s, %.2f ps on %s" [$inst getName] [$net getName] \
    $start $where $from $worst [[$inst getMaster] getName]]
  if {$worst > $limit} { incr left }
}
puts "leaf vt: $swaps flavour changes, $left leaves still over $limit ps at TT"

# Every register clock pin after the changes, the worst first
set pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {![get_property $pin is_register_clock]} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { error "leaf vt: no slew at [get_full_name $pin]" }
    lappend pins [list $slew [get_full_name $pin]]
  }
}
set pins [lsort -real -decreasing -index 0 $pins]
set file [open $reports/${stage}_tt_clock_slew.txt w]
puts $file "register clock pins at TT on [file tail $spef], worst first: [llength $pins] pins"
foreach entry [lrange $pins 0 19] { puts $file [format "%8.2f %s" {*}$entry] }
close $file
if {[llength $pins] == 0} { error "leaf vt: no clock pin timed" }
puts [format "leaf vt: worst clock pin %.2f ps at %s" {*}[lindex $pins 0]]

write_db $out/$stage.odb
file copy -force $spef $out/$stage.spef
