set build $::env(SRIF_BUILD)
read_db $build/detail_place.odb
source flow/corners.tcl
source flow/clock_tree.tcl
read_constraints constraints/srif_func.sdc
set block [ord::get_db_block]

# SRAM CLOCK PINS OFF
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the lane registers
# that read them. Their clock pins are taken off here and hung on the lane branches once the tree is built.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  lappend srams [list $inst [$clock_pin getNet]]
  $clock_pin disconnect
}
puts "SRAM clock pins taken off: [llength $srams]"
# The spare flops come off too, and are hung on chains of their own once the tree is built (flow/clock_tree.tcl).
set spare_entries [take_off_spare_clocks]
puts "spare flop clusters taken off: [llength $spare_entries]"

# CLOCK TREE
# Clock gates are sinks of the tree above them. The builder groups them like macros, by 4 within 168 um unless
# told otherwise, which gave 280 um of average sink wire, so they get register-like clusters.
clock_tree_synthesis \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -macro_clustering_size 10 \
  -macro_clustering_max_diameter 50 \
  -repair_clock_nets \
  -dont_use_dummy_load

# The builder leaves leaf nets of up to 170 um in the small domains (cfg_clk), with 140 ps of pin slew.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60
foreach root {clk cfg_clk} {
  puts [pull_leaf_drivers $root 20.0]
}
# Nine scalar-unit registers on one leaf lay up to 41 um from their driver after the pull, and two of them read
# 61 ps of clock-pin slew at TT on the routed block (limit 60 ps). A second round splits what one leaves too wide.
foreach round {1 2} {
  foreach root {clk cfg_clk} {
    puts [split_far_leaves $root 25.0]
  }
}
estimate_parasitics -placement

set port_registers [port_registers]
foreach root {clk cfg_clk} {
  puts "built: [leaf_summary $root $port_registers]"
}

# PORT WINDOW
# 5% of each clock's period, as sign-off measures it. Gates whose port registers come late move up a level.
puts [check_port_window clk $port_registers 62.5]
puts [check_port_window cfg_clk $port_registers 250.0]
foreach line [advance_gates clk $port_registers 40.0] {
  puts $line
}
estimate_parasitics -placement
puts [check_port_window clk $port_registers 62.5]

# SRAM CLOCK PINS ON
foreach line [hang_srams $srams 150.0] {
  puts $line
}

# SPARE FLOP CLOCKS ON
# A tap up to 160 um away: in lane 3, the nearest free-running net early enough lies 130 um from two clusters.
foreach line [hang_spares $spare_entries 160.0] {
  puts $line
}
estimate_parasitics -placement
puts [check_port_window clk $port_registers 62.5]

# SCAN ORDER
source flow/scan_reorder.tcl
reorder_scan_chains $build/cts_chains.tsv 25.0
set port_registers [port_registers]

# PORT BUFFERS
# Every port that switches meets a buffer and nothing else, as sign-off requires. buffer_ports leaves out the clock
# ports and inputs under case analysis, so scan_en, which is free in shift, gets its buffer by hand.
estimate_parasitics -placement
buffer_ports -inputs -outputs
insert_buffer -net scan_en -buffer_cell BUFx16f_ASAP7_75t_R -buffer_name scan_en_port_buffer

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints constraints/srif_func.sdc
estimate_parasitics -placement
slack_summary "tree built"

# LEGALIZATION
detailed_placement
estimate_parasitics -placement
slack_summary "legalized"

# TIMING REPAIR
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
slack_summary "setup repaired"
# Hold repair may use the kit's delay cells, which the platform bars with the other weak xp cells. One of them
# does the work of three or four BUFx2 on an SRAM input.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

# The scan input of every flop is timed in this mode too, and each chain link has about 12 ps of hold slack at
# the fast corner. A margin of 20 ps would put a buffer on every one of the 17,874 links, so it is 10 ps.
repair_timing -hold -hold_margin 10 -verbose
slack_summary "hold repaired"

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
slack_summary "final"
foreach root {clk cfg_clk} {
  puts "final: [leaf_summary $root $port_registers]"
}

write_db $build/cts.odb
