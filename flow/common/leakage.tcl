# Leakage recovery stage

source flow/common/load.tcl
source flow/common/corners.tcl
load_stage_corners eco
set reports [file join $out_dir reports]
set block [ord::get_db_block]

# Time at the make call's thread count. Every swap follows from slack alone, so the result is
# the same at any count.
set_thread_count $::env(THREADS)

# Time the routed layout on the extraction that the ECO stage wrote after its last change. A
# flavor swap moves no wire, so that extraction holds for this stage's layout too.
set ::clock_tree_built 1
read_constraints
set spef [file join $out_dir eco.spef]
if {![file exists $spef] || [file mtime $spef] < [file mtime [file join $out_dir eco.odb]]} {
  error "leakage: $spef is missing or older than eco.odb"
}
read_spef -corner slow $spef
read_spef -corner fast $spef

set setup_floor $::env(LEAKAGE_SETUP_FLOOR)
set hold_margin $::env(HOLD_MARGIN)
set margins {100 50 25 12 6 3}
puts "leakage: setup floor $setup_floor ps at SS, hold margin $hold_margin ps, period $::env(FUNC_PERIOD) ps"

# Slower flavor of each cell whose Liberty has the same timing arcs at both corners. The
# kit's fast RVT XOR2 and XNOR2 views lack the A to Y arc, which the timer would pass by.
proc arc_count {name corner} {
  set cells [get_lib_cells -quiet */$name]
  foreach cell $cells {
    if {[string match *_${corner}_* [get_name [$cell liberty_library]]]} {
      return [llength [$cell timing_arc_sets]]
    }
  }
  return -1
}
set slower [dict create]
set skipped_targets {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base flavor]} {
      continue
    }
    set target ${base}_ASAP7_75t_[dict get {SL L L R} $flavor]
    if {[[ord::get_db] findMaster $target] eq "NULL"} {
      continue
    }
    set arcs [arc_count [$master getName] SS]
    if {$arcs < 0 || [arc_count $target SS] != $arcs || [arc_count $target FF] != $arcs} {
      lappend skipped_targets $target
      continue
    }
    dict set slower [$master getName] $target
  }
}
puts "leakage: [dict size $slower] cells have a slower flavor, skipped for their arcs: [lsort -unique $skipped_targets]"

# Find the cells that may change. The clock network, spares, taps and macros stay, so that no
# clock pin sees another load and every arrival stays as it is.
set candidates {}
set region [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || ![dict exists $slower $master]} {
    continue
  }
  set pins [get_pins -of_objects [sta::find_instance $name]]
  set clocked 0
  foreach pin $pins {
    if {[sta::is_clock $pin]} {
      set clocked 1
    }
  }
  if {$clocked} {
    continue
  }
  set drivers {}
  foreach pin $pins {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend drivers [get_full_name $driver]
      }
    }
  }
  lappend candidates $name
  dict set region $name [list [lmap pin $pins {get_full_name $pin}] [lsort -unique $drivers]]
}
set candidates [lsort $candidates]
set candidate [dict create]
foreach name $candidates {
  dict set candidate $name 1
}
puts "leakage: [llength $candidates] cells may change flavor"

# Setup or hold slack at a cell's own pins, or at those and the drivers of its inputs, whose
# delay follows the cell's input capacitance
proc region_pins {name with_drivers} {
  lassign [dict get $::region $name] pins drivers
  return [expr {$with_drivers ? [concat $pins $drivers] : $pins}]
}

proc pin_slacks {name side} {
  return [lmap pin [region_pins $name 1] {get_property [sta::find_pin $pin] slack_$side}]
}

proc cell_slack {name side} {
  set worst 1e9
  foreach pin [region_pins $name 0] {
    set slack [get_property [sta::find_pin $pin] slack_$side]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Whether any pin's slack fell under its bound, which is the floor, or the slack before the
# round where that was lower already
proc fell_under {after before floor} {
  foreach now $after was $before {
    if {![string is double -strict $now] || ![string is double -strict $was]} {
      continue
    }
    if {$now < min($floor, $was) - 1e-4} {
      return 1
    }
  }
  return 0
}

# Leakage of a cell at SS. The timer works out the power of the whole design again whenever
# the corner changes, so every query stays at one corner.
proc cell_leakage {name} {
  return [lindex [sta::instance_power [sta::find_instance $name] [sta::find_scene slow]] 2]
}

proc swap {name master} {
  [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
}

# Cells of each flavor, leakage at each corner and the limits
proc count_flavors {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor] &&
        ![string match TAPCELL* [[$inst getMaster] getName]]} {
      dict incr counts $flavor
    }
  }
  return $counts
}

proc design_leakage {corner} {
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set power [sta::instance_power [sta::find_instance [$inst getName]] [sta::find_scene $corner]]
      set total [expr {$total + [lindex $power 2]}]
    }
  }
  return [format %.4f [expr {$total * 1e3}]]
}

