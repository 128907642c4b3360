# Top clock tree stage

source flow/common/load.tcl
source flow/common/corners.tcl
source $::env(PLAN)
source $::env(CLOCK_SCHEDULE)
source flow/bvh_builder/clock_groups.tcl
source flow/bvh_builder/channels.tcl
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
set groups {west east {channel west} {channel east} task {srams west} {srams east} {credit west}
  {credit east}}
foreach engine [lsort -unique [dict values $link_registers]] {
  lappend groups "link $engine"
}
foreach group $groups {
  set sinks($group) {}
}

# The task stream's port registers and the staging SRAMs' write data registers form the task
# group, and the SRAMs groups of their own on each side. A scan chain's last flop stays with
# its strip, as in the engine.
set credit_registers [lmap pin [get_fanin -to [get_pins -of_objects [get_cells -filter "ref_name == $engine_master"] \
  -filter "name == out_credit"] -startpoints_only -flat] {
  [$block findInst [get_full_name [$pin instance]]] getName
}]
set task_registers [lmap cell [get_cells {u_dispatcher.beat_data* u_staging.write_data_held*}] {
  [$block findInst [get_full_name $cell]] getName
}]
set chain_ends [lmap pin [get_fanin -to [get_ports {scan_out[*]}] -startpoints_only -flat] {
  [$block findInst [get_full_name [$pin instance]]] getName
}]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[$iterm getInst] getName] in $task_registers} {
      lappend task_registers [$inst getName]
      break
    }
  }
}
foreach iterm [$clock_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  set x [microns $x]
  set group [clock_group_of $x]
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[dict exists $link_registers $name]} {
    set group "link [dict get $link_registers $name]"
  } elseif {[[$inst getMaster] getName] in $::env(MACROS)} {
    set group "srams [expr {$x < $channel_x ? "west" : "east"}]"
  } elseif {$name in $credit_registers && $name ni $chain_ends} {
    set group "credit [expr {$x < $channel_x ? "west" : "east"}]"
  } elseif {$name in $task_registers && $name ni $chain_ends} {
    set group task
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

# Give each group of sinks a root at its centre, fed from the run on its side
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
  set side [expr {$root_x < $channel_x ? "west" : "east"}]
  if {[string match link* $group]} {
    # Start a link group's tree at its run, so that the tree builder buffers the way to the
    # engine's edge. An unbuffered run is mostly wire, which the corners leave alike, and the
    # group's lead then grows at SS against the engine's tree, which is mostly cells.
    lassign [[[$input_net($side) getFirstOutput] getInst] getLocation] run_x run_y
    lassign [list [microns $run_x] [microns $run_y]] root_x root_y
  }
  set input $input_net($side)
  if {[regexp {^(credit|link) } $group]} {
    # Feed each link and credit group from a run of its own at the trunk's centre. A link
    # group then leaves room to be delayed to its lead, and a delay in front of one group's
    # root loads no net that another group shares.
    set input [trunk_buffer clock_run_[root_name $group] $trunk_cell $centre_net $trunk_x $channel_y]
  }
  set root_nets($group) [trunk_buffer [root_name $group] $trunk_cell $input $root_x $root_y]
  foreach iterm $sinks($group) {
    $iterm disconnect
    $iterm connect $root_nets($group)
  }
}

# Give each SRAM a buffer of its own beside its clock pin, fed from the root of its side. The
# SRAMs are then clocked ahead of the registers that write them, which their 50 ps hold at
# every input asks for.
set sram_index 0
foreach group {{srams west} {srams east}} {
  if {$group ni $groups} {
    continue
  }
  foreach iterm $sinks($group) {
    lassign [$iterm getAvgXY] found x y
    set offset [expr {$group eq "srams west" ? 2.0 : -3.0}]
    set net [trunk_buffer clock_sram_buffer_[incr sram_index] $trunk_cell $root_nets($group) \
      [expr {[microns $x] + $offset}] [microns $y]]
    $iterm disconnect
    $iterm connect $net
  }
}

