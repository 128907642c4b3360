# Top clock trim on the routed layout, sourced by the routed ECO stage ahead of its repair
#
# The clock stage balances the top's groups on the global routes, but routed and extracted the
# groups come out earlier by different amounts: in one run the channel east group came out
# 50 ps earlier than the global routes said and the west strip 23 ps, which left it 23 ps
# ahead of the others and the top's registers over 52 ps at SS. Here each of the top's own
# groups that is still a step or more ahead of the latest of them at SS, on the extracted
# routes, gets small buffers in front of its root, and the new nets are routed. The hold and
# setup repair that follows reads the layout after this trim.

source $::env(PLAN)
source $::env(CLOCK_SCHEDULE)
source flow/bvh_builder/clock_groups.tcl
set trim_cell BUFx2_ASAP7_75t_L
set trim_step_ps 18.0

# Legalize the cells of a list with every other cell locked, take the wires off the nets of a
# list and of those cells' pins, and route them again; stop on any violation that the router
# leaves
proc route_changes {cells nets} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $::reports/eco_clock_drc.rpt -verbose 1
  set violations [llength [lsearch -all [split [read_file $::reports/eco_clock_drc.rpt] "\n"] "violation type:*"]]
  if {$violations} {
    error "eco clock: the router left $violations violations, see $::reports/eco_clock_drc.rpt"
  }
}

read_extraction clock_trim_before
set views [dict create slow $::env(BLOCK_SLOW_LIBS) fast $::env(BLOCK_FAST_LIBS)]
set means [clock_group_means slow $views]
set own [lmap group {west east {channel west} {channel east}} {
  if {![dict exists $means $group]} continue
  set group
}]
set block [ord::get_db_block]

# Take one delay buffer out in front of the root of each group that came out a step or more
# after the median of the groups, so that the others need not wait for it: every other group
# and scheduled branch would otherwise move a step ahead of the top's mean together
set ordered [lsort -real [lmap group $own {dict get $means $group}]]
set median [expr {([lindex $ordered [expr {([llength $ordered] - 1) / 2}]] + [lindex $ordered [expr {[llength $ordered] / 2}]]) / 2}]
set removed {}
global_route -start_incremental
foreach group $own {
  set root [$block findInst clock_root_[string map {" " _} $group]]
  set feeder [[[$root findITerm A] getNet] getFirstOutput]
  if {[dict get $means $group] - $median < 0.75 * $trim_step_ps || $feeder eq "NULL" ||
      ![string match clock_root_*_delay* [[$feeder getInst] getName]]} {
    continue
  }
  set delay [$feeder getInst]
  set input [[$delay findITerm A] getNet]
  set output [[$delay findITerm Y] getNet]
  [$root findITerm A] disconnect
  [$root findITerm A] connect $input
  puts [format "eco clock: group %s at %.1f ps at SS, %.1f ps after the median, %s taken out" \
    $group [dict get $means $group] [expr {[dict get $means $group] - $median}] [$delay getName]]
  lappend removed [$input getName]
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
}
if {[llength $removed]} {
  route_changes {} $removed
  read_extraction clock_trim_late
  set means [clock_group_means slow $views]
} else {
  global_route -end_incremental
}
set latest [tcl::mathfunc::max {*}[lmap group $own {dict get $means $group}]]
set trims [dict create]
foreach group $own {
  set gap [expr {$latest - [dict get $means $group]}]
  set buffers [expr {int(($gap + 0.25 * $trim_step_ps) / $trim_step_ps)}]
  puts [format "eco clock: group %s at %.1f ps at SS, %.1f ps ahead of the latest, %d buffers" \
    $group [dict get $means $group] $gap $buffers]
  if {$buffers > 0} {
    dict set trims $group $buffers
  }
}

