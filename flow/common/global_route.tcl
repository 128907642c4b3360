# Global route stage

source flow/common/load.tcl
source flow/common/corners.tcl
load_stage_corners timing_repair
set reports [file join $out_dir reports]
set ::clock_tree_built 1
read_constraints

# Route signals on the level's layers and clocks from M4 up. The lower layers lose more of
# their capacity, because M2 and M3 also carry the ways into the cells' M1 pins.
set top_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M4-$top_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$top_layer 0.15

# Route globally, and stop on any overflow that is left
global_route -congestion_iterations 100 -congestion_report_file $reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners global_route_before

# Repair timing on the global routes, and route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
global_route -end_incremental

# Check antennas on the global routes, and repair any with metal bridges, since the kit has
# no diode cell
set antennas [check_antennas -report_file $reports/global_route_antennas.txt]
if {$antennas} {
  repair_antennas -jumper_only
  set antennas [check_antennas -report_file $reports/global_route_antennas.txt]
}
puts "global route: $antennas antenna violations"

estimate_parasitics -global_routing
report_corners global_route

save_stage global_route
