set clock_buffer BUFx12f_ASAP7_75t_L

# CLOCK NETWORK QUERIES

# Nets below a clock net, reached through buffers and, with gates set, through clock gates
proc tree_nets {net gates} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set through_gate [expr {$gates && [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"}]
      if {[string match BUF* $master] || $through_gate} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  return $found
}

proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} { lappend pins $iterm }
  }
  return $pins
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Arrival as a pair, in ps: late at the slow corner and early at the fast corner
proc arrival {iterm} {
  set pin [get_pins [pin_name $iterm]]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Arrival where a net starts: its driver's output, or 0 at a port
proc net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return {0.0 0.0} }
  return [arrival $driver]
}

proc mean_arrival {pins} {
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    lassign [arrival $pin] late early
    set slow [expr {$slow + $late}]
    set fast [expr {$fast + $early}]
  }
  return [list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]]
}

# Pair arithmetic: a - b, and the larger magnitude of a - b
proc pair_minus {a b} {
  return [list [expr {[lindex $a 0] - [lindex $b 0]}] [expr {[lindex $a 1] - [lindex $b 1]}]]
}

proc pair_error {a b} {
  return [expr {max(abs([lindex $a 0] - [lindex $b 0]), abs([lindex $a 1] - [lindex $b 1]))}]
}

proc distance {iterm_a iterm_b} {
  lassign [$iterm_a getAvgXY] -> xa ya
  lassign [$iterm_b getAvgXY] -> xb yb
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double(abs($xa - $xb) + abs($ya - $yb)) / $dbu}]
}

# Clock input of the instance that drives a net
proc driver_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "NULL" }
  set inst [$driver getInst]
  set input [$inst findITerm A]
  if {$input eq "NULL"} { set input [$inst findITerm CLK] }
  return $input
}

