# Run from the repository: GATE_BUILD=build/srif openroad -exit scripts/root_gates.tcl
set build $::env(GATE_BUILD)
read_db $build/final/final.odb
source flow/corners.tcl
set spef $build/final/srif_func.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints constraints/srif_func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Bus brackets in a flat name are escaped for the timer, and the database may hold them escaped already
proc sta_name {name} {
  if {[string first "\\" $name] >= 0} { return $name }
  return [string map {[ \\[ ] \\]} $name]
}

# Clock pins behind a gate, through the tree's buffers and inverters (registers, SRAMs and the next gates)
proc clock_sinks {iterm} {
  set sinks {}
  set net [$iterm getNet]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend sinks {*}[clock_sinks $output] }
      }
    } else {
      lappend sinks [sta_name [$inst getName]]/[[$load getMTerm] getName]
    }
  }
  return $sinks
}

# ROOT GATES
# The gates whose enables come from the synchronized commands, one a lane and one each for the reduction, the
# scalar unit and the data path. Setup at SS, against the gate's own clock arrival, which is earlier than that of
# the registers it feeds.
set gates {g_lane_gate[0].u_gate.u_icg g_lane_gate[1].u_gate.u_icg g_lane_gate[2].u_gate.u_icg
  g_lane_gate[3].u_gate.u_icg u_reduce_gate.u_icg u_scalar_gate.u_icg u_datapath_gate.u_icg}
foreach gate $gates {
  set escaped [sta_name $gate]
  set inst [[ord::get_db_block] findInst $escaped]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst $gate] }
  if {$inst eq "NULL"} { error "root gate $gate not found" }
  set enable [get_pins $escaped/ENA]
  set clock [get_pins $escaped/CLK]
  if {[llength $enable] != 1 || [llength $clock] != 1} { error "root gate $gate not found" }
  set ends [find_timing_paths -to $enable -path_delay max -scenes slow]
  if {![llength $ends]} { error "no setup path to $gate/ENA" }
  set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
  set gate_arrival [get_property $clock arrival_max_rise]
  set arrivals {}
  foreach pin [clock_sinks [$inst findITerm GCLK]] {
    lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
  }
  if {![llength $arrivals]} { error "no registers behind $gate" }
  set sum 0.0
  foreach arrival $arrivals { set sum [expr {$sum + $arrival}] }
  set mean [expr {$sum / [llength $arrivals]}]
  puts [format "root gate %s: enable setup slack %.1f ps at SS, gate clock %.1f ps, %d clock pins behind it at %.1f ps mean (%.1f to %.1f)" \
    $gate $slack $gate_arrival [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
