set kit $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CLOCK_CORNER)
set listing [open $::env(CLOCK_LISTING) w]

read_db $::env(CLOCK_DESIGN)
set block [ord::get_db_block]

# CLOCK NETWORK WALK
# Buffers, inverters and clock gates make the tree. Flop and SRAM clock pins are its sinks, and anything else that
# a clock net reaches is listed as it is.
set pending {}
foreach port $::env(CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts $listing "missing_clock $port"
    continue
  }
  lappend pending [list [$bterm getNet] $port]
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]]
}

set tree_pins {}
set sinks {}
set seen [dict create]
while {[llength $pending]} {
  lassign [lindex $pending 0] net root
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    puts $listing "reconverges $root [$net getName]"
    continue
  }
  dict set seen [$net getName] 1
  set loads 0

  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set name "[$inst getName]/$pin"
    if {[regexp {^(ICG|BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$} $master] && ($pin eq "CLK" || ![string match ICG* $master])} {
      set kind [expr {[string match ICG* $master] ? "gate" : "buffer"}]
      puts $listing "stage $root $kind [$inst getName] $master"
      lappend tree_pins [list $root $name]
      foreach other [$inst getITerms] {
        if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
          lappend tree_pins [list $root "[$inst getName]/[[$other getMTerm] getName]"]
          lappend pending [list [$other getNet] $root]
        }
      }
    } elseif {[regexp {^(DFF|SDF)} $master] && $pin eq "CLK"} {
      lappend sinks [list $root flop $name {*}[centre $inst]]
    } elseif {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock] && $pin eq "clk"} {
      lappend sinks [list $root sram $name {*}[centre $inst]]
    } else {
      puts $listing "untraced $root $master $name"
    }
  }
  puts $listing "net $root [$net getName] $loads"
}

if {$corner eq "walk"} {
  puts $listing "done"
  close $listing
  exit
}

# TIMING AT THIS CORNER
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*]
  }
}
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Latencies are reported without the sign-off derates, so that corners compare on the tree alone.
unset_timing_derate

if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  puts $listing "parasitics extracted [file tail $::env(CLOCK_SPEF)]"
} else {
  source $kit/setRC.tcl
  estimate_parasitics -placement
  puts $listing "parasitics placement_estimate"
}

# The fast corner is read on the early arrivals, where hold is checked, the others on the late ones.
set edge [expr {$corner eq "FF" ? "min" : "max"}]
foreach sink $sinks {
  lassign $sink root kind name x y
  set pin [get_pins $name]
  puts $listing "sink $root $kind $name [get_property $pin arrival_${edge}_rise] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] $x $y"
}
foreach entry $tree_pins {
  lassign $entry root name
  set pin [get_pins $name]
  puts $listing "tree $root $name [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]"
}
puts $listing "done"
close $listing
