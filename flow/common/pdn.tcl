# Power grid stage

source flow/common/load.tcl
source $::env(PLAN)
load_stage pins
connect_supplies

# Lay rails along the rows and straps above them, with the top straps as the pins
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
foreach rail $grid_rails {
  add_pdn_stripe -grid core -layer $rail -width $grid_rail_width -followpins
}
foreach strap $grid_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Join each layer of the grid to the next one up
set layers [concat $grid_rails [lmap strap $grid_straps {lindex $strap 0}]]
foreach lower [lrange $layers 0 end-1] upper [lrange $layers 1 end] {
  add_pdn_connect -grid core -layers [list $lower $upper]
}

# Join the macros' M4 supply pins to the straps above them
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

save_stage pdn
