# Port register stage

source flow/common/load.tcl
load_stage scan_swap
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Room left free on each side of a port register, for the reset gates and hold buffers
# that join it
set gap [ord::microns_to_dbu 0.54]

# Deepest logic level between a port and its register, such as a synchronous reset gate
set reach 2

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# Registers whose data input a port reaches through at most $reach small gates
proc registers_after {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
      continue
    }
    if {$depth >= $::reach || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[registers_after [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

# Register that drives a port through at most $reach buffers or inverters
proc register_before {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      return $inst
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    if {$depth >= $::reach || [llength $inputs] != 1} {
      return ""
    }
    return [register_before [lindex $inputs 0] [expr {$depth + 1}]]
  }
  return ""
}

proc drives_clock_pins {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Put a buffer between each input port and the logic that it meets, since every port that
# switches needs a buffer or a register at its pin. Repair must not take it out again. Clock
# and scan ports get their own trees.
set port_buffer [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL" ||
      [string match scan_* [$bterm getName]] || [drives_clock_pins $net]} {
    continue
  }
  set logic {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && !([is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "D")} {
      lappend logic $iterm
    }
  }
  if {![llength $logic]} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]_port_buffer
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set buffered_net [odb::dbNet_create $block ${name}_out]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $buffered_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered_net
  set pin [$bterm getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr buffered
}
connect_supplies
puts "port registers: $buffered input ports buffered where they meet logic"

# Find each port's register and the point of its pin. Clock and scan ports are left out,
# since the scan chains are stitched by location later.
set targets {}
set skipped {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [string match scan_* $name] ||
      [drives_clock_pins $net]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set registers [registers_after $net 0]
  } else {
    set registers [register_before $net 0]
  }
  if {[llength $registers] != 1} {
    lappend skipped "$name ([llength $registers] registers)"
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lappend targets [list [lindex $registers 0] $name $x $y]
}

# Find each register of a top that drives one input of a hardened block alone, such as a link
# credit, and the point of that pin. The block's budget leaves the top only the outside share
# of the cycle, and a register placed among the logic that feeds it can sit far across the die.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $::env(MACROS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2 ||
        [string match scan_* [[$iterm getMTerm] getName]] || [drives_clock_pins $net]} {
      continue
    }
    set register [register_before $net 0]
    if {$register ne ""} {
      lassign [$iterm getAvgXY] found x y
      lappend targets [list $register "[$inst getName]/[[$iterm getMTerm] getName]" $x $y]
    }
  }
}

# Collect the rows and what already stands in them: taps, end caps and macros
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  foreach entry $rows {
    lassign $entry row row_x0 row_y0 row_x1 row_y1
    if {[$box yMin] < $row_y1 && [$box yMax] > $row_y0} {
      dict lappend taken $row_y0 [list [$box xMin] [$box xMax]]
    }
  }
}

# Nearest place in a row to a point, clear of what stands there by the gap
proc nearest_in_row {entry width target_x} {
  global taken gap
  lassign $entry row row_x0 row_y0 row_x1 row_y1
  set site [[$row getSite] getWidth]
  set spans {}
  if {[dict exists $taken $row_y0]} {
    foreach span [dict get $taken $row_y0] {
      if {[lindex $span 1] > $row_x0 && [lindex $span 0] < $row_x1} {
        lappend spans $span
      }
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set best ""
  set start $row_x0
  foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
    lassign $span low high
    set left [expr {$start == $row_x0 ? $start : $start + $gap}]
    set right [expr {$low == $row_x1 ? $low - $width : $low - $gap - $width}]
    if {$right >= $left} {
      set x [expr {min(max($target_x, $left), $right)}]
      set x [expr {$row_x0 + (($x - $row_x0 + $site - 1) / $site) * $site}]
      if {$x > $right} {
        set x [expr {$x - $site}]
      }
      if {$x >= $left && ($best eq "" || abs($x - $target_x) < abs($best - $target_x))} {
        set best $x
      }
    }
    set start [expr {max($start, $high)}]
  }
  return $best
}

# Place each register on the row place nearest its pin, in the order of the pins along
# their edges, and fix it there so that placement builds the rest around it
set placed 0
set farthest 0
set order [lsort -integer -index 2 [lsort -integer -index 3 $targets]]
foreach target $order {
  lassign $target inst port pin_x pin_y
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set target_x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set target_y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  set best ""
  foreach entry $rows {
    lassign $entry row row_x0 row_y0 row_x1 row_y1
    set rise [expr {abs($row_y0 - $target_y)}]
    if {$best ne "" && $rise >= [lindex $best 0]} {
      continue
    }
    set x [nearest_in_row $entry $width $target_x]
    if {$x eq ""} {
      continue
    }
    set cost [expr {$rise + abs($x - $target_x)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $entry $x]
    }
  }
  if {$best eq ""} {
    error "no row place is left for the register of port $port"
  }
  lassign $best cost entry x
  lassign $entry row row_x0 row_y0
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y0
  $inst setPlacementStatus FIRM
  dict lappend taken $row_y0 [list $x [expr {$x + $width}]]
  set distance [expr {abs($x + $width / 2 - $pin_x) + abs($row_y0 + $height / 2 - $pin_y)}]
  set farthest [expr {max($farthest, $distance)}]
  incr placed
}
puts "port registers: $placed placed next to their pins, the farthest [format %.1f [ord::dbu_to_microns $farthest]] um away"
if {[llength $skipped]} {
  puts "port registers: no single register next to [llength $skipped] ports: [join [lrange $skipped 0 9] {, }]"
}

save_stage port_registers
