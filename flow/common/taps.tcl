# Tap cell stage

source flow/common/load.tcl
source $::env(PLAN)
load_stage pdn

# Put taps at the kit's distance and end caps on the rows, clear of the macros' halo
lassign $macro_halo halo_x halo_y
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo_x -halo_width_y $halo_y
connect_supplies
check_supplies

save_stage taps
