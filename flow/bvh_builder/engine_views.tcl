# Engine abstract and timing view of one corner

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Read the kit's views of this corner and the placed engine
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(ENGINE_MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ENGINE_DB)

# Read the engine's constraints without their input driving cells, because the view would
# count the driver's delay into every input arc and the top adds its own drivers
set channel [open $::env(ENGINE_SDC)]
set constraints [read $channel]
close $channel
set kept {}
foreach line [split $constraints "\n"] {
  if {![string match "set_driving_cell*" [string trimleft $line]]} {
    lappend kept $line
  }
}
set view_sdc [file join $view_dir bvh_engine_${corner}.sdc]
set channel [open $view_sdc w]
puts $channel [join $kept "\n"]
close $channel
set sdc_mode func
read_sdc $view_sdc

# Time the engine with wires estimated from its placement
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the timing view, and the abstract from the slow session
write_timing_model -library_name bvh_engine_${corner} [file join $view_dir bvh_engine_${corner}.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir bvh_engine.lef]
}
puts "views: wrote the $corner view of bvh_engine to $view_dir"
