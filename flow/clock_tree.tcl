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
