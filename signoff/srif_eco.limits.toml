# SIZE AND KIT
kind = "block"
kit = "asap7"
cells = 100000                       # planned size; the first synthesis at 4 lanes gave 96,829 cells

# CLOCKS BY MODE
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25                     # 800 MHz at SS 0.63 V 100 C
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0                      # 200 MHz configuration clock
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                     # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.150]

# PORT BUDGETS BY INTERFACE
[[timing.port]]
name = "rin_*"                       # residual rows in, west
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.680]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fout_*"                      # factor rows out, east
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.680]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_*"                       # register port, north
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq_done"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"                           # clocks, resets and scan ports in functional mode
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.680]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"                           # every port in scan shift
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# POWER GRID AND ROUTING
[limits]
ir_drop_pct = 2.0                    # static drop per rail

[power]
macro_mw.fakeram_256x128 = 3.0       # each SRAM at full access, for IR analysis

[routing]
top_layer = "M7"                     # signals on M1 to M7
top_supply_layer = "M9"              # power on M8 and M9

# THROUGHPUT
[[goal]]
figure = "bench_retri_cycles"        # 63 states, 32 stack rows, 4 lanes
max = 48000

# OUTLINE
[[goal]]
figure = "die_area_um2"              # die at 54% starting utilization of the frozen netlist, rows rounded
max = 46500
