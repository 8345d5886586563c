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
# The last hold misses are mended by threshold-voltage swaps, on their data paths and then on their capture
# clocks, which keep every footprint and wire.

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

# PORT WINDOW
# Sign-off holds the registers at ports to within 5% of the period (62.5 ps for clk) of the mean clock arrival at
# every corner. A port register that the tree left more than 56 ps away gets a faster clock path if it is late and
# a slower one if it is early: its leaf driver goes to SLVT or RVT, then the driver above it, while fewer than 200
# registers hang below that driver. The swaps keep footprints and wires.
source flow/clock_tree.tcl
proc registers_below {inst limit} {
  set count 0
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
  foreach net [tree_nets [$output getNet] 1] {
    incr count [llength [register_clock_pins $net]]
    if {$count >= $limit} break
  }
  return $count
}
proc swap_flavour {inst suffix} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem flavour]} { return "" }
  if {$flavour eq $suffix} { return "" }
  if {$suffix eq "R" && $flavour eq "SL"} { set suffix L }
  set other [[ord::get_db] findMaster ${stem}$suffix]
  if {$other eq "NULL"} { return "" }
  $inst swapMaster $other
  return "$master to [$other getName]"
}
set window_bar 56.0
set port_names [port_registers]
set chosen {}
foreach name $port_names { dict set chosen $name 1 }
set clock_pins {}
foreach net [tree_nets [[$block findBTerm clk] getNet] 1] {
  lappend clock_pins {*}[register_clock_pins $net]
}
set port_pins {}
foreach pin $clock_pins {
  if {[dict exists $chosen [[$pin getInst] getName]]} { lappend port_pins $pin }
}
puts [check_port_window clk $port_names 62.5]
set level {}
for {set round 1} {$round <= 4} {incr round} {
  set mean [mean_arrival $clock_pins]
  set swaps 0
  foreach pin $port_pins {
    if {[pair_error [arrival $pin] $mean] <= $window_bar} continue
    lassign [pair_minus [arrival $pin] $mean] late early
    set suffix [expr {abs($late) >= abs($early) ? ($late > 0 ? "SL" : "R") : ($early > 0 ? "SL" : "R")}]
    set name [pin_name $pin]
    set depth [expr {[dict exists $level $name] ? [dict get $level $name] : 0}]
    set net [$pin getNet]
    for {set step 0} {$step < $depth} {incr step} {
      set input [driver_input $net]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    dict set level $name [expr {$depth + 1}]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[registers_below $inst 200] >= 200} continue
    set swap [swap_flavour $inst $suffix]
    if {$swap ne ""} {
      puts "eco: port window, $name [format "%+.1f/%+.1f" $late $early] ps, [$inst getName] $swap"
      incr swaps
    }
  }
  if {!$swaps} break
}
puts [check_port_window clk $port_names 62.5]
slack_summary "eco: port window"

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

# The block keeps 6 ps of hold at sign-off for flat chip timing, and sign-off read the last misses 1.2 ps worse
# than this session did.
set hold_margin 7.5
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

# CAPTURE CLOCKS
# Where the data path is RVT already (a direct scan link, say), an endpoint can still gain hold from an earlier
# capture clock. The nearest driver above the capturing register or SRAM that is not yet SLVT goes to SLVT, up to
# three levels up the tree. The other registers below that driver move with it, so a swap that leaves the worst
# hold at FF lower than before it, the worst setup at SS under 20 ps, or a port register outside the port
# window's 56 ps, is undone. A hold buffer would need the router again, and its pass over the routed block did not converge
# (runs/14-fifth-pass).
proc worst_slack {scene delay} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $delay]]
}
proc port_window_worst {clock_pins port_pins} {
  set mean [mean_arrival $clock_pins]
  set worst 0.0
  foreach pin $port_pins {
    set worst [expr {max($worst, [pair_error [arrival $pin] $mean])}]
  }
  return $worst
}
proc clock_driver_to_swap {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} { set clock [$inst findITerm clk] }
  if {$clock eq "NULL"} { return "NULL" }
  set net [$clock getNet]
  for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "NULL" }
    set cell [$driver getInst]
    if {![string match *_SL [[$cell getMaster] getName]]} { return $cell }
    set input [driver_input $net]
    if {$input eq "NULL"} { return "NULL" }
    set net [$input getNet]
  }
  return "NULL"
}
set clock_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin]
  if {![llength $ends]} break
  set drivers {}
  foreach path_end $ends {
    set cell [clock_driver_to_swap [[sta::sta_to_db_pin [[$path_end path] pin]] getInst]]
    if {$cell ne "NULL"} { dict set drivers [$cell getName] $cell }
  }
  set kept 0
  dict for {name cell} $drivers {
    set hold_before [worst_slack fast min]
    set setup_before [worst_slack slow max]
    set master [[$cell getMaster] getName]
    set swap [swap_flavour $cell SL]
    if {$swap eq ""} continue
    if {[worst_slack fast min] < $hold_before || [worst_slack slow max] < min($setup_before, 20.0) ||
        [port_window_worst $clock_pins $port_pins] > $window_bar} {
      $cell swapMaster [[ord::get_db] findMaster $master]
      continue
    }
    puts "eco: capture clock, $name $swap"
    incr kept
  }
  incr clock_swaps $kept
  slack_summary "eco: capture clocks, round $round, $kept drivers to SLVT"
  if {!$kept} break
}
foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin] {
  puts "eco: under the margin, [get_full_name [[$path_end path] pin]] [format %.1f [sta::time_sta_ui [$path_end slack]]] ps"
}

# Footprints and signal wires are unchanged, so the router's report stands.
file copy -force $build/reports/route_drc.rpt $build/reports/eco_drc.rpt
write_db $build/eco.odb
