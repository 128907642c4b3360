# Top global route and channel usage

source flow/common/load.tcl
source $::env(PLAN)
load_stage detail_place
set block [ord::get_db_block]
set reports [file join $out_dir reports]

# Legalize the global placement, which leaves some cells over the macros
detailed_placement
check_placement

# Route globally on the top's signal layers
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
global_route -verbose -allow_congestion -congestion_report_file $reports/route_congestion.rpt

# Count the nets whose route on a layer crosses a cut line of a channel. A cut across the
# horizontal channel is a vertical line at x, and one across the vertical channel is a
# horizontal line at y.
proc guides_by_layer {} {
  set guides [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    foreach guide [$net getGuides] {
      dict lappend guides [[$guide getLayer] getName] [list [$net getId] [$guide getBox]]
    }
  }
  return $guides
}

proc crossing_nets {guides layer_name axis position low high} {
  set nets [dict create]
  if {![dict exists $guides $layer_name]} {
    return 0
  }
  foreach entry [dict get $guides $layer_name] {
    lassign $entry net box
    if {$axis eq "x"} {
      set crosses [expr {[$box xMin] <= $position && [$box xMax] >= $position &&
                         [$box yMax] > $low && [$box yMin] < $high}]
    } else {
      set crosses [expr {[$box yMin] <= $position && [$box yMax] >= $position &&
                         [$box xMax] > $low && [$box xMin] < $high}]
    }
    if {$crosses} {
      dict set nets $net 1
    }
  }
  return [dict size $nets]
}

# Count the tracks of a layer inside the channel that no supply strap covers at the cut
proc free_tracks {layer_name axis position low high} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set coordinates [expr {$axis eq "x" ? [$grid getGridY] : [$grid getGridX]}]
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
          continue
        }
        if {$axis eq "x" && [$wire xMin] <= $position && [$wire xMax] >= $position} {
          lappend straps [list [$wire yMin] [$wire yMax]]
        } elseif {$axis eq "y" && [$wire yMin] <= $position && [$wire yMax] >= $position} {
          lappend straps [list [$wire xMin] [$wire xMax]]
        }
      }
    }
  }
  set count 0
  foreach coordinate $coordinates {
    if {$coordinate - $half < $low || $coordinate + $half > $high} {
      continue
    }
    set covered 0
    foreach strap $straps {
      lassign $strap strap_low strap_high
      if {$coordinate + $half > $strap_low && $coordinate - $half < $strap_high} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      incr count
    }
  }
  return $count
}

set guides [guides_by_layer]
set to_dbu [ord::microns_to_dbu 1]
lassign [lmap value $horizontal_channel {ord::microns_to_dbu $value}] channel_low channel_high
lassign [lmap value $vertical_channel {ord::microns_to_dbu $value}] column_low column_high

# Scan the west half of the horizontal channel, from the west strip to the vertical channel
set west_cuts {}
set first_x [expr {int([ord::dbu_to_microns $column_low]) - 150}]
for {set x $first_x} {$x < [ord::dbu_to_microns $column_low]} {incr x 2} {
  set position [ord::microns_to_dbu $x]
  set total 0
  set usage {}
  foreach layer_name {M2 M4 M6} {
    set used [crossing_nets $guides $layer_name x $position $channel_low $channel_high]
    lappend usage $layer_name $used
    incr total $used
  }
  lappend west_cuts [list $total $x $usage]
}
set worst_west [lindex [lsort -integer -decreasing -index 0 $west_cuts] 0]

# Scan the vertical channel between the engine rows
set vertical_cuts {}
for {set y 10} {$y < 380} {incr y 4} {
  set position [ord::microns_to_dbu $y]
  if {$position > $channel_low && $position < $channel_high} {
    continue
  }
  set total 0
  set usage {}
  foreach layer_name {M3 M5 M7} {
    set used [crossing_nets $guides $layer_name y $position $column_low $column_high]
    lappend usage $layer_name $used
    incr total $used
  }
  lappend vertical_cuts [list $total $y $usage]
}
set worst_vertical [lindex [lsort -integer -decreasing -index 0 $vertical_cuts] 0]

# Write the usage of each layer at the worst cuts against the free tracks there
set channel_report [open $reports/route_channels.txt w]
lassign $worst_west total x usage
puts $channel_report "horizontal channel, west half: worst cut at x = $x um, $total nets"
puts $channel_report [format "%-6s %8s %8s %8s" layer nets tracks usage]
foreach {layer_name used} $usage {
  set tracks [free_tracks $layer_name x [ord::microns_to_dbu $x] $channel_low $channel_high]
  puts $channel_report [format "%-6s %8d %8d %7.0f%%" $layer_name $used $tracks [expr {100.0 * $used / max($tracks, 1)}]]
}
lassign $worst_vertical total y usage
puts $channel_report ""
puts $channel_report "vertical channel: worst cut at y = $y um, $total nets"
puts $channel_report [format "%-6s %8s %8s %8s" layer nets tracks usage]
foreach {layer_name used} $usage {
  set tracks [free_tracks $layer_name y [ord::microns_to_dbu $y] $column_low $column_high]
  puts $channel_report [format "%-6s %8d %8d %7.0f%%" $layer_name $used $tracks [expr {100.0 * $used / max($tracks, 1)}]]
}
close $channel_report
puts [string trim [read_file $reports/route_channels.txt]]

save_stage global_route
