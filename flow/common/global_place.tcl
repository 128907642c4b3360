# Global placement stage

source flow/common/load.tcl
source $::env(PLAN)
load_stage port_registers
read_constraints
check_constraints

# Spread the cells with timing weights
global_placement -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

report_placed global_place

save_stage global_place