# Build each clock gate's tree in LVT from its fanout, with the gate at the centre of its
# registers: leaves of equal shares of up to 16 registers under buffers of up to four, so that
# every merge slot gate's 32 registers stand two levels below it, and for the large gates
# leaves within 80 um. A leaf of 32 registers left their clock pins at 109 ps of slew at TT,
# over the kit's 60 ps. The tree builder's own gated trees mixed SLVT and
# LVT over two to five levels for 32 registers, so that their registers moved against the rest
# by up to 10 ps between SS and FF.
proc split_sinks {iterms parts {gaps 1}} {
  if {$parts <= 1} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    list $x $y $iterm
  }]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$wide ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set sorted [lmap point $points {lindex $point 2}]
  set low [expr {$parts / 2}]
  set cut [expr {round([llength $sorted] * double($low) / $parts)}]

  # Cut at a gap of more than 20 um between sinks, so that no share spans it
  set gap 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    set step [expr {[lindex $points $i $axis] - [lindex $points [expr {$i - 1}] $axis]}]
    if {$step > $gap} {
      lassign [list $step $i] gap gap_at
    }
  }
  if {$gaps && [microns $gap] > 20.0} {
    set cut $gap_at
    set low [expr {min($parts - 1, max(1, round($parts * double($cut) / [llength $sorted])))}]
  }
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $low $gaps] \
    [split_sinks [lrange $sorted $cut end] [expr {$parts - $low}] $gaps]]
}
proc sinks_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [microns [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]]
}
proc build_tree {name input iterms leaf_size span branching {gaps 1} {depth 0}} {
  if {!$depth} {
    set shares [expr {[llength $iterms] / double($leaf_size)}]
    set depth [expr {1 + ($shares > 1 ? int(ceil(log($shares) / log($branching) - 1e-9)) : 0)}]
  }
  lassign [centre_of $iterms] x y
  set x [expr {$x + $::tree_offset}]
  if {$depth == 1} {
    set net [trunk_buffer $name BUFx8_ASAP7_75t_L $input $x $y]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    return 1
  }

  # Every leaf stands at the same depth: a share that would fit a leaf higher up gets a buffer of
  # each level above it all the same
  set net [trunk_buffer $name BUFx12f_ASAP7_75t_L $input $x $y]
  set parts 1
  if {[llength $iterms] > $leaf_size || [sinks_span $iterms] > $span} {
    set parts [expr {min($branching, max(2, int(ceil([llength $iterms] / double($leaf_size)))))}]
  }
  set count 0
  set index 0
  foreach share [split_sinks $iterms $parts $gaps] {
    incr count [build_tree ${name}_[incr index] $net $share $leaf_size $span $branching $gaps [expr {$depth - 1}]]
  }
  return $count
}
set tree_offset 0.0
set gate_index 0
set gate_buffers {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gate_index
  set gated_net [[$inst findITerm GCLK] getNet]
  set registers [lmap iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  lassign [centre_of $registers] gate_x gate_y
  $inst setLocation [dbu $gate_x] [dbu $gate_y]
  if {[llength $registers] <= 40} {
    build_tree clock_gate_tree_$gate_index $gated_net $registers 16 1000.0 4 0
  } else {
    build_tree clock_gate_tree_$gate_index $gated_net $registers 16 80.0 4
  }
}
foreach inst [$block getInsts] {
  if {[string match clock_gate_tree_* [$inst getName]]} {
    lappend gate_buffers $inst
    $inst setDoNotTouch 1
  }
}
puts "clock tree: trees of their own for $gate_index clock gates, [llength $gate_buffers] buffers"

# Build each group's tree from its root, with the clock gates as sinks, whose trees stay as
# built. The groups are balanced against each other below, so no tree is made to wait for
# another.
set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf $trunk_cell -buf_list $buffers -no_tree_balance \
  -clk_nets [lmap group $groups {
    if {[string match srams* $group]} continue
    $root_nets($group) getName
  }] {*}$::env(TREE_OPTIONS)
foreach inst $gate_buffers {
  $inst setDoNotTouch 0
}

connect_supplies

# Route globally to balance the groups. The placement estimate took the trunk's long runs for
# up to 20 ps slower than they came out routed, and the far groups came out that much early.
set_top_routing
detailed_placement
global_route -allow_congestion

# Put one small buffer in front of each root of a list, legalize it and route the new nets
proc delay_roots {roots {cell ""}} {
  if {$cell eq ""} {
    set cell $::delay_cell
  }
  global_route -start_incremental
  foreach root $roots {
    lassign [[[ord::get_db_block] findInst $root] getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins [list [get_pins $root/A]] \
      -location [list [microns $x] [microns $y]] -buffer_name ${root}_delay -net_name ${root}_delay
  }
  detailed_placement
  global_route -end_incremental
}

# Group means at both corners, on the global routes unless told to keep the parasitics read
# last, as a dict from corner to group to mean
proc corner_means {{estimate 1}} {
  if {$estimate} {
    estimate_parasitics -global_routing
  }
  set means [dict create]
  foreach corner {slow fast} {
    dict for {group mean} [clock_group_means $corner $::views] {
      dict set means $corner $group [expr {$mean + [route_offset $corner $group]}]
    }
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
# Read every group once on a detailed route of this layout, and take the difference from the
# global routes' reading as each group's offset from here on. Routed and extracted, release 1.3's
# groups came out from 38 ps earlier (channel west) to 8 ps later (the engines) against the mean
# than its global routes said, so a schedule set on the global routes alone missed by that much.
# The wires are taken off again, and the later stages route the layout as before.
set ::route_offsets [dict create]
proc route_offset {corner group} {
  if {[dict exists $::route_offsets $corner $group]} {
    return [dict get $::route_offsets $corner $group]
  }
  return 0.0
}
set global_means [corner_means]
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/clock_tree_drc.rpt -verbose 0
set routed_spef [file join $out_dir clock_tree_routed.spef]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $routed_spef
read_spef -corner slow $routed_spef
read_spef -corner fast $routed_spef
foreach corner {slow fast} {
  dict for {group mean} [clock_group_means $corner $views] {
    dict set ::route_offsets $corner $group [expr {$mean - [dict get $global_means $corner $group]}]
  }
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "clock tree: routed less global reading [join [lmap {group offset} [dict get $::route_offsets slow] {
  format "%s %+.1f/%+.1f" $group $offset [dict get $::route_offsets fast $group]}] {, }] ps at SS/FF"

set means [dict get [corner_means] slow]
set target [tcl::mathfunc::max {*}[lmap group $top_groups {dict get $means $group}]]

# The task group can only be delayed, so the top's groups wait for it to lead by its aim
if {"task" in $groups} {
  set target [expr {max($target, [dict get $means task] + [dict get $::clock_schedule task slow])}]
}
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

# Trim a buffer one size smaller, and return 0 when it is the smallest of the list already
set trim_cells {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
proc trim_buffer {name {floor BUFx2_ASAP7_75t_L}} {
  set inst [[ord::get_db_block] findInst $name]
  set size [lsearch $::trim_cells [[$inst getMaster] getName]]
  if {$size < 0 || $size + 1 > [lsearch $::trim_cells $floor]} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $::trim_cells [expr {$size + 1}]]]
  return 1
}

# Trim the roots of the top's groups that are still early by a smaller root cell
set trim_ps 2.0
set branch_delay_cell BUFx2_ASAP7_75t_L
set coarse_ps 18.0
for {set step 0} {$step < [llength $trim_cells]} {incr step} {
  set trimmed 0
  foreach group $top_groups {
    if {$target - [dict get $means $group] > $trim_ps} {
      incr trimmed [trim_buffer [root_name $group]]
    }
  }
  if {!$trimmed} {
    break
  }
  set means [dict get [corner_means] slow]
}
set means [corner_means]

# Lead of a group against the top's mean at each corner, and its aim in the clock schedule; a
# link group's lead counts from its own engine, whose registers the top reads through the
# engine's view
proc schedule_aim {group corner} {
  if {[string match link* $group]} {
    return [dict get $::clock_schedule_link_lead $corner]
  }
  set key [expr {[string match "engines *" $group] ? "engines" : $group}]
  return [dict get $::clock_schedule $key $corner]
}
proc group_lead {means group corner} {
  if {[string match link* $group]} {
    set reference [dict get $means $corner "engine [lindex $group 1]"]
  } else {
    set reference [dict get $means $corner top]
  }
  return [expr {$reference - [dict get $means $corner $group]}]
}

# Lead beyond the aim, on the mean of the two corners, since one cell in front of a head moves
# both
proc lead_excess {means group} {
  set excess [lmap corner {slow fast} {
    expr {[group_lead $means $group $corner] - [schedule_aim $group $corner]}
  }]
  return [expr {[tcl::mathop::+ {*}$excess] / 2}]
}

# Set a branch to its aim: delay buffers in front of its head while it leads by most of a
# buffer's delay too much, then a smaller head cell down to BUFx4, since a head drives a long
# run or two engine clock pins
proc set_lead {group head} {
  global means
  for {set step 0} {$step < 16 && [lead_excess $means $group] >= 0.75 * $::coarse_ps} {incr step} {
    delay_roots $head $::branch_delay_cell
    set means [corner_means]
  }
  while {[lead_excess $means $group] > $::trim_ps && [trim_buffer $head BUFx4_ASAP7_75t_L]} {
    set means [corner_means]
  }
  puts [format "clock tree: %s leads by %.1f ps at SS and %.1f ps at FF, aim %.1f and %.1f" $group \
    [group_lead $means $group slow] [group_lead $means $group fast] [schedule_aim $group slow] \
    [schedule_aim $group fast]]
}

# Set the task group, the SRAMs and the credit groups to the schedule, then each engine branch
# from the engines' arrival at their registers through their views, and last each link group
# against its own engine. The task group's lead takes padding off the task inputs' 0 ps input
# minimum, and each SRAM's lead covers its 50 ps input hold.
foreach group {task {srams west} {srams east} {credit west} {credit east}} {
  if {$group in $groups} {
    set_lead $group [root_name $group]
  }
}
foreach side {west east} {
  set_lead "engines $side" clock_engine_$side
}
foreach group $groups {
  if {[string match link* $group]} {
    set_lead $group [root_name $group]
  }
}

# Balance each clock gate's registers against the mean of its group as it stands here. The
# tree builder balances a group's gates as sinks and sees the trees behind them only coarsely,
# while the trees behind the output merge's slot gates, 32 registers each, take 78 to 112 ps
# at SS: in the east strip the gates' registers came out from 17 ps before to 24 ps after the
# strip's mean, and set the top's spread. A gate a step or more late moves one level up its
# group's tree, onto the net that feeds its buffer; one a step or more early gets a small buffer
# in front of it; and one more than the trim off its mean has the buffer at the head of the
# tree behind it sized one step, up when late and down when early. The group's root and the
# runs above it stay as they are, and the reference does not follow the gates, so that the
# rounds do not drift.
estimate_parasitics -global_routing
set gate_reference [clock_group_means slow $views]
set gate_trim_ps 3.0
for {set step 0} {$step < 5} {incr step} {
  estimate_parasitics -global_routing
  set moved 0
  set sized 0
  set early_gates {}
  global_route -start_incremental
  dict for {gate mean} [gate_arrivals slow] {
    set inst [$block findInst $gate]
    set group [register_group $inst CLK]
    if {![dict exists $gate_reference $group] || ![regexp {^(west|east|channel)} $group]} {
      continue
    }
    set offset [expr {$mean - [dict get $gate_reference $group]}]
    set clock_pin [$inst findITerm CLK]
    set driver [[[$clock_pin getNet] getFirstOutput] getInst]
    set heads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm getInst
    }]
    set head [expr {[llength $heads] == 1 && [tree_buffer [lindex $heads 0]] ? [lindex $heads 0] : "NULL"}]
    if {$offset >= $step_ps && [tree_buffer $driver]} {
      set parent [[$driver findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $parent
      remove_unloaded $driver
      incr moved
    } elseif {$offset <= -$step_ps} {
      lappend early_gates $gate
    } elseif {abs($offset) > $gate_trim_ps && $head ne "NULL"} {
      incr sized [size_buffer $head [expr {$offset > 0 ? -1 : 1}]]
    }
  }
  foreach gate $early_gates {
    insert_buffer -buffer_cell $branch_delay_cell -load_pins [get_pins $gate/CLK] \
      -buffer_name clock_gate_delay -net_name clock_gate_delay
  }
  detailed_placement
  global_route -end_incremental
  puts "clock tree: clock gates balanced, $moved moved up, [llength $early_gates] delayed, $sized trimmed"
  if {!$moved && !$sized && ![llength $early_gates]} {
    break
  }
}

# Size the buffer of each leaf of the top's groups one step at a time, up when its registers
# arrive more than the trim after their group's mean as it stood before the gates were
# balanced, and down when they arrive more than the trim before it; a leaf of plain registers
# a step late whose buffer is the largest already moves up a level. The tree builder leaves
# whole leaves off their group, within the gated trees too: one gate's 33 registers came out
# over 26 ps, and a leaf of plain registers on the east strip's root 26 ps after the strip's
# mean.

for {set step 0} {$step < 6} {incr step} {
  estimate_parasitics -global_routing
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    set group [register_group $inst [lindex [split [get_full_name $pin] /] end]]
    if {![dict exists $gate_reference $group] || ![regexp {^(west|east|channel)} $group]} {
      continue
    }
    lassign [pin_arrival $pin slow] early late
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] \
      [expr {($early + $late) / 2 - [dict get $gate_reference $group]}]
  }
  set sized 0
  global_route -start_incremental
  dict for {net offsets} $leaves {
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    if {[$block findNet $net] eq "NULL"} {
      continue
    }
    set driver [[[$block findNet $net] getFirstOutput] getInst]
    if {abs($offset) <= $gate_trim_ps || ![tree_buffer $driver] ||
        ![regexp {^BUF(x[0-9a-z]+)_} [[$driver getMaster] getName] -> size]} {
      continue
    }
    if {$offset >= $step_ps && $size eq [lindex $buffer_sizes 0] && [move_leaf_up $driver]} {
      puts [format "clock tree: leaf %s, %d registers %.1f ps after their group, moved up a level" $net \
        [llength $offsets] $offset]
      incr sized
    } elseif {$offset > 0} {
      incr sized [size_buffer $driver -1]
    } else {
      incr sized [size_buffer $driver 1]
    }
  }
  detailed_placement
  global_route -end_incremental
  puts "clock tree: $sized leaf buffers sized or moved"
  if {!$sized} {
    break
  }
}

