source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE SYNTHESIS
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

if { $::env(SYNTH_HIERARCHICAL) } {
  synth -run :fine
  if { [env_var_exists_and_non_empty SYNTH_MINIMUM_KEEP_SIZE] } {
    convert_liberty_areas
    keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  } else {
    keep_hierarchy
  }
  synth -flatten -run coarse:fine {*}$synth_args
} else {
  synth -flatten -run :coarse {*}$synth_args
  yosys proc
  flatten

  # Each register's own wire is marked so that opt_clean keeps it, and not an alias such as a select with a
  # constant index, as the name of the net that the flip-flop drives.
  setattr -set rtl_register 1 t:*dff* {%co1:+[Q]} w:* %i
  synth -flatten -run coarse:fine {*}$synth_args
}

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# FINE SYNTHESIS
# The RTL check starts a register without reset at 0, so it cannot pair one that bit-level passes remove because
# its input is a constant 1 (u_reduce.u_tree_fma.tree_carry[49]). A zero initial value keeps such registers up to
# mapping. Aliases are purged first so that the value lands on the register's own wire.
opt -fast -full
memory_map
opt -full
opt_clean -purge
setundef -zero -init t:\$dff t:\$dffe
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast
chformal -remove
delete t:\$print
opt -purge
attrmap -remove init

# Registers keep their RTL names, which the equivalence check matches.
splitnets
renames -wire t:*DFF*
setattr -unset rtl_register a:rtl_register

# CLOCK GATES
# A synchronous reset that overrides the enable is folded into the data and the enable first, so the reset also
# opens the gate and a gated register still sees it.
dfflegalize -cell {$_DFF_P_} x -cell {$_DFFE_PP_} x -cell {$_DFFE_PN_} x
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(SRIF_GATE_MIN_FLOPS)
tee -o $::env(REPORTS_DIR)/synth_clockgate.txt select -count t:ICGx1_ASAP7_75t_R

# MAPPING
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

# REPORTS AND NETLIST
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
