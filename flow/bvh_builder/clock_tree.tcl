# Top clock tree stage

source flow/common/load.tcl
source flow/common/corners.tcl
source $::env(PLAN)
source flow/bvh_builder/clock_groups.tcl
load_stage_corners detail_place
set block [ord::get_db_block]
read_constraints
set_clock_wires
set reports [file join $out_dir reports]
set trunk_cell BUFx12f_ASAP7_75t_L
set ::delay_cell BUFx4_ASAP7_75t_L

# Find the clock port's net and its sinks
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_y [[[lindex [$clock_port getBPins] 0] getBBox] yCenter]

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Take the engine clock pins off the clock. The engines get branches of their own, balanced
# against their insertion delay. The SRAMs stay sinks of the tree of their group.
set engine_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $engine_master} {
    lappend engine_pins $iterm
    $iterm disconnect
  }
}
puts "clock tree: [llength $engine_pins] engine clock pins taken off the clock"

# Place a buffer of the trunk, driven by one net, and return the net that it drives
proc trunk_buffer {name cell input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s at %.1f %.1f" $name $x $y]
  return $net
}

# Sort the top's own sinks into the west strip, the east strip and the two halves of the
# channels between the engine columns, and give the registers that capture each engine's
# outputs a group of their own
lassign $vertical_channel channel_west channel_east
set channel_x [expr {($channel_west + $channel_east) / 2}]
lassign $horizontal_channel channel_south channel_north
set channel_y [expr {($channel_south + $channel_north) / 2}]
set link_registers [find_link_registers]
set groups {west east {channel west} {channel east}}
foreach engine [lsort -unique [dict values $link_registers]] {
  lappend groups "link $engine"
}
foreach group $groups {
  set sinks($group) {}
}
foreach iterm [$clock_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  set x [microns $x]
  set group [clock_group_of $x]
  set name [[$iterm getInst] getName]
  if {[dict exists $link_registers $name]} {
    set group "link [dict get $link_registers $name]"
  }
  lappend sinks($group) $iterm
}
set groups [lmap group $groups {
  if {![llength $sinks($group)]} continue
  puts "clock tree: [llength $sinks($group)] sinks in group $group"
  set group
}]

# Run the trunk from the south clock pin up the vertical channel to its crossing with the
# horizontal channel, with a buffer near the pin and one halfway
set trunk_x $channel_x
set net [trunk_buffer clock_trunk_south $trunk_cell $clock_net $trunk_x [expr {[microns $port_y] + 2.0}]]
set net [trunk_buffer clock_trunk_middle $trunk_cell $net $trunk_x [expr {$channel_y / 2}]]
set centre_net [trunk_buffer clock_trunk_centre $trunk_cell $net $trunk_x $channel_y]

# Branch west and east along the horizontal channel. Each side has a tap for the pair of
# engine clock pins in its column and a run on to the root of its strip's tree.
foreach side {west east} {
  set engine_x {}
  foreach iterm $engine_pins {
    lassign [$iterm getAvgXY] found x y
    if {([microns $x] < $channel_x) == ($side eq "west")} {
      lappend engine_x [microns $x]
    }
  }
  set tap_x [lindex $engine_x 0]
  set tap_net($side) [trunk_buffer clock_engine_$side $trunk_cell $centre_net $tap_x $channel_y]
  foreach iterm $engine_pins {
    lassign [$iterm getAvgXY] found x y
    if {([microns $x] < $channel_x) == ($side eq "west")} {
      $iterm connect $tap_net($side)
    }
  }
  set input_net($side) [trunk_buffer clock_run_$side $trunk_cell $centre_net $tap_x $channel_y]
}

# Give each group of sinks a root at its centre, on the horizontal channel for the two strips,
# fed from the run on its side
proc root_name {group} {
  return clock_root_[string map {" " _} $group]
}
proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}
foreach group $groups {
  lassign [centre_of $sinks($group)] root_x root_y
  if {$group in {west east}} {
    set root_y $channel_y
  }
  set input $input_net([expr {$root_x < $channel_x ? "west" : "east"}])
  set root_nets($group) [trunk_buffer [root_name $group] $trunk_cell $input $root_x $root_y]
  foreach iterm $sinks($group) {
    $iterm disconnect
    $iterm connect $root_nets($group)
  }
}

# Build the trees behind the clock gates first, and then each group's tree from its root.
# A group's tree is balanced against the time behind its gates only when it can see it. The
# groups are balanced against each other below, so no tree is made to wait for another.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $buffers -clk_nets $gated_nets {*}$::env(TREE_OPTIONS)
puts "clock tree: trees behind [llength $gated_nets] clock gates"
clock_tree_synthesis -root_buf $trunk_cell -buf_list $buffers -no_tree_balance \
  -clk_nets [lmap group $groups {$root_nets($group) getName}] {*}$::env(TREE_OPTIONS)
