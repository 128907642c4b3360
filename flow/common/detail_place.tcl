# Repair and detailed placement stage

source flow/common/load.tcl
source $::env(PLAN)
load_stage spares
read_constraints
check_constraints
estimate_parasitics -placement

# Repair slew, load and fanout, then setup, on the scan enable tree too
repair_design
repair_timing -setup

# Legalize, and stop on any cell or macro out of place
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_placed detail_place

save_stage detail_place
write_def [file join $out_dir detail_place.def]
write_verilog -remove_cells $::env(TAP_CELL) [file join $out_dir detail_place.v]
