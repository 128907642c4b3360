# Top macro placement stage

source flow/common/load.tcl
source $::env(PLAN)
load_stage floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Place each engine and SRAM, found by its master and instance name. The placer moves each
# one onto the tracks of its pins, so that mirrored engines keep their pins on track.
foreach site $macro_sites {
  lassign $site master pattern x y orient
  set matches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "$pattern of $master matches [llength $matches] instances"
  }
  set inst [lindex $matches 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-32s %-4s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Check that every block is placed, inside the core and clear of the others
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults 0
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    puts "macro [$inst getName] has no site in the floorplan"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro [$inst getName] lies outside the core"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "macro [$inst getName] overlaps [$other getName]"
      incr faults
    }
  }
}

# Check that every engine pin lies on a track of its layer
proc track_set {layer direction} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set coordinates [expr {$direction eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set tracks [dict create]
  foreach coordinate $coordinates {
    dict set tracks $coordinate 1
  }
  return $tracks
}
set track_sets [dict create]
set engines {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $engine_master} {
    continue
  }
  lappend engines $inst
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set direction [$layer getDirection]
    set key "[$layer getName] $direction"
    if {![dict exists $track_sets $key]} {
      dict set track_sets $key [track_set $layer $direction]
    }
    set box [$iterm getBBox]
    set center [expr {$direction eq "HORIZONTAL" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    if {![dict exists [dict get $track_sets $key] $center]} {
      puts "pin [$inst getName]/[$mterm getName] is off the [$layer getName] tracks"
      incr faults
    }
  }
}

# Check the channels between the engines against their limit
set limit [ord::microns_to_dbu $channel_limit]
foreach inst $engines {
  set box [$inst getBBox]
  foreach other $engines {
    set other_box [$other getBBox]
    set beside [expr {[$other_box xMin] - [$box xMax]}]
    set below [expr {[$box yMin] - [$other_box yMax]}]
    set rows_overlap [expr {[$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]}]
    set columns_overlap [expr {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]}]
    if {($rows_overlap && $beside > 0 && $beside > $limit) || ($columns_overlap && $below > 0 && $below > $limit)} {
      puts "channel between [$inst getName] and [$other getName] is wider than $channel_limit um"
      incr faults
    }
  }
}
if {$faults} {
  error "$faults faults in the macro placement"
}
puts "macros: [llength $macros] placed, engine pins on track, channels within $channel_limit um"

# Cut the rows around the macros now, so that the grid lays no rails under them
lassign $macro_halo halo_x halo_y
cut_rows -endcap_master $::env(TAP_CELL) -halo_width_x $halo_x -halo_width_y $halo_y

# Block the monitor keep-out for cells, and for wires on its layers
lassign [lmap value $keepout {ord::microns_to_dbu $value}] keepout_x1 keepout_y1 keepout_x2 keepout_y2
create_blockage -region $keepout
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
}

# Cut the rows under the keep-out, because the tap inserter cuts rows only at macros
set cut_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y1 || [$box yMin] >= $keepout_y2 ||
      [$box xMax] <= $keepout_x1 || [$box xMin] >= $keepout_x2} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set west_sites [expr {($keepout_x1 - [$box xMin]) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block [$row getName]_west $site [$box xMin] [$box yMin] [$row getOrient] \
      HORIZONTAL $west_sites $site_width
  }
  set east_x [expr {[$box xMin] + (($keepout_x2 - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block [$row getName]_east $site $east_x [$box yMin] [$row getOrient] \
      HORIZONTAL $east_sites $site_width
  }
  odb::dbRow_destroy $row
  incr cut_rows
}
puts "keep-out: $keepout, blocked on $keepout_layers, $cut_rows rows cut"

save_stage macros
