# Engine clock groups of a stage

source flow/common/load.tcl
source flow/common/corners.tcl
source flow/bvh_engine/clock_groups.tcl
set stage $::env(CLOCK_STAGE)
load_stage_corners $stage
set ::clock_tree_built 1
read_constraints
set_clock_wires
set spef [file join $out_dir $stage.spef]
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -global_routing
}

# Mean and spread of each clock group of the floorplan
report_engine_groups [file join $out_dir reports clock_${stage}_groups.txt]

# Leaf and arrival of each spare flop
report_spare_clocks [file join $out_dir reports clock_${stage}_spares.txt]
