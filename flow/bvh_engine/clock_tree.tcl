# Engine clock tree stage

source flow/common/load.tcl
source flow/common/corners.tcl
source flow/bvh_engine/clock_groups.tcl
load_stage_corners detail_place
set block [ord::get_db_block]
read_constraints
set_clock_wires
set reports [file join $out_dir reports]
set trunk_cell BUFx12f_ASAP7_75t_L
set ::delay_cell BUFx2_ASAP7_75t_L

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Find the clock port, its net, the SRAM row and the channels between its macros
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [microns [$port_box xCenter]]
set port_y [microns [$port_box yCenter]]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(MACROS)} {
    set box [$inst getBBox]
    lappend macro_boxes [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]]]
  }
}
set macro_boxes [lsort -real -index 0 $macro_boxes]
set row_south [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 2}]]
set core_east [microns [[$block getCoreArea] xMax]]
set channel_x {}
set edge [microns [[$block getCoreArea] xMin]]
foreach box [concat $macro_boxes [list [list $core_east $core_east 0]]] {
  lassign $box west east
  if {$west - $edge > 2.0} {
    lappend channel_x [expr {($edge + $west) / 2}]
  }
  set edge [expr {max($edge, $east)}]
}
puts "clock tree: SRAM row from $row_south um, channels at [join [lmap x $channel_x {format %.1f $x}] {, }] um"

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

# Sort the sinks into the SRAMs, the registers of each channel of the SRAM row, the registers
# that launch the link outputs, and the west and east halves of the logic band, each with the
# registers on the SRAMs' data path apart. The data path takes the load bus's port registers,
# the SRAMs' write data and their read registers, but in the band only, since the channels are
# the farthest groups and set the others' delay. A scan chain's last flop stays with the band,
# because an early one leaves its scan output too little window between its budgets.
set link_registers [find_link_registers]
puts "clock tree: [llength $link_registers] registers launch the link outputs"
set chain_ends [find_link_registers {scan_out[*]}]
set data_registers [lsort -unique [lmap cell [get_cells {load_data_q* write_data_q* list_read_q*}] {
  [$block findInst [get_full_name $cell]] getName
}]]
puts "clock tree: [llength $data_registers] registers on the SRAMs' data path"
set channel_groups [lmap x $channel_x {format "channel%d" [expr {[lsearch $channel_x $x] + 1}]}]
set groups [concat {west east} $channel_groups {link srams} {{data west} {data east}}]
foreach group $groups {
  set sinks($group) {}
}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set x [microns $x]
  set y [microns $y]
  if {$y >= $row_south} {
    set group [lindex [lsort -real -index 1 [lmap name $channel_groups centre $channel_x {
      list $name [expr {abs($x - $centre)}]
    }]] 0 0]
  } else {
    set group [expr {$x < $port_x ? "west" : "east"}]
  }
  if {[[$inst getMaster] getName] in $::env(MACROS)} {
    set group srams
  } elseif {[$inst getName] in $link_registers} {
    set group link
  } elseif {[$inst getName] in $data_registers && $y < $row_south && [$inst getName] ni $chain_ends} {
    set group "data $group"
  }
  lappend sinks($group) $iterm
}
set groups [lmap group $groups {
  if {![llength $sinks($group)]} continue
  puts "clock tree: [llength $sinks($group)] sinks in group $group"
  set group
}]

# Run the trunk from the south clock pin up the middle of the logic band to the SRAM row. Each
# long run gets a driver of its own beside the buffer that feeds it, so that no buffer drives
# more than one long wire.
set south_net [trunk_buffer clock_trunk_south $trunk_cell $clock_net $port_x [expr {$port_y + 2.0}]]
set north_run [trunk_buffer clock_run_north $trunk_cell $south_net $port_x [expr {$port_y + 3.0}]]
set north_net [trunk_buffer clock_trunk_north $trunk_cell $north_run $port_x [expr {$row_south - 2.0}]]

