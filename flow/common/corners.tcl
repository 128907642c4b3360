# Two-corner timing of the stages after placement

# Read the technology, the cells and the macros at the slow and the fast corner
proc read_platform_corners {} {
  define_corners slow fast
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(BLOCK_SLOW_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(BLOCK_FAST_LIBS)] {
    read_liberty -corner fast $lib
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

proc load_stage_corners {name} {
  read_platform_corners
  read_db [file join $::out_dir $name.odb]
}

# Estimate clock wires on M5, where the tree runs, in place of the platform's mean of all
# layers, which is nearly three times as resistive
proc set_clock_wires {} {
  set_wire_rc -clock -layer M5
}

# Worst slack of one side at one corner, in ps
proc corner_slack {side corner} {
  with_output_to_variable text {
    report_checks -path_delay $side -corner $corner -format end -group_path_count 1
  }
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
      return $slack
    }
  }
  return "none"
}

# Total negative slack of one side at one corner, in ps
proc corner_tns {side corner} {
  with_output_to_variable text {
    report_checks -path_delay $side -corner $corner -format end -group_path_count 100000 -slack_max 0
  }
  set total 0.0
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9.]+)\s+\(VIOLATED\)} $line -> slack]} {
      set total [expr {$total + $slack}]
    }
  }
  return [format %.1f $total]
}

# Earliest and latest register clock arrival, and the mean, at one corner, in ps
proc clock_arrivals {corner} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [sta::is_clock [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]]} {
      continue
    }
    with_output_to_variable text {
      report_arrival -scene $corner -digits 3 $pin
    }
    if {[regexp {\(clk \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2}]
    }
  }
  if {![llength $arrivals]} {
    return {0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [lmap value [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean] {
    format %.1f $value
  }]
}

# Report setup at the slow corner, hold at both, the clock tree and the area of a stage,
# and keep the figures in one line of the stage's summary
proc report_corners {stage} {
  set reports [file join $::out_dir reports]
  set setup [corner_slack max slow]
  set tns [corner_tns max slow]
  set hold_fast [corner_slack min fast]
  set hold_slow [corner_slack min slow]
  report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.txt
  report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold_fast.txt
  report_checks -path_delay min -corner slow -digits 1 > $reports/${stage}_hold_slow.txt
  report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/${stage}_endpoints.txt
  report_checks -path_delay max -corner slow -from [all_inputs -no_clocks] -digits 1 > $reports/${stage}_inputs.txt
  report_checks -path_delay max -corner slow -to [all_outputs] -digits 1 > $reports/${stage}_outputs.txt
  report_clock_skew -setup -digits 1 > $reports/${stage}_skew.txt
  report_clock_skew -hold -digits 1 >> $reports/${stage}_skew.txt
  report_clock_latency -digits 1 > $reports/${stage}_latency.txt
  report_design_area > $reports/${stage}_area.txt
  set figures [list stage $stage setup_slow_ps $setup tns_slow_ps $tns hold_fast_ps $hold_fast \
    hold_slow_ps $hold_slow]
  foreach corner {slow fast} {
    lassign [clock_arrivals $corner] earliest latest mean
    lappend figures insertion_${corner}_ps $mean arrival_spread_${corner}_ps [format %.1f [expr {$latest - $earliest}]]
  }
  regexp {area ([0-9.]+) um\^2 ([0-9.]+)%} [read_file $reports/${stage}_area.txt] -> area utilization
  lappend figures area_um2 $area utilization_pct $utilization
  set channel [open $reports/${stage}_summary.txt w]
  foreach {name value} $figures {
    puts $channel "$name $value"
  }
  close $channel
  puts [string trim [read_file $reports/${stage}_summary.txt]]
}