# A new clock buffer at x, y (dbu) takes the given load pins off a net and drives them from a net of its own.
proc buffer_loads {net loads x y} {
  global clock_buffer
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst sramclk_$index] ne "NULL"} { incr index }
  set name sramclk_$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach pin $loads {
    $pin disconnect
    $pin connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# PORT REGISTERS
# Registers reached from a data port through combinational cells only, or reaching one, as instance names. The
# walk stops at clock gates, so the test controls, which reach every gate and flop, are left out.
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] eq "CLOCK" || [$bterm getName] in {clk cfg_clk scan_en test_mode}} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set pending [list $net]
    set seen {}
    while {[llength $pending] && [dict size $seen] < 200} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          dict set found [$inst getName] 1
          continue
        }
        if {[string match ICG* $master] || [[$inst getMaster] isBlock]} continue
        foreach other [$inst getITerms] {
          if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# PORT WINDOW
# Sign-off holds the registers at ports to within 5% of the period of the mean clock arrival at every corner.
# Names the worst register, and says MISS where it lies farther than bar (ps) at either corner. The stage goes on,
# since sign-off judges the routed tree.
proc check_port_window {root names bar} {
  set block [ord::get_db_block]
  set chosen {}
  foreach name $names { dict set chosen $name 1 }
  set all {}
  set picked {}
  foreach net [tree_nets [[$block findBTerm $root] getNet] 1] {
    foreach pin [register_clock_pins $net] {
      lappend all $pin
      if {[dict exists $chosen [[$pin getInst] getName]]} { lappend picked $pin }
    }
  }
  set mean [mean_arrival $all]
  set worst 0.0
  set worst_pin ""
  foreach pin $picked {
    set error [pair_error [arrival $pin] $mean]
    if {$error > $worst} {
      set worst $error
      set worst_pin [pin_name $pin]
    }
  }
  if {$worst > $bar} {
    return [format "port window MISS: %s is %.1f ps from the mean arrival of %s, more than %.1f ps" \
      $worst_pin $worst $root $bar]
  }
  return [format "port window: %s registers at ports within %.1f ps of the mean (%s), bar %.1f ps" $root $worst $worst_pin $bar]
}

# Clock arrivals at the registers of one clock, as a line for each corner: count, mean, spread about the mean,
# the spread of the named registers among them, and the slowest pin slew
proc leaf_summary {root {names {}}} {
  set block [ord::get_db_block]
  set chosen {}
  foreach name $names { dict set chosen $name 1 }
  set times {{} {}}
  set picked {{} {}}
  set slew 0.0
  foreach net [tree_nets [[$block findBTerm $root] getNet] 1] {
    foreach pin [register_clock_pins $net] {
      set time [arrival $pin]
      set named [dict exists $chosen [[$pin getInst] getName]]
      foreach side {0 1} {
        lset times $side [concat [lindex $times $side] [lindex $time $side]]
        if {$named} { lset picked $side [concat [lindex $picked $side] [lindex $time $side]] }
      }
      set slew [expr {max($slew, [get_property [get_pins [pin_name $pin]] slew_max_rise])}]
    }
  }
  set lines {}
  foreach side {0 1} corner {slow fast} {
    set values [lindex $times $side]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%s %s: %d registers, mean %.1f ps, from %+.1f to %+.1f ps" $root $corner [llength $values] \
      $mean [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
    set values [lindex $picked $side]
    if {[llength $values]} {
      append line [format ", %d port registers from %+.1f to %+.1f ps" [llength $values] \
        [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
    }
    if {$corner eq "slow"} { append line [format ", pin slew up to %.1f ps" $slew] }
    lappend lines $line
  }
  return [join $lines "\n"]
}

# Buffers on the way from a tree net to an SRAM clock pin, one every 45 um
proc stages {distance} {
  return [expr {max(1, int(ceil($distance / 45.0)))}]
}

# SRAM CLOCK PINS
# Each SRAM clock pin gets a chain of buffers of its own, fed from the buffer tree of its lane's gate. The feeding
# net is the one whose arrival brings the pin closest to the mean of the registers behind that gate. The nearest
# tree nets lie up to 150 um from the pin, and one buffer beside the pin had 240 ps of slew at its input, so a
# buffer stands every 45 um or less from the pin back to the feeding net's driver. The added
# delay is estimated from the distance first, then corrected by what the timer reads after each try. Entries
# are pairs of an SRAM and the gated net that clocked it.
proc hang_srams {entries reach} {
  set state {}
  foreach entry $entries {
    lassign $entry sram gated_net
    set clock_pin [$sram findITerm clk]
    set registers {}
    foreach net [tree_nets $gated_net 1] { set registers [concat $registers [register_clock_pins $net]] }
    set candidates {}
    foreach net [tree_nets $gated_net 0] {
      set distance [distance [$net getFirstOutput] $clock_pin]
      if {$distance <= $reach} { lappend candidates [list $net [net_arrival $net] $distance] }
    }
    if {![llength $candidates]} {
      error "no net of [$gated_net getName] lies within $reach um of [$sram getName]"
    }
    lappend state [dict create pin $clock_pin target [mean_arrival $registers] candidates $candidates \
      correction {0.0 0.0} input "" estimate {0.0 0.0}]
  }

  for {set try 0} {$try < 3} {incr try} {
    set changed 0
    set next {}
    foreach item $state {
      set best ""
      foreach candidate [dict get $item candidates] {
        lassign $candidate net start distance
        lassign [dict get $item correction] slow fast
        set count [stages $distance]
        set estimate [list [expr {[lindex $start 0] + 25.0 * $count + 0.1 * $distance + $slow}] \
          [expr {[lindex $start 1] + 13.0 * $count + 0.1 * $distance + $fast}]]
        set error [pair_error $estimate [dict get $item target]]
        if {$best eq "" || $error < $best_error} {
          set best $net
          set best_error $error
          dict set item estimate $estimate
        }
      }
      set input [dict get $item input]
      if {$input eq ""} {
        lassign [[dict get $item pin] getAvgXY] -> x y
        lassign [[$best getFirstOutput] getAvgXY] -> from_x from_y
        set count [stages [distance [$best getFirstOutput] [dict get $item pin]]]
        set loads [list [dict get $item pin]]
        for {set i 0} {$i < $count} {incr i} {
          set input [driver_input [buffer_loads $best $loads \
            [expr {round($x + ($from_x - $x) * double($i) / $count)}] \
            [expr {round($y + ($from_y - $y) * double($i) / $count)}]]]
          set loads [list $input]
        }
        dict set item input $input
        incr changed
      } elseif {[$input getNet] ne $best} {
        $input disconnect
        $input connect $best
        incr changed
      }
      lappend next $item
    }
    set state $next
    if {!$changed} break
    estimate_parasitics -placement
    set next {}
    foreach item $state {
      set pin [dict get $item pin]
      set miss [pair_minus [arrival $pin] [dict get $item estimate]]
      dict set item correction [list [expr {[lindex [dict get $item correction] 0] + [lindex $miss 0]}] \
        [expr {[lindex [dict get $item correction] 1] + [lindex $miss 1]}]]
      lappend next $item
    }
    set state $next
  }

  set lines {}
  foreach item $state {
    set pin [dict get $item pin]
    lassign [arrival $pin] slow fast
    lassign [dict get $item target] slow_target fast_target
    lappend lines [format "%s: %.1f ps against %.1f ps at its lane's registers at the slow corner, %.1f against %.1f at the fast" \
      [[$pin getInst] getName] $slow $slow_target $fast $fast_target]
  }
  return $lines
}

# EARLY GATES FOR PORT REGISTERS
# A clock gate whose port registers arrive later than bar (ps) after the mean at either corner takes its clock
# from one level higher in the tree: its CLK pin moves to the net at the input of the buffer that drove it. The
# row-input gates sit under a 16-leaf subtree of their own and arrived 60 to 75 ps after the mean at SS.
proc gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "NULL" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return $inst }
    if {![string match BUF* $master]} { return "NULL" }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

proc advance_gates {root names bar} {
  set block [ord::get_db_block]
  set all {}
  foreach net [tree_nets [[$block findBTerm $root] getNet] 1] {
    foreach pin [register_clock_pins $net] { lappend all $pin }
  }
  set mean [mean_arrival $all]
  set chosen {}
  foreach name $names { dict set chosen $name 1 }
  set gates {}
  foreach pin $all {
    if {![dict exists $chosen [[$pin getInst] getName]]} continue
    lassign [pair_minus [arrival $pin] $mean] slow fast
    if {$slow <= $bar && $fast <= $bar} continue
    set gate [gate_of $pin]
    if {$gate ne "NULL"} { dict set gates [$gate getName] $gate }
  }
  set moves {}
  dict for {name gate} $gates {
    set clock_pin [$gate findITerm CLK]
    set input [driver_input [$clock_pin getNet]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    if {![string match BUF* [[[$input getInst] getMaster] getName]]} continue
    set upper [$input getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    lappend moves "gate advanced: $name to [$upper getName]"
  }
  return $moves
}

# LEAF DRIVERS NEAR THEIR REGISTERS
# The tree builder leaves some buffers that drive registers directly up to 47 um from them, mostly the lowest
# H-tree nodes of the small gated branches (scalar unit, reduction, lane register banks), which sink clustering
# does not reach. Routed, such a net read 87 to 144 ps of clock-pin slew at TT against a limit of 60 ps. Each
# buffer with a register more than reach um away moves to the centre of its loads; its input net, which carries
# a few buffer loads, takes the longer wire. The next legalization puts it on a free site.
proc pull_leaf_drivers {root reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set worst_before 0.0
  set worst_after 0.0
  foreach net [tree_nets [[$block findBTerm $root] getNet] 1] {
    set registers [register_clock_pins $net]
    if {![llength $registers]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set far 0.0
    foreach pin $registers { set far [expr {max($far, [distance $driver $pin])}] }
    set worst_before [expr {max($worst_before, $far)}]
    if {$far <= $reach} {
      set worst_after [expr {max($worst_after, $far)}]
      continue
    }
    set sx 0.0
    set sy 0.0
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lappend loads $iterm
      lassign [$iterm getAvgXY] -> x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set box [$inst getBBox]
    set cx [expr {round($sx / [llength $loads] - ([$box xMax] - [$box xMin]) / 2.0)}]
    set cy [expr {round($sy / [llength $loads] - ([$box yMax] - [$box yMin]) / 2.0)}]
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr moved
    set far 0.0
    foreach pin $registers { set far [expr {max($far, [distance $driver $pin])}] }
    set worst_after [expr {max($worst_after, $far)}]
  }
  return [format "leaf drivers: %s, %d moved to their loads, farthest register from its driver %.1f um before, %.1f um after" \
    $root $moved $worst_before $worst_after]
}

# A leaf net whose registers lie too far apart for one driver even at their centre gets a copy of its driver,
# fed from the same net, for the half of its loads on the far side of the longer axis. A copy adds no stage, so
# the two halves keep the latency of the others at their level.
proc split_far_leaves {root reach} {
  set block [ord::get_db_block]
  set split 0
  set worst 0.0
  foreach net [tree_nets [[$block findBTerm $root] getNet] 1] {
    set registers [register_clock_pins $net]
    if {[llength $registers] < 2} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set far 0.0
    foreach pin $registers { set far [expr {max($far, [distance $driver $pin])}] }
    if {$far <= $reach} continue

    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lassign [$iterm getAvgXY] -> x y
      lappend loads [list $iterm $x $y]
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -real -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set near_half [lrange $loads 0 [expr {$half - 1}]]
    set far_half [lrange $loads $half end]

    set index 0
    while {[$block findInst [$inst getName]_copy$index] ne "NULL"} { incr index }
    set name [$inst getName]_copy$index
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $output
    foreach load $far_half {
      set pin [lindex $load 0]
      $pin disconnect
      $pin connect $output
    }

    foreach {cell half_loads} [list $inst $near_half $copy $far_half] {
      set sx 0.0
      set sy 0.0
      foreach load $half_loads {
        set sx [expr {$sx + [lindex $load 1]}]
        set sy [expr {$sy + [lindex $load 2]}]
      }
      set box [$inst getBBox]
      $cell setLocation [expr {round($sx / [llength $half_loads] - ([$box xMax] - [$box xMin]) / 2.0)}] \
        [expr {round($sy / [llength $half_loads] - ([$box yMax] - [$box yMin]) / 2.0)}]
      $cell setPlacementStatus PLACED
    }
    incr split
    foreach leaf [list $net $output] {
      set leaf_driver [$leaf getFirstOutput]
      foreach pin [register_clock_pins $leaf] { set worst [expr {max($worst, [distance $leaf_driver $pin])}] }
    }
  }
  return [format "split leaves: %s, %d leaf drivers copied, farthest register of a copied leaf %.1f um" $root $split $worst]
}

# SPARE FLOP CLOCKS
# Hung on the free-running root before the tree was built, the spare flops got leaves of their own from the
# builder: chains of LVT delay buffers that met the gated registers around them at the slow corner but reached them
# up to 47 ps late at the fast one on the routed block, since those registers' paths run through RVT clock gates and
# heavily loaded buffers, whose delay falls further from SS to FF. So the spare flops come off the root before the
# tree is built, as the SRAMs do, and each cluster's two flops are hung afterwards on a chain of BUFx2 from a
# free-running net: a tap, a chain length and a Vt for each buffer that bring the cluster inside the arrivals of
# its clock's registers within 30 um (the clock report's region) at both corners, with the fewest buffers. Buffers
# of RVT add more delay at SS for the same at FF. The delays are estimated, then corrected from the timer over
# eight rounds.
set spare_palette {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}

# Spare flops come off their clock net. Returns one entry per cluster: its name, its clock root and its flops.
# Pins are kept as instance and pin names and looked up when needed.
proc spare_ref {iterm} {
  return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

proc spare_pin {ref} {
  lassign $ref inst pin
  return [[[ord::get_db_block] findInst $inst] findITerm $pin]
}

proc spare_clock_pins {flops} {
  return [lmap flop $flops {spare_pin [list $flop CLK]}]
}

proc take_off_spare_clocks {} {
  set block [ord::get_db_block]
  set clusters [dict create]
  set roots [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_.+)_flop_\d+$} [$inst getName] -> cluster]} continue
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL"} { error "[$inst getName] has no clock" }
    # the root: walk up through buffers and gates to the net that no cell drives
    for {set depth 0} {[$net getFirstOutput] ne "NULL" && $depth < 64} {incr depth} {
      set net [[driver_input $net] getNet]
    }
    dict set roots $cluster [$net getName]
    dict lappend clusters $cluster [$inst getName]
    $pin disconnect
  }
  set entries {}
  dict for {cluster flops} $clusters {
    lappend entries [list $cluster [dict get $roots $cluster] $flops]
  }
  return $entries
}

# A chain of buffers from a tap to a cluster's clock pins, spread evenly along a path between them (a list of
# points): the first one beside the tap, so that the tapped net takes one pin and no wire (long chain wires on a
# few tapped nets made the register bridge's clock 27 ps later), the last one beside the cluster. A single buffer
# stands beside the cluster. An earlier chain of the cluster goes first.
proc spare_chain_build {cluster flops tap path cells} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set pins [spare_clock_pins $flops]
  foreach pin $pins { if {[$pin getNet] ne "NULL"} { $pin disconnect } }
  for {set i 0} {[set old [$block findInst spareclk_${cluster}_$i]] ne "NULL"} {incr i} {
    set net [[$old findITerm Y] getNet]
    foreach iterm [$old getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $old
  }
  set driving [[spare_pin $tap] getNet]
  set made {}
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    set inst [odb::dbInst_create $block [$db findMaster [lindex $cells $i]] spareclk_${cluster}_$i]
    set net [odb::dbNet_create $block spareclk_${cluster}_${i}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $driving
    [$inst findITerm Y] connect $net
    lassign [spare_path_point $path [expr {$count == 1 ? 1.0 : double($i) / ($count - 1)}]] px py
    $inst setLocation [expr {round($px)}] [expr {round($py)}]
    $inst setPlacementStatus PLACED
    set driving $net
    lappend made [$inst getName]
  }
  foreach pin [spare_clock_pins $flops] { $pin connect $driving }
  return $made
}

# Chains as multisets of the palette, in the palette's order
proc spare_combos {palette longest} {
  set combos {{}}
  set all {}
  for {set size 1} {$size <= $longest} {incr size} {
    set next {}
    foreach combo $combos {
      set start [expr {[llength $combo] ? [lsearch $palette [lindex $combo end]] : 0}]
      for {set i $start} {$i < [llength $palette]} {incr i} { lappend next [concat $combo [list [lindex $palette $i]]] }
    }
    set combos $next
    set all [concat $all $combos]
  }
  return $all
}

# Point at a fraction of a path's length
proc spare_path_point {path fraction} {
  set length 0.0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] ax ay
    lassign [lindex $path $i] bx by
    set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
  }
  set want [expr {$fraction * $length}]
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] ax ay
    lassign [lindex $path $i] bx by
    set step [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$want <= $step && $step > 0} {
      set t [expr {$want / $step}]
      return [list [expr {$ax + ($bx - $ax) * $t}] [expr {$ay + ($by - $ay) * $t}]]
    }
    set want [expr {$want - $step}]
  }
  return [lindex $path end]
}

