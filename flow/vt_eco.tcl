set start $::env(SRIF_START)
set build $::env(SRIF_BUILD)
read_db $start/final.odb
source flow/corners.tcl
file mkdir $build/final $build/reports

# EXTRACTED PARASITICS
# Swaps keep every wire, so the start's SPEF stays valid. Only pin capacitances change, and the timer takes those
# from Liberty. It is read again after the SDC, as in the routed timing.
foreach corner {slow fast} {
  read_spef -corner $corner $start/srif_func.spef
}
set ::clock_tree_built 1
read_constraints constraints/srif_func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $start/srif_func.spef
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# SHIFT-MODE HOLD RELATIONS
# As in the ECO stage, scan_en switches against both clocks and the resets get their hold relation back, so hold
# at FF covers the scan links of the shift mode too.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 -add_delay [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports {rst_n cfg_rst_n}]
slack_summary "vt_eco: start"
tee -variable start_checks {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# MARGINS
# On a trial, sign-off read the same worst setup slack at SS as this session (+8.5 ps). Sessions of one corner,
# as sign-off runs them, read the worst hold up to 0.9 ps lower than this one, at a port register. The block keeps
# 6 ps of hold at sign-off for flat chip timing.
set setup_margin 8.0
set hold_margin 7.0

# ENDPOINT QUERIES
# {endpoint {slack cells}} for the worst path of each endpoint under the bar, cells from launch to capture
proc endpoints_under {delay bar} {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $bar] {
    set cells {}
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} continue
      set name [get_full_name $inst]
      if {$name ne "" && [lsearch -exact $cells $name] < 0} { lappend cells $name }
    }
    dict set found [get_full_name [$path_end pin]] [list [sta::time_sta_ui [$path_end slack]] $cells]
  }
  return $found
}

set start_hold [dict create]
dict for {pin entry} [endpoints_under min [expr {$hold_margin + 1.0}]] {
  dict set start_hold $pin [lindex $entry 0]
}

# LEAKAGE AT TT
# The default entry of each cell's Liberty leakage on VDD, in pW
set leakage [dict create]
foreach vt {LVT RVT SLVT} {
  foreach file [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2\[12\]*] {
    set handle [open $file rb]
    set text [read $handle]
    close $handle
    if {[string match *.gz $file]} { set text [zlib gunzip $text] }
    foreach chunk [lrange [split [string map [list "\n  cell (" \x01] $text] \x01] 1 end] {
      if {[regexp {^(\w+)\)} $chunk -> cell]
          && [regexp {leakage_power \(\) \{\s*value : ([-\d.eE+]+);\s*related_pg_pin : VDD;} $chunk -> value]} {
        dict set leakage $cell $value
      }
    }
  }
}

# CANDIDATES
# Every LVT and SLVT logic cell and register with an RVT twin. Cells that carry a clock (tree buffers and
# inverters, clock gates) keep their masters: sign-off's frozen clock tree compares their cells, and a slower
# tree cell would move the latency of its whole branch.
# RVT delay over LVT and SLVT delay at SS, less one, the median over the kit's tables
set slowdown {L 0.30 SL 0.58}
set candidates {}
set clock_cells 0
set lvt_cells [get_cells -filter "ref_name =~ *_ASAP7_75t_L" *]
set slvt_cells [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *]
foreach cell [concat $lvt_cells $slvt_cells] {
  set master [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavour
  set rvt ${stem}R
  if {[[ord::get_db] findMaster $rvt] eq "NULL"} continue
  if {![dict exists $leakage $master] || ![dict exists $leakage $rvt]} continue
  set in_arrival 0.0
  set out_arrival 0.0
  set on_clock 0
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {$direction eq "output" && [sta::is_clock $pin]} { set on_clock 1 }
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      if {$arrival eq "" || abs($arrival) > 1e6} continue
      if {$direction eq "output"} {
        set out_arrival [expr {max($out_arrival, $arrival)}]
      } else {
        set in_arrival [expr {max($in_arrival, $arrival)}]
      }
    }
  }
  if {$on_clock} {
    incr clock_cells
    continue
  }
  # Leakage saved per ps of delay added, by the cell's own delay at SS
  set saving [expr {[dict get $leakage $master] - [dict get $leakage $rvt]}]
  set cost [expr {max(0.1, $out_arrival - $in_arrival) * [dict get $slowdown $flavour]}]
  lappend candidates [list [get_full_name $cell] $cell $master $rvt $saving [expr {$saving / $cost}] \
    [sta::sta_to_db_inst $cell]]
}
set candidates [lsort -real -decreasing -index 5 $candidates]
puts "vt_eco: [llength $candidates] candidates, $clock_cells clock cells kept"

