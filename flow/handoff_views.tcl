set final $::env(SRIF_HANDOFF_FROM)
set out $::env(SRIF_HANDOFF)
read_db $final/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLISTS
# The netlist without supplies leaves out the cells that have no function (taps, fill, decap), as the final netlist
# does. The one with supplies keeps every cell, because LVS against the GDS needs them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/srif.v
write_verilog -include_pwr_gnd $out/srif_pg.v

# ABSTRACT
# The bloated abstract covers every layer that the block uses, implants and M8 and M9 too, and names only the M9
# straps as supply pins. The copy keeps the cover on M1 to M7, where signals route, and gives the supply pins from
# the database's M8 and M9 straps, which are the block's supply pins in the integration notes.
set raw $out/srif.lef.raw
write_abstract_lef -bloat_occupied_layers $raw

proc strap_rects {net layer} {
  global block dbu
  set rects {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {![llength $rects]} {
    error "$net has no straps on $layer"
  }
  return $rects
}

set supply_pins {}
foreach {net use} {VDD POWER VSS GROUND} {
  lappend supply_pins "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
  foreach layer {M8 M9} {
    lappend supply_pins "      LAYER $layer ;" {*}[strap_rects $net $layer]
  }
  lappend supply_pins "    END" "  END $net"
}

set covered {M1 M2 M3 M4 M5 M6 M7}
set lines {}
set section macro
set in [open $raw]
foreach line [split [read $in] \n] {
  switch -regexp -matchvar match -- $line {
    {^  PIN (VDD|VSS)$} { set section supply; continue }
    {^  OBS$} {
      lappend lines {*}$supply_pins $line
      set section obstruction
      continue
    }
    {^    LAYER (\S+) ;$} {
      if {$section eq "obstruction"} { set layer [lindex $match 1] }
    }
    {^  END (VDD|VSS)$} { set section macro; continue }
    {^  END$} { set section macro }
  }
  if {$section eq "supply"} continue
  if {$section eq "obstruction" && [string match "    *" $line] && $layer ni $covered} continue
  lappend lines $line
}
close $in
if {$section ne "macro" || [lsearch -exact $lines "  OBS"] < 0} {
  error "$raw has no obstruction section or ends inside one"
}
set lef [open $out/srif.lef w]
puts -nonewline $lef [join $lines \n]
close $lef
file delete $raw
