set final $::env(SRIF_HANDOFF_FROM)
set out $::env(SRIF_HANDOFF)
set work $::env(SRIF_HANDOFF_WORK)
set corner $::env(SRIF_CORNER)
set suffix [string tolower $corner]
set_thread_count $::env(SRIF_THREADS)
set kit $::env(FLOW_HOME)/platforms/asap7
read_db $final/final.odb

# ONE CORNER
# With a second corner loaded, write_timing_model gives the fast model the slow corner's clock-to-output, so each
# corner is written in a session of its own.
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
  }
}
read_liberty $kit/lib/NLDM/fakeram_256x128.lib

# EXTRACTED DATABASE IN FUNCTIONAL MODE
read_spef $final/srif_func.spef
set model_sdc $work/srif_func_model_$suffix.sdc
tee -variable messages [list read_sdc $model_sdc]
if {[regexp -line {^\[WARNING STA-\d+\].*not found} $messages]} {
  error "$model_sdc names objects that do not exist"
}

# RAW MODEL
# write_timing_model sets the derates aside and keeps only the late clock-to-output, so its model serves as the
# outline (pins, loads, tables) into which the derated early and late figures below are written.
set raw_model $work/srif_${suffix}_raw.lib
write_timing_model -library_name srif_$suffix -cell_name srif $raw_model

# PORT SLACKS
set in [open $model_sdc]
set sdc_text [read $in]
close $in
foreach side {early late} {
  if {![regexp -line "^set_timing_derate -$side (\\S+)\$" $sdc_text -> derate($side)]} {
    error "$model_sdc has no plain $side derate"
  }
}

set period {}
set bounded {}
foreach {-> port delay} [regexp -all -inline {set_max_delay\\\n\s+-from \[get_ports \{(\w+)\}\] ([0-9.]+)} $sdc_text] {
  dict set bounded $port $delay
}
set uncertainty {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach check {setup hold} {
    if {![regexp -line "^set_clock_uncertainty -$check (\\S+) $name\$" $sdc_text -> value]} {
      error "$model_sdc has no $check uncertainty on $name"
    }
    set clock_margin($check) $value
  }
  foreach source [get_property $clock sources] {
    dict set period [get_full_name $source] [get_property $clock period]
    dict set uncertainty [get_full_name $source] [array get clock_margin]
  }
}

proc port_slacks {} {
  global period
  set slacks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $period $name]} continue
    foreach bound {max min} {
      foreach edge {rise fall} {
        dict set slacks $name $bound $edge [get_property $port slack_${bound}_$edge]
      }
    }
  }
  return $slacks
}

set derated [port_slacks]

