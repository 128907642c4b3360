# Pin placement stage

source flow/common/load.tcl
source $::env(PLAN)
load_stage macros

# Place each pin on its edge and track
foreach place $pin_places {
  lassign $place name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Check that every port has a placed pin
set unplaced 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "port [$bterm getName] has no pin"
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced ports have no pin"
}
puts "pins: [llength $pin_places] placed"

save_stage pins