# A path from a tap to a cluster that crosses no SRAM: straight, or along x then y, or along y then x; or "".
proc spare_path {tx ty x y} {
  global spare_macros
  foreach path [list [list [list $tx $ty] [list $x $y]] [list [list $tx $ty] [list $x $ty] [list $x $y]] \
    [list [list $tx $ty] [list $tx $y] [list $x $y]]] {
    set clear 1
    for {set k 1} {$k < 60 && $clear} {incr k} {
      lassign [spare_path_point $path [expr {$k / 60.0}]] px py
      foreach box $spare_macros {
        lassign $box a b c d
        if {$px > $a && $px < $c && $py > $b && $py < $d} { set clear 0; break }
      }
    }
    if {$clear} { return $path }
  }
  return ""
}

proc spare_region {item} {
  set lo {1e9 1e9}
  set hi {-1e9 -1e9}
  set pins [lmap ref [dict get $item region] {spare_pin $ref}]
  foreach pin $pins {
    lassign [arrival $pin] s f
    set lo [list [expr {min([lindex $lo 0], $s)}] [expr {min([lindex $lo 1], $f)}]]
    set hi [list [expr {max([lindex $hi 0], $s)}] [expr {max([lindex $hi 1], $f)}]]
  }
  dict set item lo $lo
  dict set item hi $hi
  dict set item target [mean_arrival $pins]
  return $item
}

