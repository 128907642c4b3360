# Clock arrival by group

source flow/common/clock_groups.tcl

# Read the table of one arc of the clock pin of a block view: its slew index and its values
proc view_table {path timing_type} {
  set text [read_file $path]
  set start [string first {pin("clk")} $text]
  set arc [string first "timing_type : $timing_type" $text $start]
  regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
  regexp $pattern $text -> index
  return [list [split $index ,] [split $values ,]]
}

# Interpolate a table at one slew, holding the end values outside it
proc table_value {table slew} {
  lassign $table index values
  if {$slew <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set low [lindex $index [expr {$i - 1}]]
    set high [lindex $index $i]
    if {$slew <= $high} {
      set share [expr {($slew - $low) / ($high - $low)}]
      set before [lindex $values [expr {$i - 1}]]
      return [expr {$before + $share * ([lindex $values $i] - $before)}]
    }
  }
  return [lindex $values end]
}

# Clock arrival at an engine's registers at one corner: the arrival at its clock pin, midway
# between early and late, the pin's slew, the mean insertion that its view gives at that slew,
# the mean arrival at its registers and the arrival at its earliest registers
proc engine_register_arrival {engine corner view} {
  set pin [get_pins $engine/clk]
  lassign [pin_arrival $pin $corner] early late
  set slew [get_property $pin slew_max]
  set earliest [table_value [view_table $view min_clock_tree_path] $slew]
  set insertion [expr {($earliest + [table_value [view_table $view max_clock_tree_path] $slew]) / 2}]
  set arrival [expr {($early + $late) / 2}]
  return [list $arrival $slew $insertion [expr {$arrival + $insertion}] [expr {$arrival + $earliest}]]
}

# Clock group of a sink of the top at x microns: the west or east strip outside the engine
# columns, or the west or east half of the channels between them
proc clock_group_of {x} {
  set width [expr {[[[ord::get_db] findMaster $::engine_master] getWidth] \
    / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set engine_x [lmap site $::macro_sites {
    if {[lindex $site 0] ne $::engine_master} continue
    lindex $site 2
  }]
  lassign $::vertical_channel channel_west channel_east
  if {$x < [tcl::mathfunc::min {*}$engine_x]} {
    return west
  } elseif {$x > [tcl::mathfunc::max {*}$engine_x] + $width} {
    return east
  }
  return [expr {$x < ($channel_west + $channel_east) / 2 ? "channel west" : "channel east"}]
}

# Clock arrival midway between early and late at every register and SRAM clock pin of the
# top by clock group, and at the registers of the engines of each column, where the earliest
# registers of each engine stand on their own. Gives a dict from group to a list of arrivals
# in ps.
proc clock_groups {corner views} {
  lassign $::vertical_channel channel_west channel_east
  set channel_x [expr {($channel_west + $channel_east) / 2}]
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    set inst [$block findInst [get_full_name $cell]]
    set master [$inst getMaster]
    if {[$master getName] eq $::engine_master} {
      continue
    }
    if {[sta::is_clock [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]]} {
      continue
    }
    lassign [pin_arrival $pin $corner] early late
    set group [register_group $inst [lindex [split [get_full_name $pin] /] end]]
    if {[$master getType] eq "BLOCK" && ![string match srams* $group]} {
      append group " SRAMs"
    }
    dict lappend groups $group [expr {($early + $late) / 2}]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::engine_master} {
      lassign [$inst getLocation] x y
      set side [expr {$x / $units < $channel_x ? "west" : "east"}]
      set arrivals [engine_register_arrival [$inst getName] $corner [dict get $views $corner]]
      dict lappend groups "engines $side" [lindex $arrivals 3]
      dict lappend groups "earliest [$inst getName]" [lindex $arrivals 4]
      dict lappend groups "engine [$inst getName]" [lindex $arrivals 3]
    }
  }
  return $groups
}

