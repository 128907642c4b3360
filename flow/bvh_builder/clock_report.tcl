# Top clock tree against the engines' insertion

source flow/common/load.tcl
source flow/common/corners.tcl
source $::env(PLAN)
set stage $::env(CLOCK_STAGE)
load_stage_corners $stage
set ::clock_tree_built 1
read_constraints
set_clock_wires
set spef [file join $out_dir $stage.spef]
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -global_routing
}
set reports [file join $out_dir reports]

# Read a table of the clock pin of a block view: its slew index and the values of one arc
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

proc pin_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  regexp {\(clk \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> early late
  return [list $early $late]
}

# Compare, at each corner, the top's registers with each engine's registers, which the
# clock reaches through its pin and the insertion that its view gives at that pin's slew
set block [ord::get_db_block]
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $engine_master} {
    lappend engines [$inst getName]
  }
}
set engines [lsort $engines]
set views [dict create slow $::env(BLOCK_SLOW_LIBS) fast $::env(BLOCK_FAST_LIBS)]
set channel [open $reports/clock_engines.txt w]
puts $channel "Clock arrival in ps at $stage, registers midway between early and late"
foreach corner {slow fast} {
  lassign [clock_arrivals $corner] earliest latest mean
  puts $channel ""
  puts $channel "$corner corner: top registers from $earliest to $latest, mean $mean"
  puts $channel [format "%-10s %8s %8s %10s %10s %8s" engine pin slew insertion registers "to top"]
  set min_table [view_table [dict get $views $corner] min_clock_tree_path]
  set max_table [view_table [dict get $views $corner] max_clock_tree_path]
  foreach engine $engines {
    set pin [get_pins $engine/clk]
    lassign [pin_arrival $pin $corner] early late
    set slew [get_property $pin slew_max]
    set inside [expr {(([table_value $min_table $slew] + [table_value $max_table $slew]) / 2)}]
    set registers [expr {($early + $late) / 2 + $inside}]
    puts $channel [format "%-10s %8.1f %8.1f %10.1f %10.1f %+8.1f" $engine [expr {($early + $late) / 2}] \
      $slew $inside $registers [expr {$registers - $mean}]]
  }
}
puts $channel ""
close $channel
report_clock_skew -setup -include_internal_latency -digits 1 >> $reports/clock_engines.txt
report_clock_skew -hold -include_internal_latency -digits 1 >> $reports/clock_engines.txt
puts [string trim [read_file $reports/clock_engines.txt]]