if {[dict size $trims]} {
  global_route -start_incremental
  set added {}
  set changed_nets {}
  set units [expr {double([$block getDbUnitsPerMicron])}]
  dict for {group buffers} $trims {
    set root clock_root_[string map {" " _} $group]
    lassign [[$block findInst $root] getLocation] x y
    for {set index 0} {$index < $buffers} {incr index} {
      set before [lmap inst [$block getInsts] {$inst getName}]
      lappend changed_nets [[[[$block findInst $root] findITerm A] getNet] getName]
      insert_buffer -buffer_cell $trim_cell -load_pins [list [get_pins $root/A]] \
        -location [list [expr {$x / $units}] [expr {$y / $units}]] \
        -buffer_name ${root}_trim -net_name ${root}_trim
      lappend changed_nets [[[[$block findInst $root] findITerm A] getNet] getName]
      foreach inst [$block getInsts] {
        if {[$inst getName] ni $before} {
          lappend added [$inst getName]
        }
      }
    }
  }
  route_changes $added $changed_nets
}

# Then size the leaves of the top's groups on the extracted routes, one step a round: up
# where a leaf's registers arrive more than the late bound after the mean of the top's
# registers outside the link groups at SS, and down where they arrive more than the early
# bound before it; a leaf of plain registers that is late and the largest already moves up a
# level. A clock gate whose registers are late as a whole is treated alike at the head of the
# tree behind it. Routed, leaves came out up to 8 ps off where the global routes put them.
set leaf_late_ps 10.0
set leaf_early_ps 14.0

