read_db build/srif/taps.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and a mesh of 1.6 um straps at 10 um per net on M8 and M9. Under every M9 strap runs an M7
# strap of its net, joined to every rail that it crosses by a via stack. The stack cannot go straight to M9,
# because a rail within 1 um of an M8 strap of either net gets no stack through M8.
# Each stack is one cut wide, on the routing tracks of M3 to M6. With the full width of the M7 strap (seven cuts)
# its M3 and M5 pads took 14 vertical tracks at every rail crossing, and two thirds of the router's M3 shorts lay
# within 0.6 um of the strap columns (runs/10-second-full-pass). One cut a level carries the 10 um of rail that a
# stack serves with well under a millivolt of drop.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.456 -pitch 10.0 -offset 3.028
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 1 -ongrid {M3 M4 M5 M6}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The M7 straps over each SRAM column reach its M4 supply pins through via stacks.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M7} -cut_pitch 0.078

pdngen

# V5 OF THE RAIL STACKS
# pdngen builds V5 with an M5 enclosure of 46 nm on both axes, wider than the 24 nm M5 track. Where a stack's V4
# and V5 stand on different rows of the M4 and M6 tracks, the M5 between them then bends (M5.AUX.3, 206 markers
# on the routed trial of the third pass). The kit's VIA56 keeps M5 at the track's width. Stacks over the SRAMs
# are left as built.
set block [ord::get_db_block]
set via56 [[ord::get_db_tech] findVia VIA56]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set swapped 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set rail_vias {}
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL" || ![string match via5_6_* [[$box getBlockVia] getName]]} continue
      lassign [$box getViaXY] x y
      set over_macro 0
      foreach macro $macro_boxes {
        if {$x >= [$macro xMin] && $x <= [$macro xMax] && $y >= [$macro yMin] && $y <= [$macro yMax]} { set over_macro 1 }
      }
      if {!$over_macro} { lappend rail_vias $box }
    }
    foreach box $rail_vias {
      lassign [$box getViaXY] x y
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $via56 $x $y $shape
      incr swapped
    }
  }
}
puts "rail stacks: $swapped V5 vias replaced by VIA56"
# M5 PATCHES OF THE RAIL STACKS
# Where a stack's V4 and V5 stand on different M4 and M6 track rows, pdngen joins them on M5 with a patch of the
# track's width and a second one 46 nm wide around V5, and the M5 bends where the two meet (M5.AUX.3, 204
# markers on the fourth pass's GDS). The wide patch is cut back to the track's width, which takes metal away
# and adds none.
set m5 [[ord::get_db_tech] findLayer M5]
set trimmed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set narrow {}
    set wide {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5} continue
      set width [expr {[$box xMax] - [$box xMin]}]
      if {$width == 24} { lappend narrow $box }
      if {$width == 46} { lappend wide $box }
    }
    foreach box $wide {
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach other $narrow {
        if {([$other xMin] + [$other xMax]) / 2 != $center} continue
        if {[$other yMax] != [$box yMin] && [$other yMin] != [$box yMax]} continue
        set shape [$box getWireShapeType]
        set y1 [$box yMin]
        set y2 [$box yMax]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $m5 [expr {$center - 12}] $y1 [expr {$center + 12}] $y2 $shape
        incr trimmed
        break
      }
    }
  }
}
puts "rail stacks: $trimmed M5 patches cut to the track's width"

write_db build/srif/pdn.odb
