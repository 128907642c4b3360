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
source flow/bvh_builder/clock_groups.tcl
set trim_cell BUFx2_ASAP7_75t_L
set trim_step_ps 18.0

read_extraction clock_trim_before
set views [dict create slow $::env(BLOCK_SLOW_LIBS) fast $::env(BLOCK_FAST_LIBS)]
set means [clock_group_means slow $views]
set own [lmap group {west east {channel west} {channel east}} {
  if {![dict exists $means $group]} continue
  set group
}]
set latest [tcl::mathfunc::max {*}[lmap group $own {dict get $means $group}]]
set block [ord::get_db_block]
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

# Delay a link capture group whose registers lead the top's mean by more than the figures
# check's 50 ps at SS, by buffers in front of its root and then a smaller root cell, as long as
# it still leads its engine by the clock stage's least lead at both corners. A buffer delays
# the clock about 18 ps at SS and 10 ps at FF; routed, one group came out 68 ps ahead.
set link_ahead_ps 45.0
set link_floor_ps $::env(LINK_CAPTURE_LEAD_MIN)
read_extraction clock_trim_links
set means [clock_group_means slow $views]
set fast_means [clock_group_means fast $views]
set link_trims [dict create]
foreach group [dict keys $means] {
  if {![string match "link *" $group]} {
    continue
  }
  set engine "engine [lindex $group 1]"
  set ahead [expr {[dict get $means top] - [dict get $means $group]}]
  set lead_slow [expr {[dict get $means $engine] - [dict get $means $group]}]
  set lead_fast [expr {[dict get $fast_means $engine] - [dict get $fast_means $group]}]
  set buffers 0
  while {$ahead - $buffers * $trim_step_ps > $link_ahead_ps && $lead_slow - ($buffers + 1) * $trim_step_ps >= $link_floor_ps
      && $lead_fast - ($buffers + 1) * 10.0 >= $link_floor_ps} {
    incr buffers
  }
  set left [expr {$ahead - $buffers * $trim_step_ps}]
  set smaller [expr {$left > $link_ahead_ps && $lead_fast - $buffers * 10.0 - 4.0 >= $link_floor_ps}]
  puts [format "eco clock: %s %.1f ps ahead of the top's mean at SS, leads its engine by %.1f ps at SS and %.1f at FF, %d buffers%s" \
    $group $ahead $lead_slow $lead_fast $buffers [expr {$smaller ? ", smaller root" : ""}]]
  if {$buffers || $smaller} {
    dict set link_trims $group [list $buffers $smaller]
  }
}
if {[dict size $link_trims]} {
  global_route -start_incremental
  set added {}
  set changed_nets {}
  set units [expr {double([$block getDbUnitsPerMicron])}]
  dict for {group trim} $link_trims {
    lassign $trim buffers smaller
    set root clock_root_[string map {" " _} $group]
    lassign [[$block findInst $root] getLocation] x y
    if {$smaller && [size_buffer [$block findInst $root] 1]} {
      lappend added $root
    }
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

# Record the groups at the last reading and the buffers put in front of their roots
set channel [open $reports/eco_clock.txt w]
puts $channel "group, mean arrival at SS in ps at the last reading, buffers put in front of its root"
foreach group $own {
  puts $channel [format "%-14s %8.1f %3d" [string map {" " _} $group] [dict get $means $group] \
    [expr {[dict exists $trims $group] ? [dict get $trims $group] : 0}]]
}
puts $channel "leaves sized or moved by round: [join $leaf_rounds { }]"
close $channel
