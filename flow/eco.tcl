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

# SPARE FLOP CLOCKS
# The tree stage chose each spare cluster's buffer chain on placement estimates, and on global-route wires one
# cluster still lay 15.5 ps outside its region's arrivals at SS (runs/18-spare-clock-chains). Where extraction puts
# a spare flop more than 2 ps outside the arrivals of its clock's registers within 30 um at either corner, the
# chain's buffers change Vt, which keeps footprints and wires: RVT adds more delay at SS for the same at FF. The
# counts of each Vt come from the stage delays measured on all chains, over three rounds, and each cluster keeps
# the chain that came closest. Spare flops sit on the scan chains, so a cluster whose swaps lower the worst hold at
# FF below the margin, or the worst setup at SS below 20 ps, goes back.
proc spare_flavour {master} {
  regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour
  return $flavour
}
# Each flop's arrival and its region's ends, at SS and FF
proc spare_bounds {item} {
  set bounds {}
  foreach pin [dict get $item pins] region [dict get $item regions] {
    set ss [lmap ref $region {lindex [arrival $ref] 0}]
    set fs [lmap ref $region {lindex [arrival $ref] 1}]
    lappend bounds [list {*}[arrival $pin] [tcl::mathfunc::min {*}$ss] [tcl::mathfunc::max {*}$ss] \
      [tcl::mathfunc::min {*}$fs] [tcl::mathfunc::max {*}$fs]]
  }
  return $bounds
}
# How far the flops, moved by delta (a pair), lie outside a window a quarter of the region's spread in from either
# end, at most 8 ps
proc spare_window_error {bounds delta} {
  set worst 0.0
  foreach bound $bounds {
    lassign $bound s f ls hs lf hf
    set s [expr {$s + [lindex $delta 0]}]
    set f [expr {$f + [lindex $delta 1]}]
    set ms [expr {min(8.0, 0.25 * ($hs - $ls))}]
    set mf [expr {min(8.0, 0.25 * ($hf - $lf))}]
    set worst [expr {max($worst, $ls + $ms - $s, $s - $hs + $ms, $lf + $mf - $f, $f - $hf + $mf)}]
  }
  return $worst
}
proc spare_outside {item} {
  set worst 0.0
  foreach bound [spare_bounds $item] {
    lassign $bound s f ls hs lf hf
    set worst [expr {max($worst, $ls - $s, $s - $hs, $lf - $f, $f - $hf)}]
  }
  return $worst
}
set spare_items {}
set registers [dict create]
foreach port {clk cfg_clk} {
  set pins {}
  foreach net [tree_nets [[$block findBTerm $port] getNet] 1] {
    foreach pin [register_clock_pins $net] {
      if {![string match spare_* [[$pin getInst] getName]]} { lappend pins $pin }
    }
  }
  dict set registers $port $pins
}
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_.+)_flop_\d+$} [$inst getName] -> cluster]} { dict lappend clusters $cluster $inst }
}
dict for {cluster flops} $clusters {
  set pins [lmap flop $flops {$flop findITerm CLK}]
  set net [[lindex $pins 0] getNet]
  for {set depth 0} {[$net getFirstOutput] ne "NULL" && $depth < 64} {incr depth} {
    set net [[driver_input $net] getNet]
  }
  set root [$net getName]
  set regions {}
  foreach pin $pins {
    set region {}
    foreach other [dict get $registers $root] { if {[distance $other $pin] <= 30.0} { lappend region $other } }
    lappend regions $region
  }
  set cells {}
  for {set i 0} {[set cell [$block findInst spareclk_${cluster}_$i]] ne "NULL"} {incr i} { lappend cells $cell }
  if {![llength $cells]} { error "$cluster has no clock chain" }
  set item [dict create cluster $cluster pins $pins regions $regions cells $cells]
  dict set item masters [lmap cell $cells {[$cell getMaster] getName}]
  dict set item best [dict get $item masters]
  dict set item best_outside [spare_outside $item]
  lappend spare_items $item
}
set before [tcl::mathfunc::max {*}[lmap item $spare_items {dict get $item best_outside}]]
puts [format "eco: spare clocks, %d clusters, at most %.1f ps outside their regions" [llength $spare_items] $before]

proc spare_swap {cell flavour} {
  set master [[$cell getMaster] getName]
  if {[spare_flavour $master] eq $flavour} { return 0 }
  regexp {^(.*_ASAP7_75t_)} $master -> stem
  $cell swapMaster [[ord::get_db] findMaster ${stem}$flavour]
  return 1
}

