read_db $::env(PATCH_BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set result $::env(PATCH_RESULT)
set mode [expr {[info exists ::env(PATCH_MODE)] ? $::env(PATCH_MODE) : "connect"}]
file mkdir $result

proc centre {box} {
  global dbu
  return [format "%.3f %.3f" [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] \
    [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]]
}

# Port that a clock pin hangs on, through buffers and inverters of the tree
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Names as the netlists write them. The database escapes the brackets of a name that is not a bus bit.
proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc find_instance {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}

proc is_tie_net {net} {
  return [expr {$net ne "NULL" && [string match spare_*_tie_low [$net getName]]}]
}

# A spare is free while every input but its scan and clock pins sits on its cluster's tie net, and a gate's
# output drives nothing.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] in {SI SE CLK}} continue
      if {![is_tie_net [$iterm getNet]]} { return 0 }
    } elseif {[$iterm isOutputSignal] && ![string match SDF* [[$inst getMaster] getName]]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return 0 }
    }
  }
  return 1
}

proc spare_cells {} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie $name]} continue
    lappend found $inst
  }
  return $found
}

# SURVEY
if {$mode eq "survey"} {
  set table [open $result/survey.tsv w]
  foreach inst [spare_cells] {
    set master [[$inst getMaster] getName]
    set root ""
    if {[string match SDF* $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    }
    puts $table "spare\t[plain [$inst getName]]\t$master\t[join [centre [$inst getBBox]] \t]\t[spare_free $inst]\t$root"
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} continue
    if {[$master isBlock]} {
      puts $table "macro\t[plain [$inst getName]]\t[$master getName]\t[join [centre [$inst getBBox]] \t]"
    } elseif {[$master isSequential]} {
      puts $table "flop\t[plain [$inst getName]]\t[$master getName]\t[join [centre [$inst getBBox]] \t]"
    }
  }
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    puts $table "port\t[$bterm getName]\t[$bterm getIoType]\t[join [centre $box] \t]"
  }
  close $table
  puts "survey: [llength [spare_cells]] spare cells written to $result/survey.tsv"

  # Setup slack at SS in functional mode of each register's QN and D, with the base's extracted parasitics, so
  # that the map can hang the patch's first gates close to a register whose nets have little to spare.
  if {[info exists ::env(PATCH_BASE_SPEF)] && $::env(PATCH_BASE_SPEF) ne ""} {
    source flow/corners.tcl
    set ::clock_tree_built 1
    read_constraints constraints/srif_func.sdc
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(PATCH_BASE_SPEF)
    }
    set table [open $result/slack.tsv w]
    set count 0
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
      foreach pin {QN D} {
        set found [get_pins -quiet "[$inst getName]/$pin"]
        if {$found eq ""} continue
        set slack [get_property $found slack_max]
        if {$slack eq "" || ![string is double -strict $slack]} { error "no setup slack at [$inst getName]/$pin" }
        puts $table "[plain [$inst getName]]\t$pin\t[format %.1f $slack]"
        incr count
      }
    }
    close $table
    if {!$count} { error "no register pin got a setup slack" }
    puts "survey: setup slack of $count register pins written to $result/slack.tsv"
  }
  exit
}

# PIN MOVES
# dont_touch is cleared on the touched cells and on every net while pins move, then set again, so that no later
# repair resizes or removes a cell of the patch.
set changed [dict create]
set held_nets {}
set held_insts {}

proc release {inst} {
  global held_nets held_insts block
  if {![llength $held_nets]} {
    foreach net [$block getNets] {
      if {[$net isDoNotTouch]} {
        lappend held_nets $net
        $net setDoNotTouch 0
      }
    }
  }
  if {[$inst isDoNotTouch]} {
    lappend held_insts $inst
    $inst setDoNotTouch 0
  }
}

proc move_pin {iterm net} {
  global changed
  release [$iterm getInst]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed [$net getName] 1
}

proc restore {} {
  global held_nets held_insts
  foreach object [concat $held_nets $held_insts] {
    $object setDoNotTouch 1
  }
  set held_nets {}
  set held_insts {}
}