# The shortest chain whose estimate lies inside a window of the region's arrivals at both corners; among those, the
# one nearest the region's mean. A chain has a buffer at least every 30 um.
proc spare_best_combo {combos model scale start item} {
  global spare_wire
  lassign $start fs ff
  lassign $scale ks kf
  lassign [dict get $item lo] ls lf
  lassign [dict get $item hi] hs hf
  lassign [dict get $item target] ts tf
  # the window: a quarter of the region's spread in from either end, at most 8 ps
  set ms [expr {min(8.0, 0.25 * ($hs - $ls))}]
  set mf [expr {min(8.0, 0.25 * ($hf - $lf))}]
  set ls [expr {$ls + $ms}]
  set hs [expr {$hs - $ms}]
  set lf [expr {$lf + $mf}]
  set hf [expr {$hf - $mf}]
  set distance [dict get $item distance]
  set best ""
  foreach combo $combos {
    set count [llength $combo]
    set spans [expr {max(1, $count - 1)}]
    if {$spans < $distance / 30.0} continue
    # wire as spans of d/spans, each k (d/spans)^2
    set es [expr {[lindex $spare_wire 0] * $distance * $distance / $spans}]
    set ef [expr {[lindex $spare_wire 1] * $distance * $distance / $spans}]
    foreach type $combo {
      lassign [dict get $model $type] ds df
      set es [expr {$es + $ds}]
      set ef [expr {$ef + $df}]
    }
    set es [expr {$fs + $ks * $es}]
    set ef [expr {$ff + $kf * $ef}]
    set outside [expr {max(0.0, $ls - $es, $es - $hs, $lf - $ef, $ef - $hf)}]
    set cost [expr {$outside + 0.4 * [llength $combo] + 0.01 * max(abs($es - $ts), abs($ef - $tf))}]
    if {$best eq "" || $cost < $best_cost} {
      set best $combo
      set best_cost $cost
      set best_estimate [list $es $ef]
    }
  }
  return [list $best $best_estimate $best_cost]
}

