# Top clock tree against the engines' insertion

source flow/common/load.tcl
source flow/common/corners.tcl
source $::env(PLAN)
source flow/bvh_builder/clock_groups.tcl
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
set reports [file join $out_dir reports]

# Compare, at each corner, the top's registers with each engine's registers, which the
# clock reaches through its pin and the insertion that its view gives at that pin's slew
set block [ord::get_db_block]
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $engine_master} {
    lappend engines [$inst getName]
  }
}
set engines [lsort $engines]
set views [dict create slow $::env(BLOCK_SLOW_LIBS) fast $::env(BLOCK_FAST_LIBS)]
set channel [open $reports/clock_engines.txt w]
puts $channel "Clock arrival in ps at $stage, registers midway between early and late"
foreach corner {slow fast} {
  lassign [clock_arrivals $corner] earliest latest mean
  puts $channel ""
  puts $channel "$corner corner: top registers from $earliest to $latest, mean $mean"
  puts $channel [format "%-10s %8s %8s %10s %10s %8s" engine pin slew insertion registers "to top"]
  foreach engine $engines {
    lassign [engine_register_arrival $engine $corner [dict get $views $corner]] pin slew inside registers
    puts $channel [format "%-10s %8.1f %8.1f %10.1f %10.1f %+8.1f" $engine $pin $slew $inside $registers \
      [expr {$registers - $mean}]]
  }
}
puts $channel ""
close $channel
report_clock_skew -setup -include_internal_latency -digits 1 >> $reports/clock_engines.txt
report_clock_skew -hold -include_internal_latency -digits 1 >> $reports/clock_engines.txt
puts [string trim [read_file $reports/clock_engines.txt]]

# Mean and spread of each clock group of the floorplan
set link_registers [find_link_registers]
report_clock_groups $reports/clock_${stage}_groups.txt $views
report_gate_groups $reports/clock_${stage}_gates.txt

# Leaf and arrival of each spare flop
report_spare_clocks $reports/clock_${stage}_spares.txt