# Tie nets that lost a load are listed too, so that their wires to the moved pins go.
proc write_changed {} {
  global changed result
  set list [open $result/changed_nets.txt w]
  foreach name [lsort [dict keys $changed]] {
    puts $list $name
  }
  close $list
}

proc report_spares {} {
  global result
  set used [dict create]
  set left [dict create]
  set cluster_use [dict create]
  foreach inst [spare_cells] {
    set type [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""]
    if {[spare_free $inst]} {
      dict incr left $type
    } else {
      dict incr used $type
      regexp {^spare_(.+)_[a-z0-9]+_\d+$} [$inst getName] -> cluster
      dict lappend cluster_use $cluster "$type [$inst getName]"
    }
  }
  set report [open $result/spares.rpt w]
  puts $report "spares used by type"
  foreach type [lsort [dict keys $used]] {
    puts $report [format "  %-10s %4d" $type [dict get $used $type]]
  }
  puts $report "spares used by cluster"
  foreach cluster [lsort [dict keys $cluster_use]] {
    puts $report "  $cluster"
    foreach entry [lsort [dict get $cluster_use $cluster]] {
      puts $report "    [join $entry {  }]"
    }
  }
  puts $report "spares left by type"
  foreach type [lsort [dict keys $left]] {
    puts $report [format "  %-10s %4d" $type [dict get $left $type]]
  }
  if {[file exists $::env(PATCH_REGISTER_MAP)]} {
    puts $report "new registers"
    set map [open $::env(PATCH_REGISTER_MAP)]
    foreach line [split [string trim [read $map]] \n] {
      if {[string match #* $line]} continue
      lassign [split $line \t] register spare polarity
      puts $report "  $register  $spare  D takes the $polarity"
    }
    close $map
  }
  close $report
  return [dict size $used]
}

proc write_result {stem} {
  global result
  write_db $result/$stem.odb
  write_verilog $result/$stem.v
  write_def $result/$stem.def
}

set stem $::env(PATCH_STEM)

# HOLD FROM SPARES
# Every hold path through a changed net must keep PATCH_HOLD_MARGIN at FF. Where one is short, free spare buffers,
# or pairs of spare inverters, go in series in front of the last changed-net load on that path, taken from the
# spares nearest to that load. Placement parasitics stand in for the routing that the patch has not yet got.
if {$mode eq "hold"} {
  source flow/corners.tcl
  set ::clock_tree_built 1
  read_constraints constraints/srif_$::env(SRIF_MODE).sdc
  set margin $::env(PATCH_HOLD_MARGIN)
  set list [open $result/changed_nets.txt]
  foreach name [split [string trim [read $list]] \n] {
    dict set changed $name 1
  }
  close $list

  # Setup that an inserted stage may cost at SS, about two spare buffers with their wire
  set setup_reserve 50.0

  # The output net of a spare that a register copy reads (a synchronizer's first stage) keeps its loads as they
  # are, the scan link included, so that no cell ever sits on it.
  source $::env(PATCH_PLAN)
  set kept [dict create]
  foreach name $copy_sources {
    dict set kept [[[find_instance $name] findITerm QN] getNet] 1
  }

  proc free_spares {type point} {
    set found {}
    foreach inst [spare_cells] {
      if {[regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""] ne $type || ![spare_free $inst]} continue
      lassign [centre [$inst getBBox]] x y
      lappend found [list [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}] $inst]
    }
    return [lsort -real -index 0 $found]
  }

  proc insert_delay {iterm} {
    global block changed
    set point [centre [[$iterm getInst] getBBox]]
    set buffers [free_spares BUFx2 $point]
    set inverters [free_spares INVx2 $point]
    if {[llength $buffers] && ([llength $inverters] < 2 || [lindex $buffers 0 0] <= [lindex $inverters 1 0])} {
      set chain [list [lindex $buffers 0 1]]
    } elseif {[llength $inverters] >= 2} {
      set chain [list [lindex $inverters 0 1] [lindex $inverters 1 1]]
    } else {
      error "no free spare buffer or inverter pair left for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set net [$iterm getNet]
    foreach inst $chain {
      move_pin [$inst findITerm A] $net
      set index 1
      while {[$block findNet patch_hold_$index] ne "NULL"} { incr index }
      set net [odb::dbNet_create $block patch_hold_$index]
      move_pin [$inst findITerm Y] $net
    }
    move_pin $iterm $net
    return [lmap inst $chain {$inst getName}]
  }

  set inserted {}
  for {set round 1} {1} {incr round} {
    estimate_parasitics -placement
    set short [dict create]
    foreach name [lsort [dict keys $changed]] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [is_tie_net $net]} continue
      set ends [find_timing_paths -through [get_nets -quiet $name] -path_delay min \
        -scenes fast -group_path_count 100 -endpoint_path_count 1 -slack_max $margin]
      foreach end $ends {
        set last ""
        foreach point [get_property $end points] {
          set pin [get_full_name [get_property $point pin]]
          if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} continue
          set inst [find_instance $inst_name]
          if {$inst eq "NULL"} continue
          set iterm [$inst findITerm $pin_name]
          if {$iterm ne "NULL" && [$iterm isInputSignal] && [dict exists $changed [[$iterm getNet] getName]] &&
              ![dict exists $kept [$iterm getNet]]} {
            set last $pin
          }
        }
        if {$last eq ""} {
          error "hold path to [get_full_name [get_property $end endpoint]] has no changed load that may take a spare"
        }
        set slack [get_property $end slack]
        if {![dict exists $short $last] || $slack < [dict get $short $last]} { dict set short $last $slack }
      }
    }
    puts "hold round $round: [dict size $short] loads under $margin ps"
    if {![dict size $short]} break
    if {$round > 8} { error "hold still short after 8 rounds at [join [dict keys $short] {, }]" }
    dict for {pin slack} $short {
      set setup [get_property [get_pins $pin] slack_max]
      if {$setup < $setup_reserve} {
        error "hold at $pin is [format %.1f $slack] ps, and its setup slack of [format %.1f $setup] ps leaves no room for a spare"
      }
      regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
      set chain [insert_delay [[find_instance $inst_name] findITerm $pin_name]]
      lappend inserted "$pin [format %.1f $slack] ps: [join $chain {, }]"
      puts "hold: [format %.1f $slack] ps at $pin, [join $chain { and }] in series"
    }
    restore
  }

  set log [open $result/hold_$::env(SRIF_MODE).rpt w]
  puts $log "$::env(SRIF_MODE): [llength $inserted] connections delayed, margin $margin ps"
  foreach line $inserted {
    puts $log "  $line"
  }
  close $log
  write_changed
  set types [report_spares]
  write_result $stem
  puts "hold $::env(SRIF_MODE): [llength $inserted] connections delayed, [dict size $changed] nets changed, $types spare types used"
  exit
}

# PLAN
# The plan sets `connections`, a list of {instance pin reference}, where a reference is {new NAME},
# {pin INSTANCE PIN} or {port NAME}.
source $::env(PATCH_PLAN)

proc resolve {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
      return $net
    }
    pin {
      set inst [find_instance $name]
      if {$inst eq "NULL"} { error "plan names instance $name, which the database lacks" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "$name/$pin is not connected" }
      return [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "plan names port $name, which has no net" }
      return [$bterm getNet]
    }
  }
  error "unknown reference $reference"
}

# Every reference is taken from the database as it was, before the first pin moves.
set resolved {}
foreach connection $connections {
  lassign $connection name pin reference
  set inst [find_instance $name]
  if {$inst eq "NULL"} { error "plan names instance $name, which the database lacks" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "$name has no pin $pin" }
  if {[string match spare_* $name] && ![spare_free $inst]} { error "spare $name is not free" }
  lappend resolved [list $iterm [resolve $reference]]
}

# CONNECTIONS
foreach item $resolved {
  move_pin {*}$item
}
restore

write_changed
set types [report_spares]
write_result $stem
puts "connect: [llength $resolved] pins moved, [dict size $changed] nets changed, $types spare types used"
