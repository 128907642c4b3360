# Detailed route stage

source flow/common/load.tcl
source flow/common/corners.tcl
load_stage_corners global_route
set reports [file join $out_dir reports]
set ::clock_tree_built 1
read_constraints

# Route on the tracks of the level's layers, and cure antennas at the end
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/detail_route_drc.rpt -verbose 1

# Count what the router left, and the antennas on the wires
set violations [llength [lsearch -all [split [read_file $reports/detail_route_drc.rpt] "\n"] "violation type:*"]]
set antennas [check_antennas -report_file $reports/detail_route_antennas.txt]
puts "detail route: $violations violations left, $antennas antenna violations"

save_stage detail_route
