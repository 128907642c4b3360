# Floorplan stage

source flow/common/load.tcl
source $::env(PLAN)

# Read the synthesized netlist and its constraints
read_platform
read_verilog $::env(NETLIST)
link_design $level
read_constraints
check_constraints

# Make the die, the rows and the tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)

save_stage floorplan
