set final $::env(SRIF_HANDOFF_FROM)
set out $::env(SRIF_HANDOFF)
set work $::env(SRIF_HANDOFF_WORK)
set mode $::env(SRIF_MODE)
read_db $final/final.odb
source flow/corners.tcl

# SIGN-OFF CONSTRAINTS
# Read as the routed timing reads them, so that the port budgets resolve against the same clock arrivals.
set spef $final/srif_func.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints constraints/srif_$mode.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
write_sdc -no_timestamp $out/srif_$mode.sdc
slack_summary "handoff $mode"
if {$mode ne "func"} {
  exit
}

# MODEL CONSTRAINTS
# write_timing_model counts a port's driving cell into every arc, the clock port's too. The model constraints give
# each input the slew of that driver at the model's corner instead, and time every port from zero against its own
# clock, so that a port's slack in the model session reads directly as its arc.
set in [open $out/srif_func.sdc]
set lines [split [read $in] \n]
close $in
set replaced {^(set_driving_cell|set_load|set_input_delay|set_output_delay) }
set kept [lsearch -all -inline -not -regexp $lines $replaced]
set removed [lsearch -all -inline -regexp $lines $replaced]
if {[regexp {set_driving_cell|set_load|set_input_delay|set_output_delay} [join $kept \n]]
    || [regexp -line {\\$} [join $removed \n]]} {
  error "a port constraint of srif_func.sdc spans lines"
}

set zero {}
foreach line [lsearch -all -inline -regexp $removed {^set_(input|output)_delay }] {
  if {![regexp {^(set_(?:input|output)_delay) \S+ -clock \[get_clocks \{(\w+)\}\].* \[get_ports \{([^ \}]+)\}\]$} \
    $line -> command clock port]} {
    error "cannot read the port delay: $line"
  }
  dict set zero "$command 0 -clock \[get_clocks {$clock}\] \[get_ports {$port}\]" 1
}

# The slow scene gives the largest slews and the fast scene the smallest.
foreach {suffix bound} {ss max ff min} {
  set model_sdc [open $work/srif_func_model_$suffix.sdc w]
  puts $model_sdc [join $kept \n]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set slew [get_property $port slew_${bound}_$edge]
      puts $model_sdc [format "set_input_transition -%s %.4f \[get_ports {%s}\]" $edge $slew $name]
    }
  }
  puts $model_sdc [join [dict keys $zero] \n]
  close $model_sdc
  puts [format "handoff model constraints %s: %d port delays from zero, clk slew %.1f ps" \
    $suffix [dict size $zero] [get_property [get_ports clk] slew_${bound}_rise]]
}
