# Spare cell stage

source flow/common/load.tcl
source $::env(PLAN)
load_stage scan_stitch
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Each cluster holds this mix in two rows, inputs tied low. The flop has no scan input, so no
# chain can take it, and its clock joins the ungated clock net.
set flavor [lindex [split $::env(TAP_CELL) _] end]
set cluster_rows {
  {inv0 INVx2 inv1 INVx2 inv2 INVx2 buf0 BUFx2 buf1 BUFx2 nand2 NAND2x1 nor2 NOR2x1 ao21 AO21x1}
  {aoi21 AOI21x1 oa21 OA21x2 oai21 OAI21x1 xor2 XOR2x1 dff DFFHQNx1 tielo TIELOx1}
}
set cluster_width 0
foreach row $cluster_rows {
  set width 0
  foreach {role cell} $row {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$flavor]
    if {$master eq "NULL"} {
      error "spares: no cell ${cell}_ASAP7_75t_$flavor"
    }
    set masters($role) $master
    incr width [$master getWidth]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}
set cells_per_cluster [expr {[llength [join $cluster_rows]] / 2}]

# Find the rows that hold logic, clear of the macros' halo
lassign $macro_halo halo_x halo_y
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - round($halo_x * $units)}] [expr {[$box yMin] - round($halo_y * $units)}] \
      [expr {[$box xMax] + round($halo_x * $units)}] [expr {[$box yMax] + round($halo_y * $units)}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}
set rows_by_y [dict create]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_by_y [$box yMin] $row
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set row_area [expr {$row_area - double($dx) * $dy}]
    }
  }
}

# Share of the grid square around a point that global placement filled with cells. A point
# holds logic from a tenth on.
set movable {}
set fixed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    set master [$inst getMaster]
    lappend movable [list {*}[$inst getLocation] [expr {double([$master getWidth]) * [$master getHeight]}]]
  }
}
proc logic_share {x y pitch} {
  set area 0
  set reach [expr {$pitch / 2}]
  foreach cell $::movable {
    lassign $cell cell_x cell_y cell_area
    if {abs($cell_x - $x) <= $reach && abs($cell_y - $y) <= $reach} {
      set area [expr {$area + $cell_area}]
    }
  }
  return [expr {$area / (double($pitch) * $pitch)}]
}

# Place one cluster with its lower row at y, shifted east past any fixed cell in its way
proc place_cluster {name x y create} {
  global block masters cluster_rows cluster_width keepouts rows_by_y fixed
  set row_height [[[lindex [dict get $rows_by_y $y] 0] getBBox] dy]
  set site [[[lindex [dict get $rows_by_y $y] 0] getSite] getWidth]
  set rows {}
  foreach offset {0 1} {
    set row_y [expr {$y + $offset * $row_height}]
    if {![dict exists $rows_by_y $row_y]} {
      return 0
    }
    lappend rows $row_y
  }
  for {set tries 0} {$tries < 20} {incr tries} {
    set box [list $x $y [expr {$x + $cluster_width}] [expr {$y + 2 * $row_height}]]
    if {[overlaps $box $keepouts]} {
      return 0
    }
    set inside 1
    foreach row_y $rows {
      set found 0
      foreach row [dict get $rows_by_y $row_y] {
        set row_box [$row getBBox]
        if {$x >= [$row_box xMin] && $x + $cluster_width <= [$row_box xMax]} {
          set found $row
        }
      }
      if {$found eq 0} {
        set inside 0
      } else {
        set row_of($row_y) $found
      }
    }
    if {!$inside} {
      return 0
    }
    set blocker {}
    foreach other $fixed {
      if {[overlaps $box [list $other]]} {
        lappend blocker [lindex $other 2]
      }
    }
    if {![llength $blocker]} {
      break
    }
    set x [tcl::mathfunc::max {*}$blocker]
    set origin [[$row_of([lindex $rows 0]) getBBox] xMin]
    set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
  }
  if {[llength $blocker]} {
    return 0
  }
  if {!$create} {
    return 1
  }

  # Create the cells, tie their inputs and clock the flop
  set tie [odb::dbNet_create $block ${name}_lo]
  set cells {}
  foreach row_y $rows row_cells $cluster_rows {
    set cell_x $x
    foreach {role cell} $row_cells {
      set inst [odb::dbInst_create $block $masters($role) ${name}_$role]
      $inst setOrient [$row_of($row_y) getOrient]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      incr cell_x [$masters($role) getWidth]
      lappend cells $inst
    }
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $::clock_net
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie
      } elseif {[$inst getName] eq "${name}_tielo"} {
        $iterm connect $tie
      }
    }
  }
  return [llength $cells]
}

# Points of a grid whose surroundings hold logic and whose cluster fits
proc grid_points {pitch verbose} {
  global block rows_by_y
  set core [$block getCoreArea]
  set columns [expr {int(([$core dx] - $pitch / 2) / $pitch) + 1}]
  set lines [expr {int(([$core dy] - $pitch / 2) / $pitch) + 1}]
  set points {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + $pitch / 2 + $column * $pitch}]
      set y [expr {[$core yMin] + $pitch / 2 + $line * $pitch}]
      set share [logic_share $x $y $pitch]
      if {$share < 0.1} {
        if {$verbose} {
          puts [format "spares: point %d %d has %.0f%% logic around it" $line $column [expr {100 * $share}]]
        }
        continue
      }

      # Snap to the row below the point and to its sites
      set row_y {}
      foreach candidate [lsort -integer [dict keys $rows_by_y]] {
        if {$candidate <= $y} {
          set row_y $candidate
        }
      }
      if {$row_y eq ""} {
        continue
      }
      set row [lindex [dict get $rows_by_y $row_y] 0]
      set site [[$row getSite] getWidth]
      set origin [[$row getBBox] xMin]
      set snapped [expr {$origin + (($x - $origin) / $site) * $site}]
      set name [format "spare_%02d_%02d" $line $column]
      if {[place_cluster $name $snapped $row_y 0]} {
        lappend points [list $name $snapped $row_y]
      } elseif {$verbose} {
        puts [format "spares: point %d %d has no room clear of macros and fixed cells" $line $column]
      }
    }
  }
  return $points
}

# Take the coarsest grid, in steps of 5% from the pitch that the rows' area gives, that holds
# at least the level's number of clusters
set clusters $::env(SPARE_CLUSTERS)
set pitch [expr {round(sqrt($row_area / $clusters))}]
while {[llength [grid_points $pitch 0]] < $clusters} {
  set pitch [expr {round($pitch * 0.95)}]
  if {$pitch < 5 * $units} {
    error "spares: no grid holds $clusters clusters"
  }
}
puts [format "spares: %d clusters asked, grid pitch %.1f um" $clusters [expr {$pitch / double($units)}]]

# Create the clusters
set clock_net [[$block findBTerm clk] getNet]
set cells 0
set points [grid_points $pitch 1]
foreach point $points {
  lassign $point name x y
  incr cells [place_cluster $name $x $y 1]
  puts [format "spares: %s at %.2f %.2f" $name [expr {$x / double($units)}] [expr {$y / double($units)}]]
}
puts "spares: [llength $points] clusters of $cells_per_cluster cells, $cells cells"

# Keep the gates from repair and removal. The flops stay free, since the tree builder refuses a
# dont_touch sink.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_lo [$net getName]]} {
    $net setDoNotTouch 1
  }
}
connect_supplies
check_supplies

save_stage spares