# Delay of a tree buffer at SS, from its input to its output, on the last reading; a move that
# bypasses it takes about that much off the arrival behind it. A buffer whose arrivals can't be
# read counts as infinite, so nothing moves past it.
proc buffer_delay {inst} {
  set name [$inst getName]
  if {[catch {
    lassign [pin_arrival [get_pins $name/A] slow] input_early input_late
    lassign [pin_arrival [get_pins $name/Y] slow] output_early output_late
  }] || ![string is double -strict $input_early] || ![string is double -strict $output_early]} {
    puts "eco clock: no arrival at $name, which no move passes"
    return 1e9
  }
  return [expr {($output_early + $output_late - $input_early - $input_late) / 2}]
}
set leaf_rounds {}
for {set round 0} {$round < 3} {incr round} {
  read_extraction clock_trim_round
  set means [clock_group_means slow $views]
  set mean [dict get $means top]
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    set group [register_group $inst [lindex [split [get_full_name $pin] /] end]]
    if {$group ni $own} {
      continue
    }
    lassign [pin_arrival $pin slow] early late
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [expr {($early + $late) / 2 - $mean}]
  }
  global_route -start_incremental
  set resized {}
  set moved_nets {}
  dict for {net offsets} $leaves {
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set driver [[[$block findNet $net] getFirstOutput] getInst]
    if {![tree_buffer $driver] || ![regexp {^BUF(x[0-9a-z]+)_} [[$driver getMaster] getName] -> size]} {
      continue
    }
    if {$offset > $leaf_late_ps && $size eq [lindex $buffer_sizes 0]} {
      # A feeder that is a tree buffer and not the largest is sized up a step first, once a
      # round however many of its leaves are late. Else a move up skips the feeder: the leaf
      # stays where that would take it past the early bound. In one run, moves of whole levels
      # left a leaf and a gate 40 to 60 ps ahead of the mean.
      set feeder [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
      if {$feeder ne "NULL" && [$feeder getName] in $resized} {
        continue
      }
      if {$feeder ne "NULL" && [tree_buffer $feeder] && [size_buffer $feeder -1]} {
        lappend resized [$feeder getName]
        continue
      }
      if {$feeder eq "NULL" || $offset - [buffer_delay $feeder] < -$leaf_early_ps} {
        continue
      }
      set feeder_net [[[$driver findITerm A] getNet] getName]
      if {[move_leaf_up $driver]} {
        lappend moved_nets $feeder_net [[[$driver findITerm A] getNet] getName]
        lappend resized [$driver getName]
      }
    } elseif {$offset > $leaf_late_ps && [size_buffer $driver -1]} {
      lappend resized [$driver getName]
    } elseif {$offset < -$leaf_early_ps && [size_buffer $driver 1]} {
      lappend resized [$driver getName]
    }
  }
  # A clock gate whose registers are late as a whole gets the buffer at the head of the tree
  # behind it sized up, or where that is the largest already, moves a level up its group's tree
  dict for {gate gate_mean} [gate_arrivals slow] {
    set inst [$block findInst $gate]
    if {[register_group $inst CLK] ni $own || $gate_mean - $mean <= $leaf_late_ps} {
      continue
    }
    set heads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm getInst
    }]
    if {[llength $heads] == 1 && [tree_buffer [lindex $heads 0]] && [size_buffer [lindex $heads 0] -1]} {
      lappend resized [[lindex $heads 0] getName]
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set driver [[[$clock_pin getNet] getFirstOutput] getInst]
    set parent_driver [[[$driver findITerm A] getNet] getFirstOutput]
    if {[tree_buffer $driver] && $parent_driver ne "NULL" && [strongest_buffer [$parent_driver getInst]] &&
        $gate_mean - $mean - [buffer_delay $driver] >= -$leaf_early_ps} {
      lappend moved_nets [[$clock_pin getNet] getName] [[[$driver findITerm A] getNet] getName]
      set parent [[$driver findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $parent
      remove_unloaded $driver
      lappend resized $gate
    }
  }
  lappend leaf_rounds [llength $resized]
  puts "eco clock: round [expr {$round + 1}], [llength $resized] leaves sized or moved against a mean of [format %.1f $mean] ps"
  if {![llength $resized]} {
    global_route -end_incremental
    break
  }
  route_changes $resized $moved_nets
}

# A leaf whose registers still arrive more than half a delay step before the mean, or whose
# earliest register stands further than the spread aim before the latest register, gets a delay
# buffer in front of its buffer, which the rounds above can't give it once it is the smallest
# size, as long as its latest register stays before the latest one. In release 1.2 the earliest
# leaves of the east and channel east groups stood 20 to 24 ps before the mean at BUFx4, and
# the latest gated subtrees 30 ps after it.
set spread_aim_ps 38.0
set early_leaves {}
for {set round 0} {$round < 2} {incr round} {
  read_extraction clock_trim_early
  set means [clock_group_means slow $views]
  set mean [dict get $means top]
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    set group [register_group $inst [lindex [split [get_full_name $pin] /] end]]
    if {$group ni $own} {
      continue
    }
    lassign [pin_arrival $pin slow] early late
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [expr {($early + $late) / 2}]
  }
  set latest [tcl::mathfunc::max {*}[concat {*}[dict values $leaves]]]
  global_route -start_incremental
  set added {}
  set changed_nets {}
  set units [expr {double([$block getDbUnitsPerMicron])}]
  dict for {net arrivals} $leaves {
    set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    set driver [[[$block findNet $net] getFirstOutput] getInst]
    if {![tree_buffer $driver] || $last + $trim_step_ps > $latest
        || ($offset >= -$trim_step_ps / 2 && $first >= $latest - $spread_aim_ps)} {
      continue
    }
    set name [$driver getName]
    lassign [$driver getLocation] x y
    set before [lmap inst [$block getInsts] {$inst getName}]
    lappend changed_nets [[[$driver findITerm A] getNet] getName]
    insert_buffer -buffer_cell $trim_cell -load_pins [list [get_pins $name/A]] \
      -location [list [expr {$x / $units}] [expr {$y / $units}]] \
      -buffer_name ${name}_delay -net_name ${name}_delay
    lappend changed_nets [[[$driver findITerm A] getNet] getName]
    foreach inst [$block getInsts] {
      if {[$inst getName] ni $before} {
        lappend added [$inst getName]
      }
    }
    puts [format "eco clock: early round %d, leaf %s from %.1f to %.1f ps, %.1f ps from the mean, latest %.1f, delay buffer" \
      [expr {$round + 1}] $net $first $last $offset $latest]
  }
  lappend early_leaves [llength $added]
  if {![llength $added]} {
    global_route -end_incremental
    break
  }
  route_changes $added $changed_nets
}

