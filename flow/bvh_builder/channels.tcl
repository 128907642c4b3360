# Top routing layers and channel usage

# Route signals on M2 to M7 and clocks from M4 up. The top's rows are less than a tenth
# full, so M2 and M3 keep far fewer tracks for the ways into cell pins than in the engine.
# The load bus and the west engines' links need about three quarters of the horizontal
# tracks where the two channels cross.
proc set_top_routing {} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M4-M7
  set_global_routing_layer_adjustment M2 0.2
  set_global_routing_layer_adjustment M3 0.1
  set_global_routing_layer_adjustment M4-M7 0.1
}

# Routing guides of the signal nets, by layer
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

# Count the nets whose guides on a layer cross a cut line. A cut across the horizontal
# channel is a vertical line at x, and one across the vertical channel a horizontal line at y.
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

# Find the cut with the most nets along one part of a channel, stepping in um from first to
# last, and write its usage on each layer against the free tracks there
proc report_worst_cut {channel title guides layers axis first last step low high} {
  set worst {}
  for {set position $first} {$position <= $last} {set position [expr {$position + $step}]} {
    set cut [ord::microns_to_dbu $position]
    set total 0
    set usage {}
    foreach layer_name $layers {
      set used [crossing_nets $guides $layer_name $axis $cut $low $high]
      lappend usage $layer_name $used
      incr total $used
    }
    if {![llength $worst] || $total > [lindex $worst 0]} {
      set worst [list $total $position $usage]
    }
  }
  lassign $worst total position usage
  puts $channel [format "%s: worst cut at %s = %.1f um, %d nets" $title $axis $position $total]
  puts $channel [format "%-6s %8s %8s %8s" layer nets tracks usage]
  foreach {layer_name used} $usage {
    set tracks [free_tracks $layer_name $axis [ord::microns_to_dbu $position] $low $high]
    puts $channel [format "%-6s %8d %8d %7.0f%%" $layer_name $used $tracks [expr {100.0 * $used / max($tracks, 1)}]]
  }
  puts $channel ""
}

# Report both halves of the horizontal channel, from the array's west edge to the vertical
# channel and from there to the array's east edge, and the vertical channel above and below
# the crossing
proc report_channels {path} {
  global horizontal_channel vertical_channel engine_master
  set block [ord::get_db_block]
  set west ""
  set east ""
  set south ""
  set north ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $engine_master} {
      continue
    }
    set box [$inst getBBox]
    foreach {name value compare} [list west [$box xMin] < east [$box xMax] > south [$box yMin] < north [$box yMax] >] {
      set value [ord::dbu_to_microns $value]
      if {[set $name] eq "" || [expr "$value $compare [set $name]"]} {
        set $name $value
      }
    }
  }
  lassign [lmap value $horizontal_channel {ord::microns_to_dbu $value}] channel_low channel_high
  lassign [lmap value $vertical_channel {ord::microns_to_dbu $value}] column_low column_high
  lassign $horizontal_channel channel_south channel_north
  lassign $vertical_channel column_west column_east

  set guides [guides_by_layer]
  set channel [open $path w]
  report_worst_cut $channel "horizontal channel, west half" $guides {M2 M4 M6} x \
    [expr {$west + 1}] [expr {$column_west - 1}] 2 $channel_low $channel_high
  report_worst_cut $channel "horizontal channel, east half" $guides {M2 M4 M6} x \
    [expr {$column_east + 1}] [expr {$east - 1}] 2 $channel_low $channel_high
  report_worst_cut $channel "vertical channel, north part" $guides {M3 M5 M7} y \
    [expr {$channel_north + 1}] [expr {$north - 1}] 2 $column_low $column_high
  report_worst_cut $channel "vertical channel, south part" $guides {M3 M5 M7} y \
    [expr {$south + 1}] [expr {$channel_south - 1}] 2 $column_low $column_high
  close $channel
  puts [string trim [read_file $path]]
}
