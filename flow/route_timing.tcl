set build $::env(SRIF_BUILD)
set mode $::env(SRIF_MODE)
read_db $build/final/final.odb
source flow/corners.tcl
source flow/clock_tree.tcl

# EXTRACTED PARASITICS
# The kit has one set of extraction rules, read at both corners. The SPEF is read again after the SDC, whose
# port loads would otherwise be timed without it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
set spef $build/final/srif_$mode.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints constraints/srif_$mode.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# REPORTS
set report $build/reports/route_timing_$mode.rpt
slack_summary "routed $mode"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $report
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
set port_registers [port_registers]
foreach root {clk cfg_clk} {
  puts "routed $mode: [leaf_summary $root $port_registers]"
}
