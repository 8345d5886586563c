set mode $::env(SRIF_MODE)
set result $::env(PATCH_RESULT)
set margin $::env(PATCH_HOLD_MARGIN)
read_db $::env(PATCH_DB)
source flow/corners.tcl
set block [ord::get_db_block]
file mkdir $result

# PARASITICS
# Before the ECO route the changed nets have no wires, so every net takes placement parasitics. After it, the
# routed database is extracted once into PATCH_SPEF and both modes read that file. As in the base's routed
# timing, the SPEF is read again after the SDC, whose port loads would otherwise be timed without it.
set ::clock_tree_built 1
if {$::env(PATCH_SPEF) eq ""} {
  read_constraints constraints/srif_$mode.sdc
  estimate_parasitics -placement
  set parasitics placement
} else {
  set spef $::env(PATCH_SPEF)
  if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_constraints constraints/srif_$mode.sdc
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted ([file tail $spef])"
}

# CHANGED NETS
set names {}
set list [open $::env(PATCH_NETS)]
foreach name [split [string trim [read $list]] \n] {
  set name [string trim $name]
  if {$name eq ""} continue
  if {[$block findNet $name] eq "NULL"} { error "changed net $name is not in the database" }
  lappend names $name
}
close $list
if {![llength $names]} { error "no changed nets in $::env(PATCH_NETS)" }

# Worst path through a net at one corner, as {slack startpoint endpoint}, or {} when none is timed
proc worst_through {net delay scene} {
  set worst {}
  foreach end [find_timing_paths -through $net -path_delay $delay -scenes $scene -group_path_count 1 \
      -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

# PATHS THROUGH THE PATCH
# Setup at SS and hold at FF, one row a net. Tie nets and old nets left without a load carry no timed path.
set table [open $result/patch_timing_$mode.rpt w]
puts $table "$mode, $parasitics parasitics, hold margin $margin ps"
puts $table [format "%-40s %9s  %-50s %9s  %s" net setup "setup endpoint" hold "hold endpoint"]
set worst_setup {}
set worst_hold {}
set untimed {}
set failures {}
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} { error "the timer does not find changed net $name" }
  set setup [worst_through $net max slow]
  set hold [worst_through $net min fast]
  if {![llength $setup] && ![llength $hold]} {
    lappend untimed $name
    puts $table [format "%-40s %9s  %-50s %9s" $name - "no timed path" -]
    continue
  }
  puts $table [format "%-40s %9s  %-50s %9s  %s" $name \
    [expr {[llength $setup] ? [format %.1f [lindex $setup 0]] : "-"}] [lindex $setup 2] \
    [expr {[llength $hold] ? [format %.1f [lindex $hold 0]] : "-"}] [lindex $hold 2]]
  if {[llength $setup] && (![llength $worst_setup] || [lindex $setup 0] < [lindex $worst_setup 0])} {
    set worst_setup [concat $setup $name]
  }
  if {[llength $hold] && (![llength $worst_hold] || [lindex $hold 0] < [lindex $worst_hold 0])} {
    set worst_hold [concat $hold $name]
  }
  if {[llength $setup] && [lindex $setup 0] < 0} { lappend failures "setup [format %.1f [lindex $setup 0]] ps through $name" }
  if {[llength $hold] && [lindex $hold 0] < $margin} { lappend failures "hold [format %.1f [lindex $hold 0]] ps through $name" }
}

# A net that the patch made drives a register or a gate of the patch, so in functional mode it must be timed.
foreach name $untimed {
  if {$mode eq "func" && [string match patch_* $name]} { lappend failures "no timed path through $name" }
}

# WORST PATHS
foreach {label worst delay scene} [list setup $worst_setup max slow hold $worst_hold min fast] {
  if {![llength $worst]} continue
  puts $table "\nworst $label path through the patch, net [lindex $worst 3]"
  close $table
  report_checks -through [get_nets -quiet [lindex $worst 3]] -path_delay $delay -scenes $scene \
    -fields {slew cap fanout} -digits 1 >> $result/patch_timing_$mode.rpt
  set table [open $result/patch_timing_$mode.rpt a]
}
close $table

set line "patch timing $mode ($parasitics): [llength $names] changed nets, [llength $untimed] without a timed path"
if {[llength $worst_setup]} {
  append line [format ", worst setup %.1f ps (%s to %s)" {*}[lrange $worst_setup 0 2]]
}
if {[llength $worst_hold]} {
  append line [format ", worst hold %.1f ps (%s to %s)" {*}[lrange $worst_hold 0 2]]
}
puts $line
foreach failure $failures {
  puts "patch timing $mode: $failure"
}
if {[llength $failures]} { error "[llength $failures] paths through the patch miss setup or the hold margin" }
puts "patch timing $mode: PASS"
