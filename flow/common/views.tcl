# Hand-off views of one corner

source flow/common/load.tcl
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Read this corner alone. With several corners loaded, every view would get the slow
# corner's clock-to-output, which hides hold misses at the top.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db [file join $out_dir final.odb]

# Extract the routed layout. The kit has one set of extraction rules for every corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file join $view_dir ${level}_${corner}.spef]
read_spef [file join $view_dir ${level}_${corner}.spef]

# Read the constraints that the models are written from, with the tree built so that the
# port delays count from the mean clock arrival
set sdc_mode func
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Write the timing model, and the abstract and netlist from the slow session
write_timing_model -library_name ${level}_${corner} [file join $view_dir ${level}_${corner}.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $level.lef]
  write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] [file join $view_dir $level.v]
}
puts "views: wrote the $corner views of $level to $view_dir"
