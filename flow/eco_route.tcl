set kit $::env(FLOW_HOME)/platforms/asap7
set out $::env(ECO_OUT)
set_thread_count $::env(SRIF_THREADS)

# VIEWS
# The session starts from the DEF, because reading the routed .odb here crashed.
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x128.lef
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

set changed {}
set list [open $::env(ECO_NETS)]
foreach name [split [string trim [read $list]] \n] {
  set name [string trim $name]
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "changed net $name is not in the design" }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { error "changed net $name is a supply or special net" }
  dict set changed $name $net
}
close $list
if {![dict size $changed]} { error "no changed nets in $::env(ECO_NETS)" }

# Every pin of a changed net must touch one piece of its wiring. Pins and wires are compared as rectangles on
# each layer, and a via joins the two layers that it spans.
proc net_pieces {net} {
  set rects {}
  set pins {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set item [$shape cget -shape]
        if {[$item isVia]} {
          set group [llength $rects]
          set point [$shape cget -point]
          set via [$item getTechVia]
          if {$via eq "NULL"} { set via [$item getVia] }
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] eq "CUT"} continue
            lappend rects [list [$layer getName] [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
              [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}] $group]
          }
        } else {
          set box [$item getBox]
          lappend rects [list [[$item getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [llength $rects]]
        }
      }
    }
  }
  foreach iterm [$net getITerms] {
    set transform [[$iterm getInst] getTransform]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set low [odb::new_Point [$box xMin] [$box yMin]]
        set high [odb::new_Point [$box xMax] [$box yMax]]
        $transform apply $low
        $transform apply $high
        lassign [lsort -integer [list [$low getX] [$high getX]]] x1 x2
        lassign [lsort -integer [list [$low getY] [$high getY]]] y1 y2
        lappend pins [list [[$box getTechLayer] getName] $x1 $y1 $x2 $y2 $name]
      }
    }
  }
  return [list $rects $pins]
}
proc open_pins {net} {
  lassign [net_pieces $net] rects pins
  if {![llength $rects]} { return [lsort -unique [lmap pin $pins {lindex $pin 5}]] }
  set parent {}
  foreach rect $rects { dict set parent [lindex $rect 5] [lindex $rect 5] }
  set find {{parent key} {
    while {[dict get $parent $key] ne $key} { set key [dict get $parent $key] }
    return $key
  }}
  set count [llength $rects]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $rects $i] layer x1 y1 x2 y2 group
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $rects $j] other u1 v1 u2 v2 group2
      if {$layer ne $other || $u1 > $x2 || $u2 < $x1 || $v1 > $y2 || $v2 < $y1} continue
      set root [apply $find $parent $group]
      set root2 [apply $find $parent $group2]
      if {$root ne $root2} { dict set parent $root $root2 }
    }
  }
  set roots [lsort -unique [lmap rect $rects {apply $find $parent [lindex $rect 5]}]]
  if {[llength $roots] > 1} { return [list "wiring in [llength $roots] pieces"] }
  set touched {}
  foreach pin $pins {
    lassign $pin layer x1 y1 x2 y2 name
    foreach rect $rects {
      lassign $rect other u1 v1 u2 v2
      if {$layer eq $other && $u1 <= $x2 && $u2 >= $x1 && $v1 <= $y2 && $v2 >= $y1} {
        dict set touched $name 1
        break
      }
    }
  }
  set open {}
  foreach pin $pins {
    set name [lindex $pin 5]
    if {![dict exists $touched $name] && $name ni $open} { lappend open $name }
  }
  return $open
}
proc check_changed_nets {changed} {
  set failed 0
  dict for {name net} $changed {
    set open [open_pins $net]
    if {[llength $open]} {
      puts "eco route: $name open at [join [lrange $open 0 4] {, }]"
      incr failed
    }
  }
  puts "eco route: [expr {[dict size $changed] - $failed}] of [dict size $changed] changed nets connected"
  return $failed
}

