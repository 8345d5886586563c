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
# write_timing_model counts a port's driving cell into every arc, the clock port's too, so the models are written
# from a copy of the resolved constraints without set_driving_cell.
set in [open $out/srif_func.sdc]
set text [read $in]
close $in
set kept [lsearch -all -inline -not -regexp [split $text \n] {^set_driving_cell }]
if {[regexp {set_driving_cell} [join $kept \n]]} {
  error "a set_driving_cell of srif_func.sdc spans lines"
}
set model_sdc [open $work/srif_func_model.sdc w]
puts -nonewline $model_sdc [join $kept \n]
close $model_sdc

# PORT TIMING AT SIGN-OFF
# The worst path of each port group at each corner, for the comparison with the models.
set groups {
  rin_in {rin_valid rin_data[*] rin_last}
  rin_ready rin_ready
  fout_ready fout_ready
  fout_out {fout_valid fout_data[*] fout_last}
  reg_in {reg_req reg_write reg_addr[*] reg_wdata[*]}
  reg_out {reg_ack reg_rdata[*] irq_done}
}
set report $work/port_timing.rpt
close [open $report w]
foreach corner {slow fast} {
  foreach {group names} $groups {
    set ports [get_ports $names]
    set direction [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      set file [open $report a]
      puts $file "GROUP $group $corner $delay"
      close $file
      report_checks $direction $ports -path_delay $delay -scenes $corner -format full_clock_expanded -digits 3 >> $report
    }
  }
}
