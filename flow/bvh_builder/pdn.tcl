# Top power grid stage

source flow/common/load.tcl
source $::env(PLAN)
load_stage pins
connect_supplies

# Lay rails along the top's rows and straps from M5 up, with the M9 straps as the pins
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
foreach rail $grid_rails {
  add_pdn_stripe -grid core -layer $rail -width $grid_rail_width -followpins
}
foreach strap $grid_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Join each layer of the grid to the next one up. The M6/M7 and M8/M9 vias get a wider
# cut pitch, because the default arrays break the kit's via spacing there.
set cut_pitches {M7 0.078 M9 0.114}
set layers [concat $grid_rails [lmap strap $grid_straps {lindex $strap 0}]]
foreach lower [lrange $layers 0 end-1] upper [lrange $layers 1 end] {
  if {[dict exists $cut_pitches $upper]} {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch [dict get $cut_pitches $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper]
  }
}

# Join the engines' M6 pins to the M7 straps that cross them
define_pdn_grid -name engines -macro -cells $engine_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch [dict get $cut_pitches M7]

# Join the SRAMs' M4 pins to the M5 straps above them
define_pdn_grid -name srams -macro -cells $macro_master -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

save_stage pdn
