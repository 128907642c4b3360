# Trial global route of the placed top

source flow/common/load.tcl
source flow/bvh_builder/channels.tcl
source $::env(PLAN)
load_stage detail_place
set reports [file join $out_dir reports]

# Route globally as the routing stage will
set_top_routing
global_route -verbose -allow_congestion -congestion_report_file $reports/trial_route_congestion.rpt

report_channels $reports/trial_route_channels.txt
