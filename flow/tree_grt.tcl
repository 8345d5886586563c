# Global route of the tree stage's database with the route stage's layer adjustments, and its wire estimate as SPEF
# (one file per corner, the same RC), so that the clock report can judge the tree on routed wires before routing.
set build $::env(SRIF_BUILD)
read_db $build/cts.odb
source flow/corners.tcl
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_report_file $build/reports/tree_grt_congestion.rpt
estimate_parasitics -global_routing -spef_file $build/reports/tree_grt.spef