estimate_parasitics -placement

connect_supplies

# Put one small buffer in front of each root of a list
proc delay_roots {roots} {
  foreach root $roots {
    lassign [[[ord::get_db_block] findInst $root] getLocation] x y
    insert_buffer -buffer_cell $::delay_cell -load_pins [list [get_pins $root/A]] \
      -location [list [microns $x] [microns $y]] -buffer_name ${root}_delay -net_name ${root}_delay
  }
}

# Group means at both corners, as a dict from corner to group to mean
proc corner_means {} {
  estimate_parasitics -placement
  set means [dict create]
  foreach corner {slow fast} {
    dict set means $corner [clock_group_means $corner $::views]
  }
  puts "clock tree: group means [join [lmap {group mean} [dict get $means slow] {
    format "%s %.1f/%.1f" $group $mean [dict get $means fast $group]}] {, }] ps at SS/FF"
  return $means
}

# Delay the top's groups, step by step, until each is clocked with the latest of them at the
# slow corner. The target stays that of the first reading, so that a group which ends a step
# late does not pull the others after it. The groups' trees are made of the same cells, so
# they stay together at the fast corner.
set views [dict create slow $::env(BLOCK_SLOW_LIBS) fast $::env(BLOCK_FAST_LIBS)]
set top_groups [lmap group {west {channel west} {channel east} east} {
  if {$group ni $groups} continue
  set group
}]
set step_ps 12.0
set means [dict get [corner_means] slow]
set target [tcl::mathfunc::max {*}[lmap group $top_groups {dict get $means $group}]]
puts [format "clock tree: the top's groups are balanced to %.1f ps at the slow corner" $target]
for {set step 0} {$step < 12} {incr step} {
  set late [lmap group $top_groups {
    if {[dict get $means $group] >= $target - $step_ps} continue
    root_name $group
  }]
  if {![llength $late]} {
    break
  }
  delay_roots $late
  set means [dict get [corner_means] slow]
}
set means [corner_means]

# Delay each engine branch until the engines' registers are clocked with the top's. The
# engines' own trees are faster at the fast corner than the top's, so the branch is set by
# the mean of the two corners' gaps. Routed and extracted, the engines come out about 14 ps
# later against the top's registers at both corners than this estimate says (the top's tree
# has long wires, the branches short ones), so the gap is counted less that allowance.
set routing_allowance_ps 14.0
foreach side {west east} {
  for {set step 0} {$step < 16} {incr step} {
    set gaps [lmap corner {slow fast} {
      expr {[dict get $means $corner top] - [dict get $means $corner "engines $side"] - $routing_allowance_ps}
    }]
    if {[tcl::mathop::+ {*}$gaps] / 2 < 0.8 * $step_ps} {
      break
    }
    delay_roots clock_engine_$side
    set means [corner_means]
  }
}

# Delay each engine's link capture group until it leads the top's mean by at most 30 ps at
# SS. A lead keeps the capture clock near the engine's output registers, which are among its
# earliest, but sign-off holds every register at a port of the top, these included, within
# 50 ps of the mean, and a routed group came out up to 10 ps off this estimate.
foreach group $groups {
  if {![string match link* $group]} {
    continue
  }
  for {set step 0} {$step < 16} {incr step} {
    if {[dict get $means slow top] - [dict get $means slow $group] <= 30.0} {
      break
    }
    delay_roots [root_name $group]
    set means [corner_means]
  }
}

# Delay the registers that their group's tree clocks far ahead of the group, such as a few
# registers on a root beside gated branches, with one small buffer in front of them on their
# leaf net at a time
for {set step 0} {$step < 6} {incr step} {
  estimate_parasitics -placement
  set means [clock_group_means slow $views]
  set early_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    set group [register_group $inst [lindex [split [get_full_name $pin] /] end]]
    if {![dict exists $means $group] || [string match link* $group]} {
      continue
    }
    lassign [pin_arrival $pin slow] early late
    if {($early + $late) / 2 < [dict get $means $group] - 2 * $step_ps} {
      dict lappend early_pins [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  if {![dict size $early_pins]} {
    break
  }
  dict for {net pins} $early_pins {
    puts "clock tree: [llength $pins] registers on $net delayed"
    insert_buffer -buffer_cell $::delay_cell -load_pins $pins -buffer_name clock_skew_delay -net_name clock_skew_delay
  }
}

# Legalize the tree's buffers
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners clock_tree
report_clock_groups $reports/clock_tree_groups.txt $views

save_stage clock_tree