# Delay the registers that their group's tree clocks far ahead of the group, such as a few
# registers on a root beside gated branches, with one small buffer in front of them on their
# leaf net at a time. A link capture group already leads the top's mean by its lead, and
# sign-off holds each port register within 5% of the period of that mean, so its registers are
# held to one step of their group's mean as it stood before this loop: one capture register on
# a leaf of its own beside the root came out 18 ps ahead of its group on the global routes and
# 30 ps ahead routed, 67 ps ahead of the top's mean.
estimate_parasitics -global_routing
set group_means [clock_group_means slow $views]
for {set step 0} {$step < 6} {incr step} {
  estimate_parasitics -global_routing
  set early_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    set group [register_group $inst [lindex [split [get_full_name $pin] /] end]]
    if {![dict exists $group_means $group]} {
      continue
    }
    set allowed [expr {[string match link* $group] ? $step_ps : 2 * $step_ps}]
    lassign [pin_arrival $pin slow] early late
    if {($early + $late) / 2 < [dict get $group_means $group] - $allowed} {
      dict lappend early_pins [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  if {![dict size $early_pins]} {
    break
  }
  global_route -start_incremental
  dict for {net pins} $early_pins {
    puts "clock tree: [llength $pins] registers on $net delayed"
    insert_buffer -buffer_cell $::delay_cell -load_pins $pins -buffer_name clock_skew_delay -net_name clock_skew_delay
  }
  detailed_placement
  global_route -end_incremental
}

# Balance the leaves of the top's groups in fine steps against the mean of all their registers,
# and keep a step only where it brings its registers nearer that mean. The loops above step by
# 5 to 18 ps against a band of 3 ps and do not settle: in the first working run of release 1.3
# their last rounds still changed 30 leaves and about 27 gates, and left 37.5 ps of spread at
# SS on the global routes. The tree builder also gives the trees behind the clock gates SLVT
# buffers to pull them in, and a size step keeps the threshold voltage, so an early gated leaf
# stayed early at every size. A leaf here first takes the next threshold voltage on the same
# footprint (SLVT, LVT, RVT), which leaves the placement as it is, and then a size, with a slew
# limit on the small sizes. A clock gate whose registers are off as a whole has the buffer in
# front of it, or else the head of the tree behind it, treated alike, and a leaf with no useful
# step left passes the step to the buffer that feeds it.
proc leaf_offsets {reference} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    set group [register_group $inst [lindex [split [get_full_name $pin] /] end]]
    if {![regexp {^(west|east|channel (west|east))$} $group]} {
      continue
    }
    lassign [pin_arrival $pin slow] early late
    if {![string is double -strict $early]} {
      continue
    }
    set driver [[[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    dict lappend leaves [[$driver getInst] getName] [expr {($early + $late) / 2 + [route_offset slow $group] - $reference}]
  }
  dict for {gate mean} [gate_arrivals slow] {
    set inst [$block findInst $gate]
    set group [register_group $inst CLK]
    if {![regexp {^(west|east|channel (west|east))$} $group]} {
      continue
    }
    set mean [expr {$mean + [route_offset slow $group]}]
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    set heads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm getInst
    }]
    if {$driver ne "NULL" && [llength [$net getITerms]] == 2} {
      dict set leaves [[$driver getInst] getName] [list [expr {$mean - $reference}]]
    } elseif {[llength $heads] == 1 && [tree_buffer [lindex $heads 0]]} {
      dict set leaves [[lindex $heads 0] getName] [list [expr {$mean - $reference}]]
    }
  }
  set offsets [dict create]
  dict for {name values} $leaves {
    dict set offsets $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $offsets
}

# Next slower master of a tree buffer, by threshold voltage and then by size at the slowest
# one, or "" when it has none; a negative direction gives the next faster one
set flavors {L}
set fine_sizes {x16f x12f x10 x8 x6f x5 x4f x4 x3 x2}
proc next_master {master direction} {
  if {![regexp {^BUF(x[0-9a-z]+)_ASAP7_75t_(SL|L|R)$} $master -> size flavor]} {
    return ""
  }
  set index [expr {[lsearch $::flavors $flavor] + $direction}]
  if {$index >= 0 && $index < [llength $::flavors]} {
    return BUF${size}_ASAP7_75t_[lindex $::flavors $index]
  }
  set index [expr {[lsearch $::fine_sizes $size] + $direction}]
  if {[lsearch $::fine_sizes $size] < 0 || $index < 0 || $index >= [llength $::fine_sizes]} {
    return ""
  }
  return BUF[lindex $::fine_sizes $index]_ASAP7_75t_$flavor
}

# Take the mean of the groups' registers as the aim
estimate_parasitics -global_routing
lassign [list 0.0 0] sum count
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  set group [register_group $inst [lindex [split [get_full_name $pin] /] end]]
  if {[regexp {^(west|east|channel (west|east))$} $group]} {
    lassign [pin_arrival $pin slow] early late
    set sum [expr {$sum + ($early + $late) / 2 + [route_offset slow $group]}]
    incr count
  }
}
set fine_reference [expr {$sum / $count}]
set fine_band_ps 2.5
set fine_slew_ps 45.0
set fine_failed {}
for {set step 0} {$step < 6} {incr step} {

  # Try one step at each leaf off the aim
  set offsets [leaf_offsets $fine_reference]
  set tried [dict create]
  global_route -start_incremental
  dict for {name offset} $offsets {
    set inst [$block findInst $name]
    if {abs($offset) <= $fine_band_ps || ![tree_buffer $inst]} {
      continue
    }
    # A leaf with no step left, or whose own step did not help, passes it to the buffer that
    # feeds it alone or with one other
    set direction [expr {$offset < 0 ? 1 : -1}]
    set master [expr {$name in $fine_failed ? "" : [next_master [[$inst getMaster] getName] $direction]}]
    while {$master eq ""} {
      set net [[$inst findITerm A] getNet]
      set inst [[$net getFirstOutput] getInst]
      if {![tree_buffer $inst] || [llength [$net getITerms]] > 3} {
        break
      }
      set master [next_master [[$inst getMaster] getName] $direction]
    }
    if {$master eq "" || [[ord::get_db] findMaster $master] eq "NULL" || [dict exists $tried [$inst getName]]} {
      continue
    }
    dict set tried [$inst getName] [list [[$inst getMaster] getName] $offset $name]
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing

  # Keep the steps that helped and take the others back
  set offsets [leaf_offsets $fine_reference]
  set kept 0
  global_route -start_incremental
  dict for {name entry} $tried {
    lassign $entry master before leaf
    set slew [get_property [get_pins $name/Y] slew_max]
    if {[dict exists $offsets $leaf] && abs([dict get $offsets $leaf]) < abs($before) - 0.2
        && $slew <= $fine_slew_ps} {
      incr kept
    } else {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
      lappend fine_failed $leaf
    }
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "clock tree: fine round %d, %d of %d leaf and gate buffers changed against %.1f ps" \
    [expr {$step + 1}] $kept [dict size $tried] $fine_reference]
  if {!$kept} {
    break
  }
}

# Legalize the tree's buffers, and read the groups on the routes
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_groups $reports/clock_tree_groups.txt $views
estimate_parasitics -placement
report_corners clock_tree

save_stage clock_tree
