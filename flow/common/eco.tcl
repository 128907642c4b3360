# Routed ECO stage

source flow/common/load.tcl
source flow/common/corners.tcl
load_stage_corners detail_route
set reports [file join $out_dir reports]
set ::clock_tree_built 1
read_constraints

# Master and place of every cell
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Pins of a net, by instance and pin name
proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  return [lsort $pins]
}

# Slack and limit violations at both corners, as a list of names and values
proc eco_figures {label} {
  set figures {}
  foreach corner {slow fast} {
    lappend figures ${label}_setup_${corner}_ps [corner_slack max $corner]
    lappend figures ${label}_hold_${corner}_ps [corner_slack min $corner]
  }
  lappend figures ${label}_slew_violations [sta::max_slew_violation_count]
  lappend figures ${label}_capacitance_violations [sta::max_capacitance_violation_count]
  lappend figures ${label}_fanout_violations [sta::max_fanout_violation_count]
  return $figures
}

# Extract the routed layout, and read it at each corner
proc read_extraction {name} {
  set spef [file join $::out_dir $name.spef]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# A level's own trim of its clock groups on the routed layout, ahead of the repair
set clock_trim [file join flow $::env(LEVEL) eco_clock.tcl]
if {[file exists $clock_trim]} {
  source $clock_trim
}

# Time the routed layout as detailed routing left it, after any trim
read_extraction eco_before
set before [eco_figures before]
report_corners eco_before

# Find what is left to fix. Hold gets the level's margin of the earlier repairs.
set hold_margin $::env(HOLD_MARGIN)
set setup_failing 0
set hold_failing 0
foreach corner {slow fast} {
  set setup [dict get $before before_setup_${corner}_ps]
  set hold [dict get $before before_hold_${corner}_ps]
  if {[string is double -strict $setup] && $setup < 0} {
    set setup_failing 1
  }
  if {[string is double -strict $hold] && $hold < $hold_margin} {
    set hold_failing 1
  }
}
set limits_failing [expr {[dict get $before before_slew_violations] + [dict get $before before_capacitance_violations] +
  [dict get $before before_fanout_violations] > 0}]
if {$setup_failing || $hold_failing || $limits_failing} {
  puts "eco: fixing setup $setup_failing, hold under $hold_margin ps $hold_failing, slew, load or fanout $limits_failing"
} else {
  puts "eco: nothing to fix"
}

# Record the cells and the nets' pins ahead of the repair
set block [ord::get_db_block]
set places_before [cell_places]
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Repair by sizing and buffering only
global_route -start_incremental
if {$limits_failing} {
  repair_design
}
if {$setup_failing} {
  repair_timing -setup -sequence "sizeup,buffer"
}
if {$hold_failing} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
    {*}$::env(ECO_HOLD_OPTIONS)
}

# Sort the cells into new and resized ones, and any other that the repair moved
set added {}
set resized {}
set touched [dict create]
set places_repaired [cell_places]
dict for {name place} $places_repaired {
  if {![dict exists $places_before $name]} {
    lappend added $name
    dict set touched $name 1
  } elseif {[lindex $place 0] ne [lindex [dict get $places_before $name] 0]} {
    lappend resized $name
    dict set touched $name 1
  } elseif {$place ne [dict get $places_before $name]} {
    dict set touched $name 1
  }
}
set removed {}
foreach name [dict keys $places_before] {
  if {![dict exists $places_repaired $name]} {
    lappend removed $name
  }
}

# Legalize with every untouched cell locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $touched [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or moved, and count the old cells that moved
set moved 0
dict for {name place} [cell_places] {
  if {$place ne [dict get $places_repaired $name]} {
    dict set touched $name 1
  }
  if {[dict exists $places_before $name] && [lrange $place 1 end] ne [lrange [dict get $places_before $name] 1 end]} {
    incr moved
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $touched [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {!$changed} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental

# Route the changed nets again on the level's layers, and stop on any violation that is left
set violations 0
if {$rerouted} {
  lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/eco_drc.rpt -verbose 1
  set violations [llength [lsearch -all [split [read_file $reports/eco_drc.rpt] "\n"] "violation type:*"]]
} else {
  puts "eco: nothing changed, the routed layout stays as it is"
}
set antennas [check_antennas -report_file $reports/eco_antennas.txt]
set changes [list resized_cells [llength $resized] inserted_buffers [llength $added] removed_cells [llength $removed] \
  moved_cells $moved rerouted_nets $rerouted router_violations $violations antenna_violations $antennas]
puts "eco: $changes"
if {$violations} {
  error "eco: the router left $violations violations, see $reports/eco_drc.rpt"
}

save_stage eco

# Time the repaired layout, and report the changes and the slack before and after
read_extraction eco
set after [eco_figures after]
report_corners eco
set channel [open $reports/eco.txt w]
foreach {name value} [concat $changes $before $after] {
  puts $channel "$name $value"
}
close $channel
puts [string trim [read_file $reports/eco.txt]]