# Give each group a root at its centre, or for a channel at its south end, where the run from
# the trunk arrives along the row's edge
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
  if {[string match *channel* $group]} {
    set root_y [expr {$row_south + 2.0}]
  } elseif {$group eq "srams"} {
    lassign [list $port_x [expr {$row_south - 3.0}]] root_x root_y
  }
  if {[lindex $group end] in {west east link}} {
    set run [trunk_buffer clock_run_[root_name $group] $trunk_cell $south_net $port_x [expr {$port_y + 3.0}]]
  } else {
    set run [trunk_buffer clock_run_[root_name $group] $trunk_cell $north_net $port_x [expr {$row_south - 3.0}]]
  }
  set root_nets($group) [trunk_buffer [root_name $group] $trunk_cell $run $root_x $root_y]
  foreach iterm $sinks($group) {
    $iterm disconnect
    $iterm connect $root_nets($group)
  }
}

# Give each SRAM a buffer of its own beside its clock pin, fed from the SRAMs' root on the
# trunk. The SRAMs are then clocked ahead of the registers around them, which their 50 ps hold
# at every input asks for.
set sram_index 0
foreach iterm $sinks(srams) {
  lassign [$iterm getAvgXY] found x y
  set net [trunk_buffer clock_sram_buffer_[incr sram_index] $trunk_cell $root_nets(srams) \
    [expr {[microns $x] - 1.0}] [expr {[microns $y] - 2.0}]]
  $iterm disconnect
  $iterm connect $net
}

# Build the trees behind the clock gates first, and then each group's tree from its root.
# The groups are balanced against each other below.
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
  -clk_nets [lmap group $groups {
    if {$group eq "srams"} continue
    $root_nets($group) getName
  }] {*}$::env(TREE_OPTIONS)

connect_supplies

# Route globally to balance the groups. The placement estimate takes the trunk's long runs for
# up to 20 ps slower than they come out routed, and the far groups came out that much early.
set top_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M4-$top_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$top_layer 0.15
detailed_placement
global_route -allow_congestion

# Put one small buffer in front of each root of a list, legalize it and route the new nets
proc delay_roots {roots} {
  global_route -start_incremental
  foreach root $roots {
    lassign [[[ord::get_db_block] findInst $root] getLocation] x y
    insert_buffer -buffer_cell $::delay_cell -load_pins [list [get_pins $root/A]] \
      -location [list [microns $x] [microns $y]] -buffer_name ${root}_delay -net_name ${root}_delay
  }
  detailed_placement
  global_route -end_incremental
}

# Group means at both corners on the global routes, as a dict from corner to group to mean
proc corner_means {} {
  estimate_parasitics -global_routing
  set means [dict create]
  foreach corner {slow fast} {
    dict set means $corner [engine_group_means $corner]
  }
  puts "clock tree: group means [join [lmap {group mean} [dict get $means slow] {
    format "%s %.1f/%.1f" $group $mean [dict get $means fast $group]}] {, }] ps at SS/FF"
  return $means
}

# Delay the groups, step by step, until each is clocked with the latest of them at the slow
# corner, and then trim each by a smaller root cell. The balanced groups' target stays that of
# the first reading, so that a group which ends a step late does not pull the others after it.
# The link registers get a lag of their own, and the SRAMs and their data path a lead, each
# measured from the balanced groups' mean at the same reading, as the figures check measures
# them: measured from the first reading's target, the link group once ended 4 ps behind the
# others in place of 15, because the band's groups had come out later than the target.
set step_ps 18.0
set trim_ps 2.0
set root_cells {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L}
set link_lag_ps $::env(ENGINE_LINK_LAG)
set sram_lead_ps $::env(ENGINE_SRAM_LEAD)
set data_lead_ps $::env(ENGINE_DATA_LEAD)
set balanced [lsearch -all -inline -not -regexp $groups {^(link|srams|data.*)$}]
set means [dict get [corner_means] slow]
set target [tcl::mathfunc::max {*}[lmap group $balanced {dict get $means $group}]]
puts [format "clock tree: groups balanced to %.1f ps at the slow corner" $target]

