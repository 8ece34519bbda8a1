# SCAN REORDER AFTER THE CLOCK TREE
# The chains are stitched by location at placement. Neighbours that hang on different leaves of the tree
# then see up to 50 ps of skew at the fast corner, more than the 46 ps clock-to-QN of an SDFH: on the slice
# about a third of the SI pins needed hold buffers (3,417 of 14,787). Here the flops of one leaf net
# follow one another on their chain. A leaf's group takes the place of its last flop in the placed order,
# so each group keeps its placed order and the tail next to scan_out stays. Only SI connections change, and
# the number of flops on each chain, so its inversion count, stays.
source flow/common/scan_chains.tcl
set block [ord::get_db_block]

set moved 0
set removed 0
set chains_done 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  lassign [walk_chain [$bterm getNet]] head chain passes_block
  if {[llength $chain] < 2} continue

  # Every stage of the chain must be a flop's QN into the next SI, directly or through buffers only:
  # an inverter on the way would change the chain's inversion count once the stages move.
  set previous $head
  foreach flop $chain {
    set net [[$flop findITerm SI] getNet]
    if {$net ne $previous} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        error "scan reorder: chain $index reaches [$flop getName] other than through buffers"
      }
    }
    set previous [[$flop findITerm QN] getNet]
  }

  # Groups by leaf net, in the order of each group's last flop
  set last {}
  set members {}
  set position 0
  foreach flop $chain {
    set leaf [[$flop findITerm CLK] getNet]
    if {$leaf eq "NULL"} { error "scan reorder: [$flop getName] has no clock net" }
    set leaf [$leaf getName]
    dict set last $leaf $position
    dict lappend members $leaf $flop
    incr position
  }
  set order {}
  foreach entry [lsort -integer -index 1 [lmap leaf [dict keys $last] { list $leaf [dict get $last $leaf] }]] {
    lappend order {*}[dict get $members [lindex $entry 0]]
  }
  if {[lindex $order end] ne [lindex $chain end] || [llength $order] != [llength $chain]} {
    error "scan reorder: chain $index lost its tail"
  }

  # Reconnect each SI whose predecessor changed, straight to the new predecessor's QN. A buffer that
  # repair had put in front of an SI and that now drives nothing goes.
  set predecessor {}
  set previous $head
  foreach flop $chain {
    dict set predecessor $flop $previous
    set previous $flop
  }
  set previous $head
  foreach flop $order {
    if {[dict get $predecessor $flop] ne $previous} {
      set si [$flop findITerm SI]
      set old_net [$si getNet]
      $si disconnect
      $si connect [expr {$previous eq $head ? $head : [[$previous findITerm QN] getNet]}]
      incr moved
      if {[llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
        set driver [[lindex [$old_net getITerms] 0] getInst]
        if {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $old_net
          incr removed
        }
      }
    }
    set previous $flop
  }
  incr chains_done
  puts "scan reorder: chain $index, [llength $chain] flops on [dict size $last] leaf nets"
}
puts "scan reorder: $moved SI pins reconnected on $chains_done chains, $removed buffers left without a load removed"
