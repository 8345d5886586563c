set build $::env(SRIF_BUILD)
read_db $build/cts.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_constraints constraints/srif_func.sdc
file mkdir $build/reports

# GLOBAL ROUTE
# With the platform's flat 0.25 the router put 37% of M2 and 44% of M3 to use and under 18% of M4 to M7, and
# the detailed router still had 8,569 violations after three passes of half an hour. Less of M2 and M3 moves a
# fifth of their demand to M4 and M5 with no overflow, and read 30 ps better setup at SS.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
slack_summary "global route"

# REPAIR ON GLOBAL ROUTE WIRES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
# 5 ps of margin here: the scan inputs sit at about 12 ps of hold slack and must not each take a buffer.
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_repaired.rpt
estimate_parasitics -global_routing
slack_summary "repaired at global route"

write_db $build/global_route.odb

# DETAILED ROUTE
detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas -report_file $build/reports/route_antennas.rpt

# FILL
# Filler goes in after the router, which then has a third as many instances to hold. The kit's filler cells
# carry only the rails. A gap takes fill of its neighbours' threshold voltage (DPL-0050 without), so all three
# flavours are offered. Decap cells have M1 shapes that could meet the routed wires, so they are left out.
set fill {}
foreach vt {L R SL} {
  lappend fill FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill
check_placement -verbose
global_connect

write_db $build/route.odb
