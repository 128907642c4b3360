# Top global route stage

source flow/common/load.tcl
source flow/common/corners.tcl
source flow/bvh_builder/channels.tcl
source $::env(PLAN)
load_stage_corners timing_repair
set reports [file join $out_dir reports]
set ::clock_tree_built 1
read_constraints

# Route on the top's layers with its capacity reserves
set_top_routing

# Route globally, and stop on any overflow that is left
global_route -congestion_iterations 100 -congestion_report_file $reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners global_route_before

# Repair timing on the global routes, and route the changed nets again. Setup is repaired to
# a margin of 150 ps, because the engines' views time the top's paths into them against the
# engine's own short port paths: the load bus to the far engines then kept 100 ps in the
# top's timing yet used 22 ps more than the engine's outside share, on chains of small
# buffers.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 150
repair_timing -hold -hold_margin 8 -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
global_route -end_incremental

# Check antennas on the global routes
set antennas [check_antennas -report_file $reports/global_route_antennas.txt]
puts "global route: $antennas antenna violations"

estimate_parasitics -global_routing
report_corners global_route
report_channels $reports/route_channels.txt

save_stage global_route
