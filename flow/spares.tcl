set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set strip_width [expr {($core_right - $core_left) / 4}]

# CLUSTER CONTENTS
# Each cluster serves a small register or control fix. AO22 stands in for the two-input mux, which the kit lacks.
set spare_gates {
  INVx2 4  BUFx2 2  NAND2x1 3  NOR2x1 3  AOI21x1 2  OAI21x1 2  XOR2x1 1  AO22x1 2
}
set spare_flops 2
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop_master [$inst getMaster]
    break
  }
}
set flavour [lindex [split [$flop_master getName] _] end]
set db [ord::get_db]
proc master {name} {
  global db flavour
  set found [$db findMaster ${name}_ASAP7_75t_$flavour]
  if {$found eq "NULL"} { error "no master ${name}_ASAP7_75t_$flavour" }
  return $found
}

# REGIONS
# SRAM columns by strip, and the centre band between the two SRAM rows
set sram_left {}
set band_bottom $core_bottom
set band_top $core_top
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set strip [expr {int((double([$box xMin]) / $dbu - $core_left) / $strip_width)}]
  dict set sram_left $strip [expr {double([$box xMin]) / $dbu}]
  set middle [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]
  if {$middle < 0.5 * ($core_bottom + $core_top)} {
    set band_bottom [expr {max($band_bottom, double([$box yMax]) / $dbu)}]
  } else {
    set band_top [expr {min($band_top, double([$box yMin]) / $dbu)}]
  }
}
if {[dict size $sram_left] != 4 || $band_top <= $band_bottom} {
  error "SRAM columns or centre band not found"
}

# Centre of the register bridge's cells
set bridge_x 0.0
set bridge_cells 0
foreach inst [$block getInsts] {
  if {![string match u_regs.* [$inst getName]]} continue
  set box [$inst getBBox]
  set bridge_x [expr {$bridge_x + 0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
  incr bridge_cells
}
if {$bridge_cells == 0} {
  error "no register bridge cells found"
}
set bridge_x [expr {$bridge_x / $bridge_cells}]

# CLUSTER SITES
# Nine along each lane channel, three across the band under each SRAM column, eight at the north edge beside
# the register bridge: four in clk and four in cfg_clk.
set sites {}
for {set strip 0} {$strip < 4} {incr strip} {
  set left [expr {$core_left + $strip * $strip_width}]
  set x [expr {0.5 * ($left + [dict get $sram_left $strip])}]
  for {set level 0} {$level < 9} {incr level} {
    set y [expr {$core_bottom + ($level + 0.5) * ($core_top - $core_bottom) / 9}]
    lappend sites [list lane${strip}_$level $x $y clk]
  }
  set x [expr {0.5 * ([dict get $sram_left $strip] + $left + $strip_width)}]
  for {set level 0} {$level < 3} {incr level} {
    set y [expr {$band_bottom + ($level + 0.5) * ($band_top - $band_bottom) / 3}]
    lappend sites [list band${strip}_$level $x $y clk]
  }
}
for {set index 0} {$index < 8} {incr index} {
  set x [expr {$bridge_x + (($index % 4) - 1.5) * 6.0}]
  set y [expr {$core_top - 2.0 - ($index / 4) * 5.0}]
  lappend sites [list north$index $x $y [expr {$index % 2 ? "cfg_clk" : "clk"}]]
}

# SCAN ENABLE
# A spare flop takes its scan enable from the nearest flop of its domain, whose net is a leaf of the buffered
# scan_en tree.
proc nearest_scan_enable {x y clock} {
  global block dbu flop_sources
  set best ""
  set best_distance 0.0
  foreach {inst source} $flop_sources {
    if {$source ne $clock} continue
    set box [$inst getBBox]
    set distance [expr {abs(0.5 * ([$box xMin] + [$box xMax]) / $dbu - $x) + abs(0.5 * ([$box yMin] + [$box yMax]) / $dbu - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [[$best findITerm SE] getNet]
}
set flop_sources {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set source [expr {$net ne "NULL" && [$net getName] in {clk cfg_clk} ? [$net getName] : "clk"}]
  lappend flop_sources $inst $source
}

# SPARE CELLS
# Inputs go to the cluster's tie cell and outputs stay open. Gates, tie cells and tie nets are dont_touch, so that
# no repair removes or resizes them. Flops are left free because the tree builder stops on a dont_touch sink.
# Their clock pins hang on the free-running root net of their domain, and scan stitching connects their scan
# inputs when it takes them into the chains.
proc put_at {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
set counts [dict create]
set untouchable {}
foreach site $sites {
  lassign $site region x y clock
  set prefix spare_$region
  set tie [odb::dbInst_create $block [master TIELOx1] ${prefix}_tie]
  put_at $tie $x $y
  set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
  [$tie findITerm L] connect $tie_net
  dict incr counts TIELOx1

  set offset 0.3
  foreach {type count} $spare_gates {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [master $type] ${prefix}_[string tolower $type]_$index]
      put_at $inst [expr {$x + $offset}] $y
      set offset [expr {$offset + 0.6}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
      }
      lappend untouchable $inst
      dict incr counts $type
    }
  }

  set clock_net [[$block findBTerm $clock] getNet]
  set scan_enable [nearest_scan_enable $x $y $clock]
  for {set index 0} {$index < $spare_flops} {incr index} {
    set inst [odb::dbInst_create $block $flop_master ${prefix}_flop_$index]
    put_at $inst [expr {$x - 1.5 - 1.5 * $index}] [expr {$y + 0.27}]
    [$inst findITerm D] connect $tie_net
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm CLK] connect $clock_net
    dict incr counts "SDFHx1 $clock"
  }
  lappend untouchable $tie $tie_net
}
global_connect
foreach object $untouchable {
  $object setDoNotTouch 1
}

set area 0.0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts "spares: [llength $sites] clusters, [join [lmap {type count} $counts {expr {"$count $type"}}] {, }], [format %.1f $area] um2"
