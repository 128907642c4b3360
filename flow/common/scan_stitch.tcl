# Scan stitching stage

source flow/common/load.tcl
load_stage global_place
set block [ord::get_db_block]

# Position of a point along a Hilbert curve over the die. The curve starts in the south-west
# corner and ends in the south-east one, and neighbours along it lie close together.
proc hilbert_index {x y} {
  set die [[ord::get_db_block] getDieArea]
  set side [expr {max([$die dx], [$die dy])}]
  set cells 1024
  set x [expr {min($cells - 1, int(double($x - [$die xMin]) / $side * $cells))}]
  set y [expr {min($cells - 1, int(double($y - [$die yMin]) / $side * $cells))}]
  set index 0
  for {set step [expr {$cells / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$cells - 1 - $x}]
        set y [expr {$cells - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort instances or pins along the curve
proc curve_order {objects} {
  set keyed {}
  foreach object $objects {
    set inst [expr {[string match *dbITerm* $object] ? [$object getInst] : $object}]
    lappend keyed [list [hilbert_index {*}[inst_center $inst]] $object]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# Find the level's own chains by their scan_in bits, which drive nothing yet. The other
# bits pass through the chains of hardened blocks.
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  if {$scan_in eq "NULL"} {
    error "scan_out\[$bit\] has no scan_in\[$bit\]"
  }
  set in_net [$scan_in getNet]
  if {$in_net ne "NULL" && [llength [$in_net getITerms]]} {
    continue
  }
  lappend chains [list $bit $scan_in $bterm]
}
set chains [lsort -integer -index 0 $chains]
if {![llength $chains]} {
  error "no scan_in and scan_out pair is free for a chain of this level"
}

# Clock gate that drives a flop, found through the buffers and inverters on its clock net.
# The tree is not built yet, so a flop on the free tree reaches the clock port and gets "".
proc clock_gate_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return [$driver getName]
    }
    set net [lindex $inputs 0]
  }
  return ""
}

# Group the scan flops by their clock gate
set gate_of [dict create]
set groups [dict create "" {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SCAN_FLOP)} {
    set gate [clock_gate_of $inst]
    dict set gate_of $inst $gate
    dict lappend groups $gate $inst
  }
}
set free_flops [dict get $groups ""]
set groups [dict remove $groups ""]
puts "scan: [llength $free_flops] of [dict size $gate_of] flops on the free tree, the rest behind [dict size $groups] gates"

# Report how far each gate stands from the centre of its flops, and how far they spread.
# Placement keeps a gate beside its enable logic, and the tree builder moves it onto its
# flops later, so a far gate here costs enable wire rather than clock wire.
set micron [$block getDbUnitsPerMicron]
set report [open [file join $out_dir reports scan_stitch_gates.txt] w]
puts $report [format "%-70s %6s %10s %10s" gate flops "to centre" spread]
set farthest {0 ""}
dict for {gate members} $groups {
  set sum_x 0
  set sum_y 0
  foreach flop $members {
    lassign [inst_center $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]
  set spread 0
  foreach flop $members {
    lassign [inst_center $flop] x y
    incr spread [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  }
  set spread [expr {double($spread) / [llength $members] / $micron}]
  lassign [inst_center [$block findInst $gate]] x y
  set distance [expr {double(abs($x - $centre_x) + abs($y - $centre_y)) / $micron}]
  puts $report [format "%-70s %6d %8.1f um %8.1f um" $gate [llength $members] $distance $spread]
  if {$distance > [lindex $farthest 0]} {
    set farthest [list $distance $gate]
  }
}
close $report
puts [format "scan: the farthest gate stands %.1f um from the centre of its flops (%s)" {*}$farthest]

# Flop of a list nearest to a port
proc nearest_flop {flops bterm} {
  set box [$bterm getBBox]
  set nearest ""
  foreach flop $flops {
    lassign [inst_center $flop] x y
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $flop]
    }
  }
  return [lindex $nearest 1]
}

# Reserve for each chain the free-tree flop nearest its scan_out pin as its last flop. A flop
# taken from the chain's own stretch of the curve can stand far from the pin, and the port path
# then needs more wire buffers than its inside share leaves room for beside its hold padding.
# Flops that the level's settings name stay out, such as registers that the clock stage puts in
# an early or late group.
set tail_choices $free_flops
foreach pattern $::env(SCAN_TAIL_EXCLUDE) {
  set tail_choices [lmap flop $tail_choices {
    if {[string match $pattern [$flop getName]]} continue
    set flop
  }]
}
set tails {}
foreach chain $chains {
  set tail [nearest_flop $tail_choices [lindex $chain 2]]
  set tail_choices [lsearch -all -inline -not -exact $tail_choices $tail]
  lappend tails $tail
  set free_flops [lsearch -all -inline -not -exact $free_flops $tail]
}

# Order the flops gate by gate, each gate's flops along the curve and the gates by where their
# flops lie, then cut the order into chains of equal length. Every scan pair between two clock
# branches is a hold path that the tree balances only roughly and took a hold buffer, so a chain
# changes branch only where one gate's flops end. The free tree's flops come last, so that a
# change launches behind a gate and captures ahead of it while the gate's delay is not balanced.
set keyed {}
dict for {gate members} $groups {
  set members [curve_order $members]
  set middle [lindex $members [expr {[llength $members] / 2}]]
  lappend keyed [list [hilbert_index {*}[inst_center $middle]] $members]
}
set flops {}
foreach entry [lsort -integer -index 0 $keyed] {
  lappend flops {*}[lindex $entry 1]
}
lappend flops {*}[curve_order $free_flops]
set chain_count [llength $chains]
set flop_count [llength $flops]
puts "scan: [expr {$flop_count + $chain_count}] flops in $chain_count chains"

# Flops of a list that hang on one gate
proc behind_gate {flops gate} {
  set found {}
  foreach flop $flops {
    if {[dict get $::gate_of $flop] eq $gate} {
      lappend found $flop
    }
  }
  return $found
}

# Stitch each chain from its scan_in port through QN to SI, and drive its scan_out port
# from the last flop. The constant cells that held scan_out low are removed.
set order_file [open [file join $out_dir scan_chains.txt] w]
puts $order_file "# chain scan_in scan_out flops, then the flops from scan_in to scan_out"
set longest 0
set old_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $chains $chain] bit scan_in scan_out
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set members [lrange $flops $first $last]
  set longest [expr {max($longest, [llength $members])}]

  # Move the flop of the first gate nearest scan_in to the start, and end on the reserved flop.
  # A cut along the curve can start a chain anywhere, and the port paths have only the level's
  # inside share of the cycle.
  set tail [lindex $tails $chain]
  set head [nearest_flop [behind_gate $members [dict get $gate_of [lindex $members 0]]] $scan_in]
  set members [list $head {*}[lsearch -all -inline -not -exact $members $head] $tail]

  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $in_net
  }

  # Buffer scan_in at its pin. Sign-off wants a buffer or a register at every port that
  # switches, and takes no scan pin for a register; repair must not take the buffer out.
  set name [string map {[ _ ] {}} [$scan_in getName]]_port_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] $name]
  set previous [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $previous
  set pin [$scan_in getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  set crossings 0
  set previous_gate [dict get $gate_of [lindex $members 0]]
  foreach flop $members {
    if {[dict get $gate_of $flop] ne $previous_gate} {
      incr crossings
      set previous_gate [dict get $gate_of $flop]
    }
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan]
      $output connect $previous
    }
  }

  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old_net ne "NULL"} {
    lappend old_nets $old_net
  }

  puts $order_file "chain $chain [$scan_in getName] [$scan_out getName] [llength $members]"
  foreach flop $members {
    puts $order_file "  [$flop getName]"
  }
  puts "scan: chain $chain from [$scan_in getName] to [$scan_out getName], [llength $members] flops, $crossings crossings between clock gates"
}
close $order_file