# CLOCK ARRIVALS
# The port budgets count from the clock arrival at one register, which sign-off chooses at each corner. The check of
# the views reads that register's late and early arrival here.
set table [open $work/model_$suffix.tsv w]
puts $table "derate\t$derate(early)\t$derate(late)"
foreach pin [all_registers -clock_pins] {
  puts $table [format "register\t%s\t%.4f\t%.4f" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

set_timing_derate -early 1.0
set_timing_derate -late 1.0
set raw [port_slacks]

# EARLY AND LATE MODELS
# Constraints take the derated setup and hold of each port. Clock-to-output takes the late or the early derated
# arrival at the port, and the load dependence of the raw table, derated alike. The raw model's own figures must
# equal the underated slacks, which shows that each port was read against the right clock.
# A reset input is bounded by a max delay, which ends at a gate or at its synchronizer, and write_timing_model takes a
# clock latency off its arc. Its arc is the worst derated delay against that bound, with the clock latency and the
# uncertainty of the synchronizer, built for the chip's bound (set_max_delay -ignore_clock_latency); the block's own
# constraints count clock latency at both ends.
# Every arc leans 3 ps toward pessimism. The model sees an ideal ramp at each port where sign-off sees the driver's
# edge, which moved this block's port timing by up to 2 ps either way.
set guard 3.0
set tolerance 0.5

proc number {value} {
  if {![string is double -strict $value] || $value eq "INF" || abs($value) > 1e20} {
    error "no finite slack ($value)"
  }
  return $value
}

proc at_load {loads values load} {
  set last [expr {[llength $loads] - 2}]
  for {set index 0} {$index < $last} {incr index} {
    if {$load <= [lindex $loads $index+1]} break
  }
  set x0 [lindex $loads $index]
  set x1 [lindex $loads $index+1]
  set y0 [lindex $values $index]
  set y1 [lindex $values $index+1]
  return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

set in [open $raw_model]
set raw_lines [split [read $in] \n]
close $in
set late {}
set early {}
set worst 0.0
set arcs 0
set mismatches {}
foreach line $raw_lines {
  set late_line $line
  set early_line $line
  if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*capacitance : ([0-9.]+);$} $line -> capacitance]} {
  } elseif {[regexp {^\s*related_pin : "(\w+)";$} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\(\w+\) \{$} $line -> kind]} {
  } elseif {[regexp {^\s*index_1\("([^"]+)"\);$} $line -> axis]} {
    set loads [split [string map {" " ""} $axis] ,]
  } elseif {[regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head body tail]} {
    set values [split [string map {" " ""} $body] ,]
    set edge [expr {[string match rise* $kind] || [string match *_rise $kind] ? "rise" : "fall"}]
    set key "$pin $related $type $kind"
    if {[catch {
      switch -glob -- "$type $kind" {
        "setup_rising *_constraint" {
          if {[dict exists $bounded $pin]} {
            set time [dict get $bounded $pin]
            set measured ""
          } else {
            set time [expr {[dict get $period $related] - [dict get $uncertainty $related setup]}]
            set measured [expr {$time - [number [dict get $raw $pin max $edge]]}]
          }
          set model [lindex $values 0]
          set new_late [expr {$time - [number [dict get $derated $pin max $edge]] + $guard}]
          set new_early $new_late
        }
        "hold_rising *_constraint" {
          set margin [dict get $uncertainty $related hold]
          set measured [expr {-[number [dict get $raw $pin min $edge]] - $margin}]
          set model [lindex $values 0]
          set new_late [expr {-[number [dict get $derated $pin min $edge]] - $margin + $guard}]
          set new_early $new_late
        }
        "rising_edge cell_*" {
          set time [expr {[dict get $period $related] - [dict get $uncertainty $related setup]}]
          set measured [expr {$time - [number [dict get $raw $pin max $edge]]}]
          set model [at_load $loads $values $capacitance]
          set arrival_late [expr {$time - [number [dict get $derated $pin max $edge]]}]
          set arrival_early [expr {[number [dict get $derated $pin min $edge]] + [dict get $uncertainty $related hold]}]
          set new_late [lmap value $values {expr {$arrival_late + $derate(late) * ($value - $measured) + $guard}}]
          set new_early [lmap value $values {expr {$arrival_early + $derate(early) * ($value - $measured) - $guard}}]
        }
        "rising_edge *_transition" {
          set measured ""
        }
        "max_clock_tree_path cell_*" - "min_clock_tree_path cell_*" {
          set measured ""
          set side [expr {$type eq "max_clock_tree_path" ? "late" : "early"}]
          set new_late [expr {[lindex $values 0] * $derate($side)}]
          set new_early $new_late
        }
        default {
          error "no rule for this table"
        }
      }
    } message]} {
      error "$raw_model, $key: $message"
    }
    if {$measured ne ""} {
      set difference [expr {abs($model - $measured)}]
      set worst [expr {max($worst, $difference)}]
      if {$difference > $tolerance} {
        lappend mismatches [format "%s: raw model %.2f ps, underated slack %.2f ps" $key $model $measured]
      }
      incr arcs
    }
    if {$kind ni {rise_transition fall_transition}} {
      set late_line $head[join [lmap value $new_late {format %.5f $value}] ,]$tail
      set early_line $head[join [lmap value $new_early {format %.5f $value}] ,]$tail
      puts $table [format "arc\t%s\t%s\t%s\t%s\t%s\t%s" $pin $related $type $kind \
        [lindex $new_late 0] [lindex $new_early 0]]
    }
  }
  lappend late $late_line
  lappend early $early_line
}
close $table
if {[llength $mismatches]} {
  error "[llength $mismatches] figures of $raw_model differ from the underated slacks:\
    [join [lrange $mismatches 0 9] {; }]"
}
puts [format "handoff model %s: %d figures as the underated slacks within %.2f ps, derates %s early and %s late" \
  $corner $arcs $worst $derate(early) $derate(late)]

# SUPPLY PINS
# write_timing_model gives VDD and VSS as plain input pins. They become supply pins at the corner's voltage.
foreach {side lines} [list late $late early $early] {
  set name srif_${suffix}_$side
  set text [join $lines \n]
  if {![regsub {^library \(srif_[a-z]+\)} $text "library ($name)" text]} {
    error "$raw_model does not start with the library srif_$suffix"
  }
  if {![regexp {\n  nom_voltage\s*: ([0-9.]+);\n} $text -> voltage]} {
    error "$raw_model has no nominal voltage"
  }
  foreach {net type} {VDD primary_power VSS primary_ground} {
    set plain "    pin(\"$net\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
    if {[string first $plain $text] < 0} {
      error "$raw_model has no plain pin $net"
    }
    set text [string map [list $plain "    pg_pin(\"$net\") {\n      pg_type : $type;\n      voltage_name : $net;\n    }\n"] $text]
  }
  regsub {\n  nom_voltage\s*: [0-9.]+;\n} $text "&  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
  set model [open $out/$name.lib w]
  puts -nonewline $model $text
  close $model
}
