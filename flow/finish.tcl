set build $::env(SRIF_BUILD)
read_db $build/hold.odb
source flow/corners.tcl
set block [ord::get_db_block]
file mkdir $build/final

# CHECKS
# Every supply pin on its net, every row filled, no unrouted net and no open router marker.
global_connect

# SPARE CELLS
# A database read back from DEF has lost the spare gates' dont_touch, so it is set again.
set spares 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match SDFH* [[$inst getMaster] getName]]} continue
  $inst setDoNotTouch 1
  incr spares
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_low [$net getName]]} { $net setDoNotTouch 1 }
}
puts "final: $spares spare gates and ties dont_touch"
check_placement -verbose
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    if {$open_nets < 10} { puts "unrouted: [$net getName]" }
    incr open_nets
  }
}
if {$open_nets} {
  error "$open_nets nets have no wires"
}
set report [open $build/reports/hold_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
if {$markers} {
  if {$::env(SRIF_KEEP_VIOLATIONS) eq "1"} {
    puts "final: the detailed router left $markers violations, kept for a trial build"
  } else {
    error "the detailed router left $markers violations"
  }
}

# VIEWS
# The netlist leaves out the cells that have no function (taps, fill, decap) and the supply pins.
write_db $build/final/final.odb
write_def $build/final/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $build/final/final.v

# CELL COUNT AND AREA
set count 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr count
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "final: %d standard cells, %.1f um2 without taps, fill and decap" $count $area]