# Remove the cells that held scan_out low, a constant and the buffers after it, once they
# drive nothing
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne $net && [$iterm getNet] ne "NULL"} {
        return
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}
foreach net $old_nets {
  remove_unloaded $net
}

if {$longest > 1200} {
  puts "scan: note, the longest chain has $longest flops, over 1,200"
}

# Check that no flop still feeds its own scan input
set loops 0
foreach flop $flops {
  if {[[$flop findITerm SI] getNet] eq [[$flop findITerm QN] getNet]} {
    incr loops
  }
}
if {$loops} {
  error "$loops flops still feed their own scan input"
}

# Take out the buffers and inverter pairs that placement put on scan_en, so that its tree
# is built anew. Loads that an odd number of inverters would feed stop the stage.
proc repeater_polarity {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {![llength $cell]} {
    return ""
  }
  if {[get_property $cell is_buffer]} {
    return 0
  }
  if {[get_property $cell is_inverter]} {
    return 1
  }
  return ""
}

proc collect_loads {net polarity} {
  global repeaters sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set flip [repeater_polarity $inst]
    set output "NULL"
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        set output [$pin getNet]
      }
    }
    if {$flip eq "" || $output eq "NULL" || [llength [$output getBTerms]]} {
      lappend sinks [list $iterm $polarity]
      continue
    }
    lappend repeaters $inst $output
    collect_loads $output [expr {$polarity ^ $flip}]
  }
}

