# Repair stage after the clock tree

source flow/common/load.tcl
source flow/common/corners.tcl
load_stage_corners clock_tree

# Read the constraints again with the tree built, so that the port budgets count from the
# registers' mean clock arrival
set ::clock_tree_built 1
read_constraints
check_constraints
set_clock_wires
estimate_parasitics -placement
report_corners timing_repair_before

# Repair slew and load on the new clock and scan nets, then setup at the slow corner. Pin
# swaps are left out, because with them the repair rebuilds whole cones of synthesized logic
# whenever a fraction of a picosecond favours it, and swapped about 600 synthesized cells for
# 780 repair cells in the engine.
repair_design
repair_timing -setup -skip_pin_swap

# Repair hold at both corners with the level's margin
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Legalize, and stop on any cell out of place
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners timing_repair

save_stage timing_repair