# Net of a pin reference, and how many clusters of a list hang on a net. Each further chain on a net costs 2 ps in
# the choice of taps: five chains on the net of the output register bank's clock gate made its port registers 7 ps
# later.
proc spare_net {ref} {
  return [[spare_pin $ref] getNet]
}

proc spare_tapped {items net} {
  set count 0
  foreach item $items {
    if {[spare_net [dict get $item tap]] eq $net} { incr count }
  }
  return $count
}

proc hang_spares {entries reach} {
  global spare_palette spare_macros spare_wire
  set block [ord::get_db_block]
  # 0.5 r c for the M5 clock wire, per um2, until the chains are measured
  set spare_wire {0.0019 0.0019}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spare_macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spare_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set roots {}
  foreach entry $entries { dict set roots [lindex $entry 1] 1 }
  set registers [dict create]
  set taps [dict create]
  foreach root [dict keys $roots] {
    set net [[$block findBTerm $root] getNet]
    set pins {}
    foreach n [tree_nets $net 1] { set pins [concat $pins [register_clock_pins $n]] }
    dict set registers $root [lmap pin $pins {spare_ref $pin}]
    set list {}
    foreach n [tree_nets $net 0] {
      foreach iterm [$n getITerms] { lappend list [spare_ref $iterm] }
    }
    dict set taps $root $list
  }
  estimate_parasitics -placement

  # A first model of a stage (ps at SS and FF), corrected from the timer after each round
  set model [dict create BUFx2_ASAP7_75t_SL {21.0 10.7} BUFx2_ASAP7_75t_L {20.5 10.0} BUFx2_ASAP7_75t_R {25.0 11.0}]
  set combos [spare_combos $spare_palette 16]

  set state {}
  foreach entry $entries {
    lassign $entry cluster root flops
    set first [lindex [spare_clock_pins $flops] 0]
    lassign [$first getAvgXY] -> x y
    set region {}
    foreach ref [dict get $registers $root] { if {[distance [spare_pin $ref] $first] <= 30.0} { lappend region $ref } }
    if {[llength $region] < 5} { error "$cluster: [llength $region] registers of $root within 30 um" }
    set item [spare_region [dict create cluster $cluster flops $flops region $region]]
    # per net, its pin nearest to the cluster that a straight chain reaches without crossing an SRAM
    set nearest [dict create]
    foreach tap [dict get $taps $root] {
      set pin [spare_pin $tap]
      set d [distance $pin $first]
      if {$d > $reach} continue
      set key [[$pin getNet] getName]
      if {[dict exists $nearest $key] && $d >= [lindex [dict get $nearest $key] 1]} continue
      lassign [$pin getAvgXY] -> tx ty
      set path [spare_path $tx $ty $x $y]
      if {$path eq ""} continue
      dict set nearest $key [list $tap $d $path]
    }
    if {![dict size $nearest]} { error "$cluster: no free-running net of $root within $reach um" }
    set cands [lrange [lsort -real -index 1 [dict values $nearest]] 0 39]
    set best ""
    foreach cand $cands {
      lassign $cand tap d path
      dict set item distance $d
      set start [arrival [spare_pin $tap]]
      lassign [spare_best_combo $combos $model {1.0 1.0} $start $item] combo estimate cost
      set cost [expr {$cost + 0.05 * $d + 2.0 * [spare_tapped $state [spare_net $tap]]}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $tap $combo $d $path]
        set best_cost $cost
      }
    }
    lassign $best tap combo d path
    dict set item cands $cands
    dict set item tap $tap
    dict set item path $path
    dict set item distance $d
    dict set item chain $combo
    dict set item cells [spare_chain_build $cluster $flops $tap $path $combo]
    lappend state $item
  }

  # Eight rounds, the last only measuring; taps may change in the first four. Each cluster ends on the chain
  # that came closest.
  set rounds 8
  for {set round 0} {$round <= $rounds} {incr round} {
    if {$round == $rounds} {
      set next {}
      set rebuilt 0
      foreach item $state {
        set kept [dict get $item best]
        if {[dict get $kept chain] ne [dict get $item chain] || [dict get $kept tap] ne [dict get $item tap]} {
          foreach key {tap path distance chain} { dict set item $key [dict get $kept $key] }
          dict set item cells [spare_chain_build [dict get $item cluster] [dict get $item flops] [dict get $item tap] \
            [dict get $item path] [dict get $item chain]]
          incr rebuilt
        }
        lappend next $item
      }
      set state $next
      puts "spare clocks: $rebuilt clusters back on their closest chain"
    }
    estimate_parasitics -placement
    set stages [dict create]
    set next {}
    set worst 0.0
    set buffers 0
    foreach item $state {
      set item [spare_region $item]
      set cells [lmap name [dict get $item cells] {$block findInst $name}]
      set inputs [lmap cell $cells {$cell findITerm A}]
      lappend inputs [lindex [spare_clock_pins [dict get $item flops]] 0]
      set start [arrival [spare_pin [dict get $item tap]]]
      dict set item start $start
      set got [arrival [lindex $inputs end]]
      dict set item got $got
      for {set i 0} {$i < [llength $cells]} {incr i} {
        dict lappend stages [[[lindex $cells $i] getMaster] getName] \
          [pair_minus [arrival [lindex $inputs [expr {$i + 1}]]] [arrival [lindex $inputs $i]]]
      }
      lassign $got gs gf
      lassign [dict get $item lo] ls lf
      lassign [dict get $item hi] hs hf
      set outside [expr {max(0.0, $ls - $gs, $gs - $hs, $lf - $gf, $gf - $hf)}]
      set worst [expr {max($worst, $outside)}]
      incr buffers [llength $cells]
      if {![dict exists $item best] || $outside <= [dict get $item best outside]} {
        dict set item best [dict create outside $outside tap [dict get $item tap] path [dict get $item path] \
          distance [dict get $item distance] chain [dict get $item chain]]
      }
      lappend next $item
    }
    set state $next
    puts [format "spare clocks, round %d: at most %.1f ps outside the region's arrivals, %d buffers" $round $worst $buffers]
    if {$round == $rounds} break
    if {$round == $rounds - 1} continue
    dict for {type list} $stages {
      set mid [expr {[llength $list] / 2}]
      dict set model $type [list [lindex [lsort -real [lmap p $list {lindex $p 0}]] $mid] \
        [lindex [lsort -real [lmap p $list {lindex $p 1}]] $mid]]
    }
    # the wire coefficient: what the chains took beyond their stages, over d^2/spans, for chains with long spans
    set ks {}
    set kf {}
    foreach item $state {
      set d [dict get $item distance]
      set n [expr {max(1, [llength [dict get $item chain]] - 1)}]
      if {$d / $n < 10.0} continue
      lassign [pair_minus [dict get $item got] [dict get $item start]] ts tf
      foreach type [dict get $item chain] {
        set ts [expr {$ts - [lindex [dict get $model $type] 0]}]
        set tf [expr {$tf - [lindex [dict get $model $type] 1]}]
      }
      lappend ks [expr {$ts * $n / $d / $d}]
      lappend kf [expr {$tf * $n / $d / $d}]
    }
    if {[llength $ks] >= 5} {
      set mid [expr {[llength $ks] / 2}]
      set spare_wire [list [expr {max(0.0, [lindex [lsort -real $ks] $mid])}] [expr {max(0.0, [lindex [lsort -real $kf] $mid])}]]
    }
    puts [format "spare clocks: wire %.4f and %.4f ps/um2 at SS and FF" {*}$spare_wire]
    # per cluster, what its chain took against the model, as a scale
    set next {}
    foreach item $state {
      set d [dict get $item distance]
      set spans [expr {max(1, [llength [dict get $item chain]] - 1)}]
      set ms [expr {[lindex $spare_wire 0] * $d * $d / $spans}]
      set mf [expr {[lindex $spare_wire 1] * $d * $d / $spans}]
      foreach type [dict get $item chain] {
        set ms [expr {$ms + [lindex [dict get $model $type] 0]}]
        set mf [expr {$mf + [lindex [dict get $model $type] 1]}]
      }
      lassign [pair_minus [dict get $item got] [dict get $item start]] ts tf
      set scale [list [expr {$ts / $ms}] [expr {$tf / $mf}]]
      lassign [spare_best_combo $combos $model $scale [dict get $item start] $item] combo estimate cost
      # A cluster that its tap cannot bring inside tries the other taps again, on the model alone
      if {$round < 4 && $cost - 0.4 * [llength $combo] > 5.0} {
        set here [dict get $item distance]
        foreach cand [dict get $item cands] {
          lassign $cand tap d path
          if {$tap eq [dict get $item tap]} continue
          dict set item distance $d
          lassign [spare_best_combo $combos $model {1.0 1.0} [arrival [spare_pin $tap]] $item] other - other_cost
          set other_cost [expr {$other_cost + 0.05 * $d + 2.0 * [spare_tapped $state [spare_net $tap]]}]
          if {$other_cost < $cost - 2.0} {
            set cost $other_cost
            set combo $other
            set here $d
            dict set item tap $tap
            dict set item path $path
          }
        }
        dict set item distance $here
        dict set item chain ""
      }
      if {$combo ne [dict get $item chain]} {
        dict set item chain $combo
        dict set item cells [spare_chain_build [dict get $item cluster] [dict get $item flops] [dict get $item tap] \
          [dict get $item path] $combo]
      }
      lappend next $item
    }
    set state $next
  }

  set lines {}
  set count 0
  foreach item $state {
    set chain [dict get $item chain]
    incr count [llength $chain]
    set mix {}
    foreach type $spare_palette {
      set n [llength [lsearch -all $chain $type]]
      if {$n} { lappend mix "$n [string map {_ASAP7_75t_ _} $type]" }
    }
    lassign [dict get $item got] s f
    lassign [dict get $item target] ts tf
    lassign [dict get $item lo] ls lf
    lassign [dict get $item hi] hs hf
    lappend lines [format "%s: %s from %s (%.0f um), %.1f ps (region %.1f to %.1f, mean %.1f) at SS, %.1f (%.1f to %.1f, mean %.1f) at FF" \
      [dict get $item cluster] [join $mix {, }] [lindex [dict get $item tap] 0] [dict get $item distance] \
      $s $ls $hs $ts $f $lf $hf $tf]
  }
  lappend lines "spare clocks: [llength $state] clusters, $count buffers"
  return $lines
}
