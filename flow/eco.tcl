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

# ECO ON THE ROUTED BLOCK
# Hold, slew and setup are repaired once more on extracted parasitics of the routed block, then only the nets
# that the repair touched are routed again. On global-route wires the block met hold with 5 ps of margin, but
# sign-off's extraction of an earlier routed trial found hold misses of up to 17 ps at FF on scan-input paths and
# slew up to 384 ps at SS (limit 320 ps).

# EXTRACTED PARASITICS
# The kit has one set of extraction rules, read at both corners, and again after the SDC (see route_timing.tcl).
define_process_corner -ext_model_index 0 X
proc read_parasitics {} {
  global build kit
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $build/eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/eco.spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_constraints constraints/srif_func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}
slack_summary "routed, extracted"

# SNAPSHOT
# For each signal net, its pins with their cells' masters and places. A net whose snapshot changes loses its wires.
proc net_snapshot {block} {
  set snapshot {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]:[$inst getLocation]:[$inst getOrient]"
    }
    dict set snapshot [$net getName] [lsort $pins]
  }
  return $snapshot
}
proc inst_snapshot {block} {
  set snapshot {}
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [[$inst getMaster] getName]
  }
  return $snapshot
}

remove_fillers
set nets_before [net_snapshot $block]
set insts_before [inst_snapshot $block]

# REPAIR
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5
slack_summary "functional mode repaired"
# Shift-mode hold relations, as in route.tcl, for this repair only.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 -add_delay [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports {rst_n cfg_rst_n}]
slack_summary "shift-mode hold relations added"
repair_timing -hold -hold_margin 5
slack_summary "shift-mode hold repaired"

# PLACEMENT OF NEW AND RESIZED CELLS
# Cells that the repair left as they were stay where they are; new and resized cells are legalized around them.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    incr moved
  }
}
puts "eco: $moved new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# WIRES OF CHANGED NETS
set nets_after [net_snapshot $block]
set changed 0
set rerouted [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_after $name]} continue
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [dict get $nets_after $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr changed
  dict set rerouted $name 1
}
puts "eco: $changed nets to route again"
global_route -end_incremental

# The router takes every net with a guide as a net to route. With the guides of the whole block in place, its
# first pass laid new wires over the old ones (1.9 million markers), so only the nets that lost their wires keep
# their guides.
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $rerouted [$net getName]]} { $net clearGuides }
}
file mkdir $build/reports
if {$changed} {
  detailed_route \
    -output_drc $build/reports/eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
} else {
  file copy -force $build/reports/route_drc.rpt $build/reports/eco_drc.rpt
}
check_antennas -report_file $build/reports/eco_antennas.rpt

# FILL
set fill {}
foreach vt {L R SL} {
  lappend fill FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill
check_placement -verbose
global_connect

write_db $build/eco.odb
