# SCAN ORDER ALONG THE TREE
# The stitch stage orders each chain by placement alone, so neighbours in a chain often hang on different gated
# branches, up to 180 ps apart, and every such link needs hold buffers. Here each chain keeps its flops but visits
# them leaf net by leaf net: the flops of one leaf net stay together in their placement order, and the leaf
# groups follow one another in the mean placement order of their flops. The two halves of a chain (up the west
# side of its strip, down the east side) are ordered apart, or a leaf group on both sides would join them with
# wires the height of the block. Sourced by the clock-tree stage, after the tree.
source scripts/scan_check.tcl

proc leaf_order {names} {
  set block [ord::get_db_block]
  set groups {}
  set index 0
  foreach name $names {
    set leaf [[[$block findInst $name] findITerm CLK] getNet]
    dict lappend groups [$leaf getName] [list $name $index]
    incr index
  }
  set keyed {}
  dict for {leaf members} $groups {
    set sum 0.0
    foreach member $members { set sum [expr {$sum + [lindex $member 1]}] }
    lappend keyed [list [lmap member $members {lindex $member 0}] [expr {$sum / [llength $members]}]]
  }
  set order {}
  foreach group [lsort -real -index 1 $keyed] { set order [concat $order [lindex $group 0]] }
  return [list $order [dict size $groups]]
}

# A synchronizer's first stage may neither start nor end a chain. The nearest other flop takes its place.
proc keep_first_stages_inside {names} {
  for {set index [expr {[llength $names] - 1}]} {[first_stage [lindex $names $index]]} {incr index -1} {}
  set names [concat [lreplace $names $index $index] [list [lindex $names $index]]]
  for {set index 0} {[first_stage [lindex $names $index]]} {incr index} {}
  return [concat [list [lindex $names $index]] [lreplace $names $index $index]]
}

proc restitch {chain order} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach name $order {
    set scan_pin [[$block findInst $name] findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $net
    set net [[[$block findInst $name] findITerm QN] getNet]
  }
  set scan_out [$block findBTerm scan_out\[$chain\]]
  $scan_out disconnect
  $scan_out connect $net
}

# A chain's first and last flops are port registers (scan_in, scan_out), which sign-off holds near the mean clock
# arrival. The flop nearest each end whose arrival lies within bar (ps) of its clock's mean takes that end.
proc keep_ends_near_mean {names mean bar} {
  set block [ord::get_db_block]
  set near {}
  foreach name $names {
    set pin [[$block findInst $name] findITerm CLK]
    lappend near [expr {![first_stage $name] && [pair_error [arrival $pin] $mean] <= $bar}]
  }
  set last [lsearch -exact -integer -all $near 1]
  if {[llength $last] < 2} { return $names }
  set end [lindex $last end]
  set names [concat [lreplace $names $end $end] [list [lindex $names $end]]]
  set near [concat [lreplace $near $end $end] [list 1]]
  set start [lsearch -exact -integer $near 1]
  return [concat [list [lindex $names $start]] [lreplace $names $start $start]]
}

proc scan_wire {names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set length 0
  set previous ""
  foreach name $names {
    lassign [[$block findInst $name] getLocation] x y
    if {$previous ne ""} { set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}] }
    set previous [list $x $y]
  }
  return [expr {double($length) / $dbu}]
}

proc reorder_scan_chains {chain_list bar} {
  global scan_chain
  set block [ord::get_db_block]
  check_scan_chains
  set means [dict create]
  foreach root {clk cfg_clk} {
    set pins {}
    foreach net [tree_nets [[$block findBTerm $root] getNet] 1] { set pins [concat $pins [register_clock_pins $net]] }
    dict set means $root [mean_arrival $pins]
  }
  set links 0
  set leaves 0
  set wire_before 0.0
  set wire_after 0.0
  for {set chain 0} {$chain < 16} {incr chain} {
    set names $scan_chain($chain)
    set half [expr {[llength $names] / 2}]
    lassign [leaf_order [lrange $names 0 [expr {$half - 1}]]] up up_groups
    lassign [leaf_order [lrange $names $half end]] down down_groups
    set order [keep_ends_near_mean [concat $up $down] [dict get $means [chain_domain $chain]] $bar]
    set order [keep_first_stages_inside $order]
    restitch $chain $order
    incr links [expr {[llength $order] - 1}]
    incr leaves [expr {$up_groups + $down_groups}]
    set wire_before [expr {$wire_before + [scan_wire $names]}]
    set wire_after [expr {$wire_after + [scan_wire $order]}]
  }
  puts [format "scan order: %d links, %d of them between leaf nets, flop-to-flop wire %.0f um, %.0f um before" \
    $links [expr {$leaves - 16}] $wire_after $wire_before]
  check_scan_chains

  set stream [open $chain_list w]
  puts $stream "chain\tposition\tdomain\tinstance"
  for {set chain 0} {$chain < 16} {incr chain} {
    set position 0
    foreach name $scan_chain($chain) {
      puts $stream "$chain\t$position\t[chain_domain $chain]\t$name"
      incr position
    }
  }
  close $stream
}
