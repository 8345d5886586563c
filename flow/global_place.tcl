read_db build/srif/scan.odb
source flow/kit.tcl
read_constraints constraints/srif_func.sdc
require_constrained

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60

# SPARE CELLS
source flow/spares.tcl

# ELECTRICAL REPAIR
# High fanout nets (scan_en, resets, enables) get buffer trees before the cells are legalized. The resizer leaves
# a net under case analysis alone, so scan_en, held low in this mode, is freed for the repair.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect
require_supplies -floorplanning

write_db build/srif/global_place.odb