# Correct each engine branch once to the schedule on the routed layout, after the top's own
# groups are trimmed, where the engines' registers arrive as the top's timing reads them
# through the views. A delay buffer goes in front of the branch or is taken out, or else the
# branch takes the next threshold voltage; that moves the engines about 18 ps, or 5 to 6 ps,
# at SS.
set engine_aim [dict get $::clock_schedule engines]
set engine_tolerance [dict get $engine_aim tolerance]
read_extraction clock_trim_engines
set means [clock_group_means slow $views]
set fast_means [clock_group_means fast $views]
set branch_changes {}
set branch_nets {}
global_route -start_incremental
foreach side {west east} {
  set excess [expr {(([dict get $means top] - [dict get $means "engines $side"] - [dict get $engine_aim slow]) +
    ([dict get $fast_means top] - [dict get $fast_means "engines $side"] - [dict get $engine_aim fast])) / 2}]
  set branch [$block findInst clock_engine_$side]
  set master [[$branch getMaster] getName]
  set delays [lmap inst [$block getInsts] {
    if {![string match clock_engine_${side}_delay* [$inst getName]]} continue
    set inst
  }]
  set action none
  if {$excess > 12.0} {
    lassign [$branch getLocation] x y
    lappend branch_nets [[[$branch findITerm A] getNet] getName]
    set before [lmap other [$block getInsts] {$other getName}]
    insert_buffer -buffer_cell $trim_cell -load_pins [list [get_pins clock_engine_$side/A]] \
      -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
      -buffer_name clock_engine_${side}_trim -net_name clock_engine_${side}_trim
    lappend branch_nets [[[$branch findITerm A] getNet] getName]
    foreach other [$block getInsts] {
      if {[$other getName] ni $before} {
        lappend branch_changes [$other getName]
      }
    }
    set action "delay buffer"
  } elseif {$excess < -$engine_tolerance && [llength $delays] && $excess < -12.0} {
    set delay [lindex $delays 0]
    set input [[$delay findITerm A] getNet]
    set output [[$delay findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    set action "[$delay getName] taken out"
    lappend branch_nets [$input getName]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
  } elseif {$excess < -$engine_tolerance && [regsub {_L$} $master _SL faster]} {
    $branch swapMaster [[ord::get_db] findMaster $faster]
    set action "branch in $faster"
    lappend branch_changes [$branch getName]
  } elseif {$excess > $engine_tolerance && [regsub {_L$} $master _R slower]} {
    $branch swapMaster [[ord::get_db] findMaster $slower]
    set action "branch in $slower"
    lappend branch_changes [$branch getName]
  }
  puts [format "eco clock: engines %s lead %+.1f ps beyond the schedule on the mean of SS and FF, %s" \
    $side $excess $action]
}
if {[llength $branch_changes] || [llength $branch_nets]} {
  route_changes $branch_changes $branch_nets
  read_extraction clock_trim_branch
  set means [clock_group_means slow $views]
  set fast_means [clock_group_means fast $views]
} else {
  global_route -end_incremental
}

# Correct each link group once to its lead over its own engine in the schedule, and each
# credit group to its lead over the top's mean. Of a delay buffer in front of its root, taking
# one out, and the root's next threshold voltage either way, the step that leaves the group
# nearest its aim is taken; on the mean of the corners they move it by about 14 ps and 3.5 ps.
set link_changes {}
set link_nets {}
set units [expr {double([$block getDbUnitsPerMicron])}]
global_route -start_incremental
foreach group [dict keys $means] {
  if {[string match "link *" $group]} {
    set engine "engine [lindex $group 1]"
    set excess [expr {(([dict get $means $engine] - [dict get $means $group] - [dict get $::clock_schedule_link_lead slow]) +
      ([dict get $fast_means $engine] - [dict get $fast_means $group] - [dict get $::clock_schedule_link_lead fast])) / 2}]
    set tolerance $::clock_schedule_link_tolerance
  } elseif {[string match "credit *" $group]} {
    set aim [dict get $::clock_schedule $group]
    set excess [expr {(([dict get $means top] - [dict get $means $group] - [dict get $aim slow]) +
      ([dict get $fast_means top] - [dict get $fast_means $group] - [dict get $aim fast])) / 2}]
    set tolerance [dict get $aim tolerance]
  } else {
    continue
  }
  set root clock_root_[string map {" " _} $group]
  set inst [$block findInst $root]
  set master [[$inst getMaster] getName]
  set feeder [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  set steps [dict create none 0.0]
  dict set steps "delay buffer" -14.0
  if {[regexp {_(delay|trim)[0-9]*$} [$feeder getName]]} {
    dict set steps "[$feeder getName] taken out" 14.0
  }
  if {[regexp {_(L|SL)$} $master]} {
    dict set steps slower -3.5
  }
  if {[regexp {_(L|R)$} $master]} {
    dict set steps faster 3.5
  }
  set action none
  dict for {step shift} $steps {
    if {abs($excess + $shift) < abs($excess + [dict get $steps $action]) - 1.0} {
      set action $step
    }
  }
  if {abs($excess) <= $tolerance} {
    set action none
  }
  if {$action eq "delay buffer"} {
    lassign [$inst getLocation] x y
    lappend link_nets [[[$inst findITerm A] getNet] getName]
    set before [lmap other [$block getInsts] {$other getName}]
    insert_buffer -buffer_cell $trim_cell -load_pins [list [get_pins $root/A]] \
      -location [list [expr {$x / $units}] [expr {$y / $units}]] -buffer_name ${root}_trim -net_name ${root}_trim
    lappend link_nets [[[$inst findITerm A] getNet] getName]
    foreach other [$block getInsts] {
      if {[$other getName] ni $before} {
        lappend link_changes [$other getName]
      }
    }
  } elseif {[string match "* taken out" $action]} {
    set input [[$feeder findITerm A] getNet]
    set output [[$feeder findITerm Y] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $input
    lappend link_nets [$input getName]
    odb::dbInst_destroy $feeder
    odb::dbNet_destroy $output
  } elseif {$action in {slower faster}} {
    regexp {^(.*)_(SL|L|R)$} $master -> base flavor
    set flavor [dict get [expr {$action eq "slower" ? {SL L L R} : {R L L SL}}] $flavor]
    $inst swapMaster [[ord::get_db] findMaster ${base}_$flavor]
    lappend link_changes $root
    set action "root in ${base}_$flavor"
  }
  puts [format "eco clock: %s leads %+.1f ps beyond the schedule on the mean of SS and FF, %s" $group $excess $action]
}
if {[llength $link_changes] || [llength $link_nets]} {
  route_changes $link_changes $link_nets
  read_extraction clock_trim_links
  set means [clock_group_means slow $views]
} else {
  global_route -end_incremental
}

# Delay buffers in front of a group's root that are still of the clock's flavor, nearest the
# root first. The same cell of the next higher threshold voltage, on the same footprint and
# pins, delays the clock a few picoseconds more, a finer step than a buffer or a root size.
proc slower_delay_buffers {group} {
  set block [ord::get_db_block]
  set found {}
  set inst [$block findInst clock_root_[string map {" " _} $group]]
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^clock_root_.*_(delay|trim)[0-9]*$} [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    if {[string match *_L [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Leaf buffer of each task and link group whose registers arrive earliest at SS, as a dict
# from group to the leaf and its registers' mean arrival
proc earliest_leaves {} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    set clock_pin [lindex [split [get_full_name $pin] /] end]
    set group [register_group $inst $clock_pin]
    set driver [[[$inst findITerm $clock_pin] getNet] getFirstOutput]
    if {($group ne "task" && ![string match "link *" $group]) || $driver eq "NULL"} {
      continue
    }
    lassign [pin_arrival $pin slow] early late
    dict lappend leaves [[$driver getInst] getName] $group [expr {($early + $late) / 2}]
  }
  set found [dict create]
  dict for {leaf entries} $leaves {
    set arrivals [lmap {group arrival} $entries {set arrival}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set group [lindex $entries 0]
    if {![dict exists $found $group] || $mean < [lindex [dict get $found $group] 1]} {
      dict set found $group [list $leaf $mean]
    }
  }
  return $found
}

# Delay the task group and each link capture group whose earliest register leads the top's mean
# by more than the aim at either corner, in rounds on the extracted routes, one step a round:
# the group's earliest leaf in the next slower flavor where that leaf's registers stand more
# than 4 ps before their group, else a buffer in front of its root where that leaves the task
# group nearer its lead and a link group at least the clock stage's least lead over its engine
# at both corners, else its root one size smaller, else a delay buffer of the slower flavor,
# else the root itself in the slower flavor. A buffer delays the clock about 18 ps at SS and 10
# ps at FF, a smaller root up to 3 ps and the slower flavor about 6 ps at SS and 2 at FF. Sign-
# off holds a port register within 5% of the period of the mean at every corner, and the aim
# keeps 4 ps inside that for the repair and sign-off's extraction. In the clean rebuild of
# release 1.2.2 one link group's earliest register came out 45.4 ps ahead at FF.
set port_register_bound_ps [expr {0.05 * $::env(FUNC_PERIOD)}]
set port_register_aim_ps [expr {$port_register_bound_ps - 4.0}]
set leaf_band_ps 4.0
set link_floor_ps [expr {[dict get $::clock_schedule_link_lead fast] - $::clock_schedule_link_tolerance}]
set task_lead_ps [dict get $::clock_schedule task slow]
set lead_rounds {}
set lead_last [dict create]
set lead_done {}
set lead_round_count 8
for {set round 0} {$round < $lead_round_count} {incr round} {
  read_extraction clock_trim_leads
  set means [clock_group_means slow $views]
  set fast_means [clock_group_means fast $views]
  set earliest [clock_group_earliest slow $views]
  set fast_earliest [clock_group_earliest fast $views]
  set earliest_by_group [earliest_leaves]
  set slower_leaves {}
  set buffered {}
  set smaller {}
  set larger {}
  set slower {}
  set slower_roots {}
  foreach group [dict keys $means] {
    if {![string match "link *" $group] && $group ne "task"} {
      continue
    }
    set ahead [expr {max([dict get $means top] - [dict get $earliest $group],
      [dict get $fast_means top] - [dict get $fast_earliest $group])}]

    # A smaller root also loads the buffers in front of it less, so it can make the group
    # earlier: then the root takes its size back and keeps it
    if {[dict exists $lead_last $group] && [lindex [dict get $lead_last $group] 1] eq "smaller root"
        && $ahead > [lindex [dict get $lead_last $group] 0]} {
      puts [format "eco clock: lead round %d, %s, earliest register %.1f ps ahead, earlier than before its smaller root, which takes its size back" \
        [expr {$round + 1}] $group $ahead]
      lappend larger $group
      lappend lead_done $group
      dict unset lead_last $group
      continue
    }
    if {$round == $lead_round_count - 1} {
      continue
    }
    if {$group eq "task"} {
      set lead [expr {[dict get $means top] - [dict get $means $group]}]
      set buffer_fits [expr {$lead - $trim_step_ps >= $task_lead_ps - $trim_step_ps / 2}]
      set smaller_fits 1
      set slower_fits 1
      set note ""
    } else {
      set engine "engine [lindex $group 1]"
      set lead_slow [expr {[dict get $means $engine] - [dict get $means $group]}]
      set lead_fast [expr {[dict get $fast_means $engine] - [dict get $fast_means $group]}]
      set buffer_fits [expr {$lead_slow - $trim_step_ps >= $link_floor_ps && $lead_fast - 10.0 >= $link_floor_ps}]
      set smaller_fits [expr {$lead_fast - 4.0 >= $link_floor_ps}]
      set slower_fits [expr {$lead_fast - 3.0 >= $link_floor_ps}]
      set note [format ", leads its engine by %.1f ps at SS and %.1f at FF" $lead_slow $lead_fast]
    }
    set root_master [[[$block findInst clock_root_[string map {" " _} $group]] getMaster] getName]
    set root_sizable [expr {[regexp {^BUF(x[0-9a-z]+)_} $root_master -> size]
      && [lsearch $buffer_sizes $size] >= 0 && [lsearch $buffer_sizes $size] < [llength $buffer_sizes] - 1}]
    lassign [expr {[dict exists $earliest_by_group $group] ? [dict get $earliest_by_group $group] : {NULL 0}}] leaf leaf_mean
    set leaf [$block findInst $leaf]
    set leaf_slower [expr {[tree_buffer $leaf] && [regexp {_(L|SL)$} [[$leaf getMaster] getName]]
      && [dict get $means $group] - $leaf_mean > $leaf_band_ps}]
    set action none
    if {$ahead > $port_register_aim_ps && $leaf_slower} {
      set action "slower leaf [$leaf getName]"
      lappend slower_leaves $leaf
    } elseif {$ahead > $port_register_aim_ps && $buffer_fits} {
      set action buffer
      lappend buffered $group
    } elseif {$ahead > $port_register_aim_ps && $smaller_fits && $group ni $lead_done && $root_sizable} {
      set action "smaller root"
      lappend smaller $group
    } elseif {$ahead > $port_register_aim_ps && $slower_fits && [llength [slower_delay_buffers $group]]} {
      set action "slower delay buffer"
      lappend slower $group
    } elseif {$ahead > $port_register_aim_ps && $slower_fits && [string match *_L $root_master]} {
      set action "slower root"
      lappend slower_roots $group
    }
    puts [format "eco clock: lead round %d, %s, earliest register %.1f ps ahead of the top's mean%s, %s" \
      [expr {$round + 1}] $group $ahead $note $action]
    dict set lead_last $group [list $ahead $action]
  }
  set added {}
  set changed_nets {}
  global_route -start_incremental
  set units [expr {double([$block getDbUnitsPerMicron])}]
  foreach group $smaller {
    set root [$block findInst clock_root_[string map {" " _} $group]]
    if {[size_buffer $root 1]} {
      lappend added [$root getName]
    }
  }
  foreach group $larger {
    set root [$block findInst clock_root_[string map {" " _} $group]]
    if {[size_buffer $root -1]} {
      lappend added [$root getName]
    }
  }
  foreach group $slower {
    set inst [lindex [slower_delay_buffers $group] 0]
    regsub {_L$} [[$inst getMaster] getName] _R master
    $inst swapMaster [[ord::get_db] findMaster $master]
    lappend added [$inst getName]
  }
  foreach leaf $slower_leaves {
    regsub {_(L|SL)$} [[$leaf getMaster] getName] {} base
    set flavor [expr {[string match *_SL [[$leaf getMaster] getName]] ? "L" : "R"}]
    $leaf swapMaster [[ord::get_db] findMaster ${base}_$flavor]
    lappend added [$leaf getName]
  }
  foreach group $slower_roots {
    set root [$block findInst clock_root_[string map {" " _} $group]]
    regsub {_L$} [[$root getMaster] getName] _R master
    $root swapMaster [[ord::get_db] findMaster $master]
    lappend added [$root getName]
  }
  foreach group $buffered {
    set root clock_root_[string map {" " _} $group]
    lassign [[$block findInst $root] getLocation] x y
    set before [lmap inst [$block getInsts] {$inst getName}]
    lappend changed_nets [[[[$block findInst $root] findITerm A] getNet] getName]
    insert_buffer -buffer_cell $trim_cell -load_pins [list [get_pins $root/A]] \
      -location [list [expr {$x / $units}] [expr {$y / $units}]] \
      -buffer_name ${root}_trim -net_name ${root}_trim
    lappend changed_nets [[[[$block findInst $root] findITerm A] getNet] getName]
    foreach inst [$block getInsts] {
      if {[$inst getName] ni $before} {
        lappend added [$inst getName]
      }
    }
  }
  lappend lead_rounds [llength $added]
  if {![llength $added]} {
    global_route -end_incremental
    break
  }
  route_changes $added $changed_nets
}

# Record the groups at the last reading and the buffers put in front of their roots
set channel [open $reports/eco_clock.txt w]
puts $channel "group, mean arrival at SS in ps at the last reading, buffers put in front of its root"
foreach group $own {
  puts $channel [format "%-14s %8.1f %3d" [string map {" " _} $group] [dict get $means $group] \
    [expr {[dict exists $trims $group] ? [dict get $trims $group] : 0}]]
}
puts $channel "leaves sized or moved by round: [join $leaf_rounds { }]"
puts $channel "early leaves delayed by round: [join $early_leaves { }]"
puts $channel "task and link roots changed by round: [join $lead_rounds { }]"
close $channel

# Read the constraints again on the trimmed clock, so that the port budgets count from the
# register nearest the mean as it now stands. Counted from the register of the clock before
# the trim, the repair left an input's hold 8.6 ps short of what the final reading gave.
read_constraints