set spare_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  # stage delays by Vt over every chain: from a buffer's input to the next one's, or to the first flop's
  set stages [dict create]
  set measured {}
  foreach item $spare_items {
    set cells [dict get $item cells]
    set inputs [lmap cell $cells {$cell findITerm A}]
    lappend inputs [lindex [dict get $item pins] 0]
    set delays {}
    for {set i 0} {$i < [llength $cells]} {incr i} {
      set delay [pair_minus [arrival [lindex $inputs [expr {$i + 1}]]] [arrival [lindex $inputs $i]]]
      lappend delays $delay
      dict lappend stages [spare_flavour [[[lindex $cells $i] getMaster] getName]] $delay
    }
    dict set item delays $delays
    set outside [spare_outside $item]
    dict set item outside $outside
    if {$outside < [dict get $item best_outside]} {
      dict set item best [lmap cell $cells {[$cell getMaster] getName}]
      dict set item best_outside $outside
    }
    lappend measured $item
  }
  set spare_items $measured
  set model [dict create]
  dict for {flavour list} $stages {
    set mid [expr {[llength $list] / 2}]
    dict set model $flavour [list [lindex [lsort -real [lmap p $list {lindex $p 0}]] $mid] \
      [lindex [lsort -real [lmap p $list {lindex $p 1}]] $mid]]
  }
  foreach flavour {R L SL} {
    if {![dict exists $model $flavour]} { error "no chain buffer of Vt $flavour to measure" }
  }
  puts [format "eco: spare clocks, round %d, stages R %.1f/%.1f, L %.1f/%.1f, SL %.1f/%.1f ps at SS/FF" $round \
    {*}[dict get $model R] {*}[dict get $model L] {*}[dict get $model SL]]

  set changed 0
  foreach item $spare_items {
    if {[dict get $item outside] <= 2.0} continue
    # counts of each Vt; buffers keep their Vt where the counts allow
    set cells [dict get $item cells]
    set count [llength $cells]
    set flavours [lmap cell $cells {spare_flavour [[$cell getMaster] getName]}]
    set bounds [spare_bounds $item]
    set best ""
    for {set r 0} {$r <= $count} {incr r} {
      for {set l 0} {$l <= $count - $r} {incr l} {
        set want [dict create R $r L $l SL [expr {$count - $r - $l}]]
        set plan {}
        set free {}
        for {set i 0} {$i < $count} {incr i} {
          set flavour [lindex $flavours $i]
          if {[dict get $want $flavour] > 0} {
            dict incr want $flavour -1
            lappend plan $flavour
          } else {
            lappend plan ""
            lappend free $i
          }
        }
        foreach i $free {
          foreach flavour {R L SL} {
            if {[dict get $want $flavour] > 0} {
              dict incr want $flavour -1
              lset plan $i $flavour
              break
            }
          }
        }
        set ds 0.0
        set df 0.0
        foreach from $flavours to $plan delay [dict get $item delays] {
          if {$from eq $to} continue
          lassign $delay s f
          lassign [dict get $model $from] ms mf
          lassign [dict get $model $to] ns nf
          set ds [expr {$ds + $s * ($ns / $ms - 1.0)}]
          set df [expr {$df + $f * ($nf / $mf - 1.0)}]
        }
        set cost [expr {[spare_window_error $bounds [list $ds $df]] + 0.2 * [llength $free]}]
        if {$best eq "" || $cost < $best_cost} {
          set best $plan
          set best_cost $cost
        }
      }
    }
    set hold_before [worst_slack fast min]
    set setup_before [worst_slack slow max]
    set swaps 0
    foreach cell $cells flavour $best { incr swaps [spare_swap $cell $flavour] }
    if {[worst_slack fast min] < min($hold_before, $hold_margin) || [worst_slack slow max] < min($setup_before, 20.0)} {
      foreach cell $cells flavour $flavours { spare_swap $cell $flavour }
      puts "eco: spare clocks, [dict get $item cluster] swaps undone for their slack"
      continue
    }
    incr changed $swaps
  }
  set worst [tcl::mathfunc::max {*}[lmap item $spare_items {spare_outside $item}]]
  puts [format "eco: spare clocks, round %d, %d buffers to another Vt, at most %.1f ps outside" $round $changed $worst]
  if {!$changed} break
}
# each cluster back on its closest chain
foreach item $spare_items {
  set outside [spare_outside $item]
  if {$outside > [dict get $item best_outside]} {
    foreach cell [dict get $item cells] master [dict get $item best] { $cell swapMaster [[ord::get_db] findMaster $master] }
  }
}
foreach item $spare_items {
  foreach cell [dict get $item cells] master [dict get $item masters] {
    if {[[$cell getMaster] getName] ne $master} { incr spare_swaps }
  }
}
set after [tcl::mathfunc::max {*}[lmap item $spare_items {spare_outside $item}]]
puts [format "eco: spare clocks, %d buffers to another Vt, at most %.1f ps outside their regions (%.1f before)" \
  $spare_swaps $after $before]
slack_summary "eco: spare clocks"

# Footprints and signal wires are unchanged, so the router's report stands.
file copy -force $build/reports/route_drc.rpt $build/reports/eco_drc.rpt
write_db $build/eco.odb
