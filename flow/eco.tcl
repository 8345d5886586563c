set build $::env(SRIF_BUILD)
read_db $build/route.odb
source flow/corners.tcl
set block [ord::get_db_block]

# TRIAL BUILD
# In a trial build (SRIF_ROUTER_PASSES set, flow/back.mk) the stage passes the routed database on unchanged.
if {$::env(SRIF_ROUTER_PASSES) ne ""} {
  file copy -force $build/reports/route_drc.rpt $build/reports/eco_drc.rpt
  write_db $build/eco.odb
  puts "eco: trial build, routed database passed on without repair"
  exit
}

# HOLD ECO ON THE ROUTED BLOCK
# The last hold misses are mended by threshold-voltage swaps on their data paths, which keep every footprint and
# wire. An ECO with hold buffers needs the router once more, and its first pass over the whole routed block went
# to 1.9 million markers and 46 GB, with all guides or with only those of the 89 changed nets.

# EXTRACTED PARASITICS
# Extraction re-encodes the routed wires and drops the router's patches (184,815 on the fourth pass, among them
# the M2 end caps of stacked V1 and V2, which the deck wants), so it runs in a session of its own and this one
# reads its SPEF. It is read at both corners, and again after the SDC (see route_timing.tcl).
exec openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}
set ::clock_tree_built 1
read_constraints constraints/srif_func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}
slack_summary "routed, extracted"

# SHIFT-MODE HOLD RELATIONS
# As in the route stage, without its extra port margin: scan_en switches against both clocks and the resets
# get their hold relation back.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 -add_delay [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports {rst_n cfg_rst_n}]
slack_summary "shift-mode hold relations added"

# SWAPS
# Data-path cells of each endpoint under the margin, the launching and capturing registers included, go to RVT,
# the slowest flavour. The RVT scan flop also has the shorter hold time (1.2 against 4.3 ps at FF). A round that
# costs setup at the slow corner is undone.
proc data_path_cells {path_end} {
  set pins [[$path_end path] pins]
  set cells {}
  set capture [[lindex $pins 0] instance]
  if {$capture ne "NULL" && [get_full_name $capture] ne ""} { lappend cells [get_full_name $capture] }
  foreach pin [lrange $pins 1 end] {
    set inst [$pin instance]
    if {$inst eq "NULL"} break
    set name [get_full_name $inst]
    if {$name eq ""} break
    if {[lsearch -exact $cells $name] < 0} { lappend cells $name }
    if {[regexp {^(SDF|DFF)} [get_property $inst ref_name]]} break
  }
  return $cells
}

proc swap_to_rvt {names} {
  set block [ord::get_db_block]
  set swapped {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem]} continue
    set rvt [[ord::get_db] findMaster ${stem}R]
    if {$rvt eq "NULL"} continue
    $inst swapMaster $rvt
    lappend swapped [list $inst $master]
  }
  return $swapped
}

# Sign-off read the last misses 1.2 ps worse than this session did.
set hold_margin 4.0
set total 0
for {set round 1} {$round <= 6} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin]
  if {![llength $ends]} break
  set names {}
  foreach path_end $ends {
    foreach name [data_path_cells $path_end] {
      if {[lsearch -exact $names $name] < 0} { lappend names $name }
    }
  }
  set setup_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  set swapped [swap_to_rvt $names]
  if {![llength $swapped]} break
  set setup_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  if {$setup_after < 0 && $setup_after < $setup_before} {
    foreach entry $swapped {
      lassign $entry inst master
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    puts "eco: round $round undone, setup at SS would fall to [format %.1f $setup_after] ps"
    break
  }
  incr total [llength $swapped]
  slack_summary "eco: round $round, [llength $ends] endpoints, [llength $swapped] cells to RVT"
}
puts "eco: $total cells swapped to RVT"

# Footprints and signal wires are unchanged, so the router's report stands.
file copy -force $build/reports/route_drc.rpt $build/reports/eco_drc.rpt
write_db $build/eco.odb