set enable_net [[$block findBTerm scan_en] getNet]
set repeaters {}
set sinks {}
collect_loads $enable_net 0
set inverted [llength [lsearch -all -index 1 $sinks 1]]
if {$inverted} {
  error "$inverted loads take scan_en through an odd number of inverters"
}
set loads {}
foreach sink $sinks {
  set iterm [lindex $sink 0]
  $iterm disconnect
  $iterm connect $enable_net
  lappend loads $iterm
}
foreach {inst output} $repeaters {
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set removed [expr {[llength $repeaters] / 2}]

# Give scan_en a buffer tree. Each buffer sits at the centre of its loads, and a group
# with too many loads is halved across x, and a large one across y too.
set buffer_master [[ord::get_db] findMaster $::env(TREE_BUFFER)]
set leaf_fanout 24
set buffers 0
set depth 0

proc split_loads {loads axis} {
  set keyed [lmap iterm $loads {list [lindex [inst_center [$iterm getInst]] $axis] $iterm}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc drive_loads {loads parent_net level} {
  global block buffer_master leaf_fanout buffers depth
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [inst_center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_${buffers}]
  set net [odb::dbNet_create $block scan_en_tree_${buffers}]
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  incr buffers
  set depth [expr {max($depth, $level + 1)}]

  # Drive a small group directly, else split it and drive each part
  if {[llength $loads] <= $leaf_fanout} {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    return
  }
  set groups [split_loads $loads 0]
  if {[llength $loads] > 2 * $leaf_fanout} {
    set groups [concat {*}[lmap half $groups {split_loads $half 1}]]
  }
  foreach group $groups {
    if {[llength $group]} {
      drive_loads $group $net [expr {$level + 1}]
    }
  }
}

set load_count [llength $loads]

# Drive the pins of hardened blocks from a branch of their own next to the root, because
# their scan_en reaches a whole tree inside them
set block_loads {}
set cell_loads {}
foreach iterm $loads {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend block_loads $iterm
  } else {
    lappend cell_loads $iterm
  }
}
foreach group [list $cell_loads $block_loads] {
  if {[llength $group]} {
    drive_loads $group $enable_net 0
  }
}
connect_supplies
check_supplies
puts "scan: scan_en drives $load_count loads through $buffers buffers, $depth levels deep, after removing $removed placement repeaters"

save_stage scan_stitch
write_def [file join $out_dir scan_stitch.def]
write_verilog -remove_cells $::env(TAP_CELL) [file join $out_dir scan_stitch.v]