# SWAPS
# Each batch of candidates, in that order, goes to RVT together. The swapped cells through which some path then
# has less setup slack than the margin go back together, and wait for a smaller batch. Reverting them one at a
# time would time the block again after each.
# Spare gates are dont_touch, which odb also holds against a change of master, so it is lifted for the swap.
proc swap {entry side} {
  lassign $entry name cell master rvt
  set inst [lindex $entry 6]
  set untouchable [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster [expr {$side eq "rvt" ? $rvt : $master}]]
  $inst setDoNotTouch $untouchable
}

# Setup slack through the cell, or -1e9 where its output slew passes 90% of the kit's 320 ps limit
proc worst_setup {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
    if {[get_property $pin direction] eq "output" && [get_property $pin slew_max] > 288.0} { return -1e9 }
  }
  return $worst
}

set swapped [dict create]
set pending $candidates
foreach batch_size {4000 400 40 4} {
  set waiting {}
  for {set first 0} {$first < [llength $pending]} {incr first $batch_size} {
    set batch [lrange $pending $first [expr {$first + $batch_size - 1}]]
    foreach entry $batch {
      swap $entry rvt
    }
    set late {}
    foreach entry $batch {
      lassign $entry name cell
      if {[worst_setup $cell] < $setup_margin} {
        lappend late $entry
      } else {
        dict set swapped $name $entry
      }
    }
    foreach entry $late {
      swap $entry back
    }
    lappend waiting {*}$late
  }
  puts "vt_eco: batches of $batch_size, [dict size $swapped] swapped, [llength $waiting] waiting"
  set pending $waiting
  if {![llength $pending]} break
}
slack_summary "vt_eco: swapped"

# WHOLE-BLOCK CHECK
# A swap also changes the load on its driver and the clock pin load of a register, so every endpoint is checked.
# Swapped cells on a path under a margin go back: for setup any such path, for hold one that is also worse
# than at the start, and so do the drivers of new slew, capacitance and fanout violators. The block is timed
# afresh first: after the batches the incremental timer read a worst setup slack of -650 ps at SS where a fresh
# timing of the same cells reads +8.5 ps.
for {set round 1} {$round <= 5} {incr round} {
  sta::delays_invalid
  set back {}
  set misses {max 0 min 0 electrical 0}
  foreach {delay bar} [list max $setup_margin min $hold_margin] {
    dict for {pin entry} [endpoints_under $delay $bar] {
      lassign $entry slack cells
      if {$delay eq "min" && [dict exists $start_hold $pin] && $slack >= [dict get $start_hold $pin] - 0.05} continue
      dict incr misses $delay
      foreach name $cells {
        if {[dict exists $swapped $name] && [lsearch -exact $back $name] < 0} { lappend back $name }
      }
    }
  }
  tee -variable checks {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $checks] {
    if {[string first $pin $start_checks] >= 0} continue
    dict incr misses electrical
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      if {[dict exists $swapped $name] && [lsearch -exact $back $name] < 0} { lappend back $name }
    }
  }
  foreach name $back {
    swap [dict get $swapped $name] back
    dict unset swapped $name
  }
  puts "vt_eco: check $round, [dict get $misses max] setup and [dict get $misses min] hold endpoints under the\
    margins, [dict get $misses electrical] new slew, capacitance or fanout violators, [llength $back] cells back"
  if {![llength $back]} break
}
slack_summary "vt_eco: checked"

# SWAP LIST
set report [open $build/reports/vt_swaps.tsv w]
puts $report "instance\tfrom\tto\tleakage_saved_pw"
set saved 0.0
set counts {L 0 SL 0}
dict for {name entry} $swapped {
  lassign $entry name cell master rvt saving
  puts $report "$name\t$master\t$rvt\t$saving"
  set saved [expr {$saved + $saving}]
  regexp {_(L|SL)$} $master -> flavour
  dict incr counts $flavour
}
close $report
puts [format "vt_eco: %d cells to RVT (%d LVT, %d SLVT), %.1f uW of Liberty leakage at TT saved" \
  [dict size $swapped] [dict get $counts L] [dict get $counts SL] [expr {$saved / 1e6}]]

# VIEWS
write_db $build/final/final.odb
write_def $build/final/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $build/final/final.v

# RESULT
# The views are written first, so that a failed check leaves them for diagnosis. make removes the database then.
sta::delays_invalid
dict for {pin entry} [endpoints_under min $hold_margin] {
  lassign $entry slack
  if {![dict exists $start_hold $pin] || $slack < [dict get $start_hold $pin] - 0.05} {
    error "hold at $pin is [format %.1f $slack] ps, under the margin and worse than at the start"
  }
}
set late [dict size [endpoints_under max $setup_margin]]
if {$late} {
  error "$late setup endpoints are under the margin of $setup_margin ps"
}
tee -variable end_checks {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set start_violators [regexp -all -line {VIOLATED} $start_checks]
set end_violators [regexp -all -line {VIOLATED} $end_checks]
if {$end_violators > $start_violators} {
  puts $end_checks
  error "the swaps added [expr {$end_violators - $start_violators}] slew, capacitance or fanout violators"
}