# Mean of the balanced groups, weighted by their registers, those behind clock gates included
dict for {group arrivals} [engine_clock_groups slow] {
  set registers($group) [llength $arrivals]
}
proc balanced_mean {means} {
  set sum 0.0
  set count 0
  foreach group $::balanced {
    set sum [expr {$sum + $::registers($group) * [dict get $means $group]}]
    incr count $::registers($group)
  }
  return [expr {$sum / $count}]
}
proc group_gap {group means} {
  if {$group eq "link"} {
    set aim [expr {[balanced_mean $means] + $::link_lag_ps}]
  } elseif {$group eq "srams"} {
    set aim [expr {[balanced_mean $means] - $::sram_lead_ps}]
  } elseif {[string match data* $group]} {
    set aim [expr {[balanced_mean $means] - $::data_lead_ps}]
  } else {
    set aim $::target
  }
  return [expr {$aim - [dict get $means $group]}]
}
# A balanced group takes a step only when it is short of the target by three quarters of one,
# since the target is the latest group and a step too many widens the spread. A group with a
# lead or a lag is held to a window instead, and takes the step that brings it nearest its aim.
proc step_due {group} {
  return [expr {$group in $::balanced ? 0.75 * $::step_ps : 0.5 * $::step_ps}]
}
for {set step 0} {$step < 20} {incr step} {
  set late [lmap group $groups {
    if {[group_gap $group $means] < [step_due $group]} continue
    root_name $group
  }]
  if {![llength $late]} {
    break
  }
  delay_roots $late
  set means [dict get [corner_means] slow]
}

# A smaller root cell slows its group, but not by the same amount at each size: a smaller
# cell also loads the delay buffers before it less. Each group therefore keeps the size that
# came closest to its aim of those tried.
proc root_cell {group} {
  return [[[ord::get_db_block] findInst [root_name $group]] getMaster]
}
foreach group $groups {
  set best($group) [list [expr {abs([group_gap $group $means])}] [[root_cell $group] getName]]
}
for {set step 0} {$step < [llength $root_cells]} {incr step} {
  set trimmed 0
  foreach group $groups {
    set size [lsearch $root_cells [[root_cell $group] getName]]
    if {[group_gap $group $means] > $trim_ps && $size + 1 < [llength $root_cells]} {
      [$block findInst [root_name $group]] swapMaster [[ord::get_db] findMaster [lindex $root_cells [expr {$size + 1}]]]
      incr trimmed
    }
  }
  if {!$trimmed} {
    break
  }
  set means [dict get [corner_means] slow]
  foreach group $groups {
    set gap [expr {abs([group_gap $group $means])}]
    if {$gap < [lindex $best($group) 0]} {
      set best($group) [list $gap [[root_cell $group] getName]]
    }
  }
}
set swapped 0
foreach group $groups {
  set cell [lindex $best($group) 1]
  if {[[root_cell $group] getName] ne $cell} {
    puts "clock tree: root of group $group back to $cell, [format %.1f [lindex $best($group) 0]] ps from its aim"
    [$block findInst [root_name $group]] swapMaster [[ord::get_db] findMaster $cell]
    incr swapped
  }
}
if {$swapped} {
  set means [dict get [corner_means] slow]
}
puts [format "clock tree: link group %+.1f ps behind the balanced groups at the slow corner, aim %+.1f" \
  [expr {-[group_gap link $means] + $link_lag_ps}] $link_lag_ps]

# Delay the registers that their group's tree clocks far ahead of the group, such as a few
# registers on a root beside gated branches, with one small buffer in front of them on their
# leaf net at a time
for {set step 0} {$step < 6} {incr step} {
  estimate_parasitics -global_routing
  set means [engine_group_means slow]
  set early_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[sta::is_clock [lindex [get_pins -of_objects [$pin instance] -filter "direction == output"] 0]]} {
      continue
    }
    set group [register_group $inst [lindex [split [get_full_name $pin] /] end]]
    if {![dict exists $means $group]} {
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
  global_route -start_incremental
  dict for {net pins} $early_pins {
    puts "clock tree: [llength $pins] registers on $net delayed"
    insert_buffer -buffer_cell $::delay_cell -load_pins $pins -buffer_name clock_skew_delay -net_name clock_skew_delay
  }
  detailed_placement
  global_route -end_incremental
}

# Legalize the tree's buffers, and read the groups on the routes
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_engine_groups $reports/clock_tree_groups.txt
estimate_parasitics -placement
report_corners clock_tree

save_stage clock_tree