if {$::env(ECO_STEP) eq "load"} {
  # READ BACK
  # The spliced DEF becomes the database. Its changed nets are checked for opens and antennas, and the DEF is
  # written again from the database, so that the kept wires are compared after the round trip.
  if {[check_changed_nets $changed]} { error "changed nets are not connected" }
  set violations 0
  dict for {name net} $changed {
    if {[check_antennas -net $name]} { incr violations }
  }
  puts "eco route: $violations changed nets with antenna violations"
  if {$violations} { error "antenna violations on changed nets" }

  # The router's own checker misses some spacing to special wires, so every changed net is checked again here,
  # with every net a normal one, in a window 2 um around its cells. A marker on a changed net goes to the keep-out
  # file for the next round. Markers between unchanged nets are counted but were there before.
  set near_changed 0
  set others 0
  set index 0
  set seen {}
  set keepouts [open $::env(ECO_KEEPOUTS) a]
  file mkdir $out/drc
  dict for {name net} $changed {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set report $out/drc/window_[incr index].rpt
    drt::check_drc -output_file $report -box [list [expr {[tcl::mathfunc::min {*}$xs] - 2000}] \
      [expr {[tcl::mathfunc::min {*}$ys] - 2000}] [expr {[tcl::mathfunc::max {*}$xs] + 2000}] [expr {[tcl::mathfunc::max {*}$ys] + 2000}]]
    set file [open $report]
    set pattern {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)$}
    foreach {-> type sources box} [regexp -all -inline -line $pattern [read $file]] {
      if {[dict exists $seen "$type $sources $box"]} continue
      dict set seen "$type $sources $box" 1
      set hit 0
      set sources [split [string trim $sources] " "]
      foreach source $sources {
        if {[dict exists $changed [string range $source 4 end]]} { set hit 1 }
      }
      if {$hit} {
        puts "eco route: $type between [join $sources { and }] at $box"
        if {![regexp {\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)} $box -> x1 y1 x2 y2 layer]} {
          error "unparsed marker box $box"
        }
        # A min-width or end-of-line marker sits on a short jog that the router patched. Kept out at its own size,
        # the jog moved one track a round on the first ECO level, so it is kept out 40 nm around.
        set dbu [$block getDbUnitsPerMicron]
        set grow [expr {[string match "Corner Spacing" $type] ? 2 : 40}]
        puts $keepouts [format "%s %d %d %d %d" $layer [expr {round($x1 * $dbu) - $grow}] \
          [expr {round($y1 * $dbu) - $grow}] [expr {round($x2 * $dbu) + $grow}] [expr {round($y2 * $dbu) + $grow}]]
        incr near_changed
      } else {
        incr others
      }
    }
    close $file
  }
  close $keepouts
  puts "eco route: $near_changed markers on changed nets, $others between other nets, in windows around the changed nets"
  if {$near_changed} { error "$near_changed markers on changed nets" }
  write_db $out/final.odb
  write_def $out/final.def
  exit
}

# HELD NETS
# Every net that did not change becomes special, its wiring rewritten as special wires of the same shapes. Both
# routers then see it as a fixed obstacle, and the detailed router needs no guide for it. As a normal net without
# a guide it cannot be ripped up, and on the fifth pass that left 1,976 markers that never cleared.

# The wire path iterator leaves out the router's patches (RECT in the DEF), so they are read from the DEF text.
set patches {}
set def [open $::env(ECO_DEF)]
while {[gets $def line] >= 0} {
  if {[string match "NETS *" $line]} break
}
set name ""
while {[gets $def line] >= 0} {
  if {[string match "    - *" $line]} {
    set name [lindex [split [string range $line 6 end] " "] 0]
  } elseif {[string first RECT $line] >= 0} {
    if {![regexp {(M\d+) (?:TAPER )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y x1 y1 x2 y2]} {
      error "unparsed patch of $name: $line"
    }
    dict lappend patches $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  } elseif {$line eq "END NETS"} {
    break
  }
}
close $def
set tech [ord::get_db_tech]

set held 0
set shapes 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { error "held net [$net getName] has no wires" }
    $net setSpecial
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set item [$shape cget -shape]
      if {[$item isVia]} {
        set point [$shape cget -point]
        set via [$item getTechVia]
        if {$via eq "NULL"} { set via [$item getVia] }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        set box [$item getBox]
        odb::dbSBox_create $swire [$item getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
  }
  if {[dict exists $patches [$net getName]]} {
    foreach patch [dict get $patches [$net getName]] {
      lassign $patch layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: $held nets held as $shapes special shapes, [dict size $changed] changed nets"

dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# KEEP-OUTS
# The detailed router does not check the corner-to-corner spacing of M2 and M3 (20 nm) against special wires,
# and on the first full trial 7 new wires came closer than that to held ones. The read-back step writes each such
# marker, grown by 2 nm, to the keep-out file, and the next round places it as an obstruction in this session only,
# so that the ordinary spacing of 18 nm keeps the new wire away from the held corner.
set keepouts 0
if {[file exists $::env(ECO_KEEPOUTS)]} {
  set file [open $::env(ECO_KEEPOUTS)]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    lassign $line layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
    incr keepouts
  }
  close $file
}
puts "eco route: $keepouts keep-outs"

# GLOBAL AND DETAILED ROUTE
global_route -congestion_report_file $out/congestion.rpt -verbose
detailed_route -output_drc $out/drc.rpt -verbose 1
set report [open $out/drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "eco route: detailed router ended with $markers violations"
if {$markers} { error "the detailed router left $markers violations" }
if {[check_changed_nets $changed]} { error "changed nets are not connected" }

write_def $out/routed.def
