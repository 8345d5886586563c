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
# Slew and load with 30% and 10% of margin: extraction read 330 ps of slew at FF (limit 320 ps) at the far loads
# of a 118-load net that global-route wires put at 250 ps, and up to 384 ps at SS on other nets in earlier passes.
repair_design -slew_margin 30 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
# Hold margin of 12 ps. On the fourth pass's endpoints under 40 ps, hold at FF read 0.7 ps worse extracted than
# on global-route wires at the median, and more than 8 ps worse at 0.6% of them (134 of 21,493, up to 35 ps).
# The block keeps 6 ps of hold at sign-off, because hold inside a block reads 4 to 6 ps worse in flat chip timing
# than in the block alone. With 10 ps, the fifth pass had 38 endpoints under 8 ps at FF once extracted, after the
# ECO stage's swaps, and 397 between 10 and 12 ps, which 12 ps brings under repair.
set hold_margin 12
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $hold_margin

# SHIFT-MODE HOLD
# The functional SDC holds scan_en at 0 and gives the reset inputs no hold relation, so the repair above does not
# see the hold paths that sign-off times in shift mode: scan_en switching into every scan enable, and rst_n and
# cfg_rst_n into their synchronizers. A whole sign-off run on an earlier routed trial found 55 to 62 hold misses
# there, up to -126 ps at SS. For this repair only, scan_en switches against both clocks from their mean arrival
# with no minimum delay, as in the shift SDC, and the resets get their hold relation back. scan_en's setup is left
# out of this repair: it is constant in functional mode, and in shift mode it has 4 ns of a 10 ns period, which
# sign-off times.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 -add_delay [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports {rst_n cfg_rst_n}]
slack_summary "shift-mode hold relations added"
# The port paths into the reset synchronizers and scan enables met hold here with 5 ps of margin on the earlier
# routed trial and missed it by up to 28 ps once extracted (cfg_rst_n, whose first stage is the latest cfg_clk
# register), so they get 40 ps more, by an earlier minimum arrival for this repair only.
set_input_delay {*}[at_mean_arrival clk] -min -40 [get_ports {rst_n scan_en}]
set_input_delay {*}[at_mean_arrival cfg_clk] -min -40 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival cfg_clk] -min -40 [get_ports cfg_rst_n]
repair_timing -hold -hold_margin $hold_margin
puts "hold repaired: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells added at $hold_margin ps of margin"
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_repaired.rpt
estimate_parasitics -global_routing
slack_summary "repaired at global route"

write_db $build/global_route.odb

# DETAILED ROUTE
# A trial build may stop the router after SRIF_ROUTER_PASSES passes (flow/back.mk).
set passes {}
if {$::env(SRIF_ROUTER_PASSES) ne ""} { set passes [list -droute_end_iter [expr {$::env(SRIF_ROUTER_PASSES) - 1}]] }
detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -drc_report_iter_step 5 \
  {*}$passes \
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
