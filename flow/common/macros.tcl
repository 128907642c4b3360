# Macro placement stage

source flow/common/load.tcl
source $::env(PLAN)
load_stage floorplan
set block [ord::get_db_block]

# Find the macros by master, and give each the slot that its name holds
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
set placed {}
set slot_of {}
foreach inst $macros {
  set name [$inst getName]
  set matches {}
  foreach slot [dict keys $macro_slots] {
    if {[string match *$slot* $name]} {
      lappend matches $slot
    }
  }
  if {[llength $matches] != 1} {
    error "macro $name matches [llength $matches] slots: $matches"
  }
  set slot [lindex $matches 0]
  if {[dict exists $placed $slot]} {
    error "macros [dict get $placed $slot] and $name both match slot $slot"
  }
  lassign [dict get $macro_slots $slot] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  dict set placed $slot $name
  dict set slot_of $name $slot
  puts "macro $name in slot $slot at $x $y $orient"
}
foreach slot [dict keys $macro_slots] {
  if {![dict exists $placed $slot]} {
    error "no macro of the netlist matches slot $slot"
  }
}

# Check that each macro lies in the core, on the site grid, in its planned orientation
# and clear of the others
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set faults 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [dict get $macro_slots [dict get $slot_of $name]] x y orient
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro $name lies outside the core"
    incr faults
  }
  if {([$box xMin] - [$core xMin]) % $site_width} {
    puts "macro $name is off the site grid"
    incr faults
  }
  if {[$inst getOrient] ne $orient} {
    puts "macro $name is [$inst getOrient], not $orient"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "macro $name overlaps [$other getName]"
      incr faults
    }
  }
}
if {$faults} {
  error "$faults faults in the macro placement"
}
puts "macros: [llength $macros] placed in their slots"

# Cut the rows around the macros before the grid lays rails along them
lassign $macro_halo halo_x halo_y
cut_rows -endcap_master $::env(TAP_CELL) -halo_width_x $halo_x -halo_width_y $halo_y

save_stage macros
