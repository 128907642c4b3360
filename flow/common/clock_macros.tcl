# SRAM clock pins on the register tree

# Trace a clock net up through the tree's buffers and inverters, and count them. The net is
# on the free tree when it reaches the clock port without a clock gate, else the count is -1.
proc free_tree_depth {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return $depth
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return -1
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return -1
    }
    set net [lindex $inputs 0]
  }
  return -1
}

# Hang each SRAM clock pin on the register tree, from a leaf buffer of its own beside the
# pin. The buffer takes the input of the nearest leaf of the free tree, so that the SRAM is
# clocked with the registers around it, and its 25 fF pin loads no register's leaf.
proc leaf_drivers {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set registers 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && [[[$iterm getInst] getMaster] isSequential]} {
        incr registers
      }
    }
    if {$registers && $driver ne "" && ![[[$driver getInst] getMaster] isSequential]} {
      set depth [free_tree_depth $net]
      if {$depth >= 0} {
        lappend found [list [$driver getInst] $depth]
      }
    }
  }
  return $found
}

# Hang each SRAM clock pin of a list of {instance pin} pairs on the register tree
proc hang_srams {srams} {
  set block [ord::get_db_block]
  # Take only the leaves at the tree's most common depth. A leaf that the builder hung high up
  # the tree makes its delay up in a long wire, and a short branch from its input would clock
  # the SRAM early (130 ps before its registers, seen once).
  set counts {}
  foreach entry [leaf_drivers] {
    dict lappend counts [lindex $entry 1] [lindex $entry 0]
  }
  set leaves {}
  dict for {depth found} $counts {
    if {[llength $found] > [llength $leaves]} {
      set leaves $found
      set leaf_depth $depth
    }
  }
  puts "clock tree: [llength $leaves] leaves at depth $leaf_depth serve the SRAMs"

  foreach entry $srams {
    lassign $entry inst clock_pin
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set nearest ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $leaf]
      }
    }
    lassign $nearest distance leaf
    set parent ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set parent [$iterm getNet]
      }
    }
    set name [string map {/ _ . _} [$inst getName]]_clock
    set buffer [odb::dbInst_create $block [$leaf getMaster] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    set width [[$leaf getMaster] getWidth]
    $buffer setLocation [expr {$pin_x - $width}] $pin_y
    $buffer setPlacementStatus PLACED
    puts "clock tree: [$inst getName] clocked by ${name}_buffer from [$parent getName], beside leaf [$leaf getName]"
  }
}