proc stage_figures {label} {
  set figures {}
  foreach corner {slow fast} {
    lappend figures ${label}_setup_${corner}_ps [corner_slack max $corner]
    lappend figures ${label}_hold_${corner}_ps [corner_slack min $corner]
    lappend figures ${label}_logic_leakage_${corner}_mw [design_leakage $corner]
  }
  dict for {flavor count} [count_flavors] {
    lappend figures ${label}_cells_$flavor $count
  }
  lappend figures ${label}_slew_violations [sta::max_slew_violation_count]
  lappend figures ${label}_capacitance_violations [sta::max_capacitance_violation_count]
  lappend figures ${label}_fanout_violations [sta::max_fanout_violation_count]
  return $figures
}

proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
    [sta::max_fanout_violation_count]}]
}

# Nets that break a slew or capacitance limit, by the pins that the timer lists
proc limit_nets {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set nets {}
  foreach line [split $text "\n"] {
    if {[catch {sta::find_pin [lindex $line 0]} pin]} {
      continue
    }
    if {$pin ne "NULL" && $pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        lappend nets [get_full_name $net]
      }
    }
  }
  return [lsort -unique $nets]
}

# Endpoints with slack under a bound at one corner, and their slack in ps
proc endpoints_under {side corner bound} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -slack_max $bound \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [[$path_end path] pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

proc endpoint_figures {} {
  return [list setup_slow [endpoints_under max slow $::setup_floor] \
    hold_slow [endpoints_under min slow $::hold_margin] hold_fast [endpoints_under min fast $::hold_margin]]
}

# Swaps of a list that stand next to a path whose endpoint fell under its bound. The output
# slew of a gate is the worst over its inputs, so a swap also slows paths that only pass
# through a gate that the swapped cell drives.
proc swaps_beside_failing_paths {kept} {
  set kept_cells [dict create]
  foreach name $kept {
    dict set kept_cells $name 1
  }
  set found [dict create]
  foreach {check side corner bound} [list setup_slow max slow $::setup_floor hold_slow min slow $::hold_margin \
      hold_fast min fast $::hold_margin] {
    foreach path_end [find_timing_paths -path_delay $side -corner $corner -slack_max $bound \
        -group_path_count 1000000 -endpoint_path_count 1] {
      set endpoint [get_full_name [[$path_end path] pin]]
      set slack [expr {[$path_end slack] * 1e12}]
      set was [expr {[dict exists $::endpoints_before $check $endpoint] ?
        [dict get $::endpoints_before $check $endpoint] : 1e9}]
      if {$slack >= min($bound, $was) - 1e-3} {
        continue
      }
      foreach pin [[$path_end path] pins] {
        if {[sta::is_clock $pin] || [catch {get_full_name [$pin instance]} cell] || $cell eq ""} {
          continue
        }
        foreach cell_pin [get_pins -of_objects [$pin instance]] {
          set net [get_nets -quiet -of_objects $cell_pin]
          if {![llength $net]} {
            continue
          }
          foreach neighbor [get_pins -quiet -of_objects $net] {
            if {![catch {get_full_name [$neighbor instance]} name] && [dict exists $kept_cells $name]} {
              dict set found $name 1
            }
          }
        }
      }
    }
  }
  return [lsort [dict keys $found]]
}

# Time the layout as the ECO stage left it
set before [stage_figures before]
report_corners leakage_before
set fixed_masters [lmap inst [$block getInsts] {
  if {[dict exists $candidate [$inst getName]]} continue
  list [$inst getName] [[$inst getMaster] getName]
}]
set limits_before [limit_violations]
set endpoints_before [endpoint_figures]
dict for {check slacks} $endpoints_before {
  puts "leakage: [dict size $slacks] endpoints under the bound of $check before the swaps"
}

# Move the cells one flavor slower in rounds, SLVT to LVT first and then LVT to RVT. A round
# takes every cell whose own setup slack at SS stands at least its margin above the floor,
# and is then timed again. A swap that leaves setup under the floor, or hold under the margin
# where it was above, or that breaks a slew, load or fanout limit, is undone, the swaps with
# the least leakage saved first, half of the rest each time. An undone cell stays as it is.
set swapped [dict create]
set previous [dict create]
set rejected [dict create]
set log {}
foreach {from to} {SL L L R} {
  foreach margin $margins {
    set round {}
    set hold_before [dict create]
    set setup_before [dict create]
    set round_leakage [dict create]
    foreach name $candidates {
      set master [[[$block findInst $name] getMaster] getName]
      if {[dict exists $rejected $name] || ![string match *_ASAP7_75t_$from $master] ||
          ![dict exists $slower $master]} {
        continue
      }
      if {[cell_slack $name max] < $setup_floor + $margin} {
        continue
      }
      lappend round $name
      dict set setup_before $name [pin_slacks $name max]
      dict set hold_before $name [pin_slacks $name min]
      dict set round_leakage $name [cell_leakage $name]
    }
    foreach name $round {
      set master [[[$block findInst $name] getMaster] getName]
      set original [expr {[dict exists $swapped $name] ? [lindex [dict get $swapped $name] 0] : $master}]
      dict set swapped $name [list $original [dict get $slower $master]]
      dict set previous $name $master
      swap $name [dict get $slower $master]
    }

    # Undo the swaps that break a limit until none is left
    set kept $round
    set undone 0
    while {[llength $kept]} {
      set breaking {}
      set bad_nets [expr {[limit_violations] > $limits_before ? [limit_nets] : {}}]
      foreach name $kept {
        set setup [fell_under [pin_slacks $name max] [dict get $setup_before $name] $setup_floor]
        set hold [fell_under [pin_slacks $name min] [dict get $hold_before $name] $hold_margin]
        set limited 0
        foreach iterm [[$block findInst $name] getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [lsearch -exact -sorted $bad_nets [$net getName]] >= 0} {
            set limited 1
          }
        }
        if {$setup || $hold || $limited} {
          lappend breaking [list [expr {[dict get $round_leakage $name] - [cell_leakage $name]}] $name]
        }
      }
      if {![llength $breaking]} {
        foreach name [swaps_beside_failing_paths $kept] {
          lappend breaking [list [expr {[dict get $round_leakage $name] - [cell_leakage $name]}] $name]
        }
      }
      if {![llength $breaking]} {
        break
      }
      set breaking [lsort -real -index 0 [lsort -index 1 $breaking]]
      set count [expr {([llength $breaking] + 1) / 2}]
      foreach item [lrange $breaking 0 [expr {$count - 1}]] {
        set name [lindex $item 1]
        set master [dict get $previous $name]
        swap $name $master
        if {[lindex [dict get $swapped $name] 0] eq $master} {
          dict unset swapped $name
        } else {
          dict set swapped $name [list [lindex [dict get $swapped $name] 0] $master]
        }
        dict set rejected $name 1
        set kept [lsearch -all -inline -not -exact $kept $name]
        incr undone
      }
    }
    set line [format "leakage: %s to %s, margin %3d ps, %5d swapped, %4d undone, setup %s ps, hold %s ps at FF" \
      $from $to $margin [llength $round] $undone [corner_slack max slow] [corner_slack min fast]]
    puts $line
    lappend log $line
  }
}

