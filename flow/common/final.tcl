# Filler and final layout stage

source flow/common/load.tcl
source flow/common/corners.tcl
load_stage_corners leakage
set reports [file join $out_dir reports]

# Fill every gap in the rows with plain filler cells of each threshold flavour, since a
# filler must match the implant of its neighbours. Decap cells are left out, because their
# M1 shapes can come too close to the routed wires.
filler_placement $::env(FILL_CELLS)
connect_supplies
check_supplies
check_placement -verbose

# Write the final layout before extraction, which drops the router's patches
save_stage final
write_def [file join $out_dir final.def]
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] [file join $out_dir final.v]

# Time the extracted layout at both corners
set ::clock_tree_built 1
read_constraints
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file join $out_dir final.spef]
read_spef [file join $out_dir final.spef]
report_corners final
report_cell_usage -verbose > $reports/final_cells.txt
