set build $::env(SRIF_BUILD)
set out $build/hold
file mkdir $out
read_db $build/eco.odb
source flow/corners.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# EXTRACTED PARASITICS
# The ECO stage's swaps keep every wire, so its SPEF stands.
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}
set ::clock_tree_built 1
read_constraints constraints/srif_func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}

# SHIFT-MODE HOLD RELATIONS
# As in the ECO stage: scan_en switches against both clocks and the resets get their hold relation back.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 -add_delay [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports {rst_n cfg_rst_n}]
slack_summary "hold eco: start"

# DELAY CELLS
# Endpoints that the swaps left under the margin get a delay cell in front of the capturing pin. The new nets have
# no parasitics in this session, so the cell is timed with its pin loads only, which reads hold low and setup high.
# A cell that gives too little is swapped for a longer one, and a second goes in series where the longest is short.
set hold_margin 7.5
set setup_floor 20.0
set delay_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set flavour R
unset_dont_use [get_lib_cells [lmap cell $delay_cells {expr {"*/${cell}_*"}}]]
proc endpoint_slack {pin delay scene} {
  set worst 1e9
  foreach path_end [find_timing_paths -to $pin -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}

# Path objects do not outlive a netlist edit, so the endpoints are kept by name.
set ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_margin] {
  lappend ends [list [get_full_name [[$path_end path] pin]] [sta::time_sta_ui [$path_end slack]]]
}
set changed {}
set added 0
foreach entry $ends {
  lassign $entry name before
  if {[llength [get_ports -quiet $name]]} {
    puts "hold eco: $name is a port, left as it is"
    continue
  }
  if {![llength [get_pins -quiet $name]]} {
    error "endpoint $name not found"
  }
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set box [[$iterm getInst] getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  set chain {}
  while {[llength $chain] < 2} {
    set old_net [[$iterm getNet] getName]
    insert_buffer -load_pins [get_pins $name] -buffer_cell [lindex $delay_cells 0]_ASAP7_75t_$flavour \
      -location $location -buffer_name hold_eco_$added -net_name hold_eco_net_$added
    incr added
    # The command appends a number to both names, so the new cell is found as the driver of the pin's net.
    set new_net [$iterm getNet]
    set inst [[$new_net getFirstOutput] getInst]
    set cell [$inst getName]
    lappend chain $cell
    dict set changed $old_net 1
    dict set changed [$new_net getName] 1
    foreach size $delay_cells {
      $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour]
      if {[endpoint_slack [get_pins $name] min fast] >= $hold_margin} break
    }
    if {[endpoint_slack [get_pins $name] min fast] >= $hold_margin} break
  }
  set hold [endpoint_slack [get_pins $name] min fast]
  set setup [endpoint_slack [get_pins $name] max slow]
  puts [format "hold eco: %s %.1f to %.1f ps at FF, setup at SS %.1f ps, %s" $name $before $hold $setup \
    [join [lmap cell $chain {[[$block findInst $cell] getMaster] getName}] " and "]]
  if {$hold < $hold_margin || $setup < $setup_floor} {
    error "$name cannot be mended by delay cells: hold $hold ps, setup $setup ps"
  }
}
slack_summary "hold eco: $added delay cells"

# PLACEMENT
# Fill comes out, every other cell is locked, the new cells are legalized, and fill goes back in.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[string match hold_eco_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set fill {}
foreach vt {L R SL} {
  lappend fill FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill
check_placement -verbose
global_connect

# OUTPUTS FOR THE ROUTING STEP
# The edited database as DEF, and the nets whose pins changed.
write_db $out/placed.odb
write_def $out/placed.def
set stream [open $out/changed_nets.txt w]
foreach name [dict keys $changed] {
  puts $stream $name
}
close $stream
puts "hold eco: [dict size $changed] changed nets"