# Keep the result only if every limit holds as it did before, and the clock network stands
set after [stage_figures after]
set failures {}
foreach corner {slow fast} {
  set setup [dict get $after after_setup_${corner}_ps]
  set hold [dict get $after after_hold_${corner}_ps]
  if {$setup < min($setup_floor, [dict get $before before_setup_${corner}_ps]) - 0.005} {
    lappend failures "setup $setup ps at $corner"
  }
  if {$hold < min($hold_margin, [dict get $before before_hold_${corner}_ps]) - 0.005} {
    lappend failures "hold $hold ps at $corner"
  }
}
# An endpoint already under its bound may move by a tenth of a picosecond, as a swap beside
# its path changes a pin's load, but no further
dict for {check slacks} [endpoint_figures] {
  set floor [dict get {setup_slow setup_floor hold_slow hold_margin hold_fast hold_margin} $check]
  dict for {endpoint slack} $slacks {
    set was [expr {[dict exists $endpoints_before $check $endpoint] ? [dict get $endpoints_before $check $endpoint] : 1e9}]
    if {$slack < min([set $floor], $was) - 0.1} {
      lappend failures [format "%s at %s %.2f ps, before %.2f ps" $check $endpoint $slack $was]
    }
  }
}
if {[limit_violations] > $limits_before} {
  lappend failures "[limit_violations] slew, load or fanout violations against $limits_before"
}
foreach item $fixed_masters {
  lassign $item name master
  if {[[[$block findInst $name] getMaster] getName] ne $master} {
    lappend failures "$name changed outside the candidates"
  }
}
if {[llength $failures]} {
  error "leakage: [join $failures {, }]"
}

save_stage leakage
report_corners leakage

# Report the rounds, the figures before and after, and every swap
set channel [open $reports/leakage.txt w]
puts $channel "setup_floor_ps $setup_floor"
puts $channel "hold_margin_ps $hold_margin"
puts $channel "candidates [llength $candidates]"
puts $channel "swapped_cells [dict size $swapped]"
puts $channel "undone_cells [dict size $rejected]"
foreach {name value} [concat $before $after] {
  puts $channel "$name $value"
}
close $channel
set channel [open $reports/leakage_swaps.txt w]
foreach name [lsort [dict keys $swapped]] {
  puts $channel "$name [join [dict get $swapped $name] { }]"
}
close $channel
puts [join $log "\n"]
puts [string trim [read_file $reports/leakage.txt]]
