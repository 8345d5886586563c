set_thread_count $::env(SRIF_THREADS)
set kit $::env(FLOW_HOME)/platforms/asap7

# SLOW AND FAST CORNERS
# SS 0.63 V 100 C for setup, FF 0.77 V 0 C for hold. The SRAM has only a typical view, which the SDC derates.
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty -corner $corner [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_${release}.lib*]
    }
  }
  read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x128.lib
}

# WIRES
source $kit/setRC.tcl
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the grid analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# ROUTING LAYERS
# Signals and clocks stay on M7 and below. M1 holds the cell pins and rails, so routing starts on M2.
set_routing_layers -signal M2-M7 -clock M4-M7

# CELL CHOICE
set_dont_use $::env(DONT_USE_CELLS)

# Constraints are read strictly: an object that a command names must exist.
proc read_constraints {sdc} {
  tee -variable messages [list read_sdc $sdc]
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $messages]
  if {$unmatched} {
    error "$sdc names $unmatched objects that do not exist"
  }
}

# Setup and hold at both corners, in ps, as one line
proc slack_summary {label} {
  set line $label
  foreach corner {slow fast} {
    set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]
    append line [format " | %s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f" $corner $wns $tns $hold $hold_tns]
  }
  puts $line
}