# Mean arrival of each clock group at one corner, and of the top's registers and SRAMs
# outside the link groups as "top"
proc clock_group_means {corner views} {
  set means [dict create]
  set own {}
  dict for {group arrivals} [clock_groups $corner $views] {
    dict set means $group [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {![regexp {^(link|engines|engine|earliest|srams|credit) } $group] && $group ne "task"} {
      lappend own {*}$arrivals
    }
  }
  dict set means top [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
  return $means
}

# Earliest arrival of each clock group at one corner
proc clock_group_earliest {corner views} {
  set earliest [dict create]
  dict for {group arrivals} [clock_groups $corner $views] {
    dict set earliest $group [tcl::mathfunc::min {*}$arrivals]
  }
  return $earliest
}

# Write the mean and spread of each clock group at both corners
proc report_clock_groups {path views} {
  set channel [open $path w]
  puts $channel [format "%-14s %6s %6s %8s %8s %8s" group corner count mean earliest latest]
  foreach corner {slow fast} {
    set groups [clock_groups $corner $views]
    set all {}
    dict for {group arrivals} $groups {
      if {![regexp {^(engines|engine|earliest) } $group]} {
        lappend all {*}$arrivals
      }
    }
    dict set groups "top, all" $all
    foreach group [lsort [dict keys $groups]] {
      set arrivals [dict get $groups $group]
      puts $channel [format "%-14s %6s %6d %8.1f %8.1f %8.1f" $group $corner [llength $arrivals] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
  }
  close $channel
  puts [string trim [read_file $path]]
}

# Registers of the top that capture an engine's functional outputs, as a dict from register
# to engine. The scan outputs are left out, since their loads are the next scan flops.
proc find_link_registers {} {
  set found [dict create]
  foreach engine [get_cells -filter "ref_name == $::engine_master"] {
    set outputs [get_pins -of_objects $engine -filter "direction == output"]
    set outputs [lsearch -all -inline -not -glob [lmap pin $outputs {get_full_name $pin}] */scan_out*]
    foreach endpoint [get_fanout -from [get_pins $outputs] -endpoints_only -flat] {
      set cell [$endpoint instance]
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
        dict set found [$inst getName] [get_full_name $engine]
      }
    }
  }
  return $found
}

# Mean clock arrival of the registers behind each clock gate at one corner, as a dict from gate
# to mean
proc gate_arrivals {corner} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set arrivals {}
    foreach pin [get_fanout -from [get_pins [$inst getName]/GCLK] -endpoints_only -flat] {
      if {[get_property $pin is_clock] || [llength [get_property $pin clocks]]} {
        lassign [pin_arrival $pin $corner] early late
        if {[string is double -strict $early] && $early ne ""} {
          lappend arrivals [expr {($early + $late) / 2}]
        }
      }
    }
    if {[llength $arrivals]} {
      dict set found [$inst getName] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
  }
  return $found
}

# A buffer of a group's tree, below the group's root and the runs above it
proc tree_buffer {inst} {
  return [expr {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]] &&
    ![regexp {^clock_(root|run|trunk|engine|sram|plain|gates)_} [$inst getName]]}]
}
# Remove a tree buffer that a move left without loads, and so on up the tree
proc remove_unloaded {inst} {
  while {[tree_buffer $inst]} {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [lsearch -all -inline -not [lmap iterm [$output getITerms] {
      $iterm isOutputSignal}] 1]] + [llength [$output getBTerms]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    puts "clock tree: [$inst getName] drives nothing after the moves and is removed"
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    set driver [$input getFirstOutput]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
  }
}

# Size a tree buffer by steps, up for negative steps, keeping its threshold voltage, and never
# below BUFx4, so that the clock slew behind it stays sharp; return 0 if it can't be
set buffer_sizes {x12f x10 x8 x6f x5 x4f x4}
proc size_buffer {inst steps} {
  if {![regexp {^BUF(x[0-9a-z]+)_(.*)$} [[$inst getMaster] getName] -> size flavor]} {
    return 0
  }
  set index [expr {[lsearch $::buffer_sizes $size] + $steps}]
  if {[lsearch $::buffer_sizes $size] < 0 || $index < 0 || $index >= [llength $::buffer_sizes]} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster BUF[lindex $::buffer_sizes $index]_$flavor]
  return 1
}

# A buffer of the largest size, the only kind whose net takes a moved load: in one run, three
# leaves moved onto a net of a BUFx4 slowed every other branch behind it by 37 ps
proc strongest_buffer {inst} {
  return [expr {$inst ne "NULL" && [regexp {^BUF(x[0-9a-z]+)_} [[$inst getMaster] getName] -> size] &&
    $size eq [lindex $::buffer_sizes 0]}]
}

# Move a leaf buffer of plain registers one level up its tree, onto the net that feeds the
# buffer before it, where that net is driven by a buffer of the largest size; return 1 if it was moved. A leaf
# behind a clock gate stays, since the gate's output has the drive for the tree's head only.
proc move_leaf_up {leaf} {
  set input [$leaf findITerm A]
  set feeder [[[$input getNet] getFirstOutput] getInst]
  if {![tree_buffer $feeder]} {
    return 0
  }
  set source [[[$feeder findITerm A] getNet] getFirstOutput]
  if {$source eq "NULL" || ![strongest_buffer [$source getInst]]} {
    return 0
  }
  for {set inst $feeder} {![string match clock_root_* [$inst getName]]} {} {
    set driver [[[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet] getFirstOutput]
    if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set inst [$driver getInst]
  }
  $input disconnect
  $input connect [[$feeder findITerm A] getNet]
  remove_unloaded $feeder
  return 1
}

# Write the count, mean, earliest and latest arrival of each clock gate's registers at both
# corners, with the gate's group
proc report_gate_groups {path} {
  set block [ord::get_db_block]
  set channel [open $path w]
  puts $channel [format "%-60s %6s %6s %8s %8s %8s %s" gate corner count mean earliest latest group]
  foreach corner {slow fast} {
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set arrivals {}
      foreach pin [get_fanout -from [get_pins [$inst getName]/GCLK] -endpoints_only -flat] {
        if {[get_property $pin is_clock] || [llength [get_property $pin clocks]]} {
          lassign [pin_arrival $pin $corner] early late
          if {[string is double -strict $early]} {
            lappend arrivals [expr {($early + $late) / 2}]
          }
        }
      }
      if {![llength $arrivals]} {
        continue
      }
      puts $channel [format "%-60s %6s %6d %8.1f %8.1f %8.1f %s" [$inst getName] $corner [llength $arrivals] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals] [string map {" " _} [register_group $inst CLK]]]
    }
  }
  close $channel
}
