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

# Repair timing on the global routes to the level's setup margin, and route the changed nets
# again. No slew or load repair runs here: the nets broke no limit of the cells' or the
# constraints', and the repair still put 2,630 buffers on the long nets that pass over or
# into the engines (the load bus most of all), for a rule of the router's own. The routed ECO
# stage repairs any limit that the extraction finds broken.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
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
