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

# Collect the scan flops and cut the curve into chains of equal length
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SCAN_FLOP)} {
    lappend flops $inst
  }
}
set flops [curve_order $flops]
set chain_count [llength $chains]
set flop_count [llength $flops]
puts "scan: $flop_count flops in $chain_count chains"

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

  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $in_net
  }
  set previous $in_net
  foreach flop $members {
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
  puts "scan: chain $chain from [$scan_in getName] to [$scan_out getName], [llength $members] flops"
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
