# Shared steps of the layout stages

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)

# Read the technology, the cells, the macros and the slow corner
proc read_platform {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(BLOCK_SLOW_LIBS)] {
    read_liberty $lib
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

# Join every supply pin to its net
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Read the constraints so that a query which matches nothing stops the stage
proc read_constraints {} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::matched_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::matched_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args && "-of_objects" ni $args} {
        error "constraint matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  set ::sdc_mode func
  set ::func_period $::env(FUNC_PERIOD)
  set failed [catch {read_sdc $::env(SDC)} message]
  foreach query $queries {
    rename ::$query {}
    rename ::matched_$query ::$query
  }
  if {$failed} {
    error $message
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Stop on any endpoint or port that the constraints leave untimed
proc check_constraints {} {
  set report [file join $::out_dir reports check_setup.txt]
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock > $report
  set lines [split [string trim [read_file $report]] "\n"]
  if {[llength $lines] && [lindex $lines 0] ne ""} {
    puts [join $lines "\n"]
    error "check_setup found untimed endpoints or ports, see $report"
  }
  puts "check_setup: every endpoint and port is timed"
}

# Whole text of a file
proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Stop on any supply pin that is not on a supply net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        incr open
        if {$open <= 10} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
  puts "supplies: every supply pin is on its net"
}

# Report timing, the SRAM address and port paths, and the utilization of a placed stage
proc report_placed {stage} {
  set reports [file join $::out_dir reports]
  report_worst_slack -max -digits 1 > $reports/${stage}_wns.txt
  report_tns -digits 1 > $reports/${stage}_tns.txt
  report_checks -path_delay max -group_path_count 10 -format end > $reports/${stage}_endpoints.txt
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $reports/${stage}_worst_path.txt
  file delete $reports/${stage}_sram_address.txt
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::macro_master} {
      report_checks -path_delay max -to [get_pins [$inst getName]/addr_in*] -fields {fanout} -digits 1 \
        >> $reports/${stage}_sram_address.txt
    }
  }
  report_checks -path_delay max -from [all_inputs -no_clocks] -digits 1 > $reports/${stage}_inputs.txt
  report_checks -path_delay max -to [all_outputs] -digits 1 > $reports/${stage}_outputs.txt
  report_design_area > $reports/${stage}_area.txt
  foreach report {wns tns area} {
    puts [string trim [read_file $reports/${stage}_$report.txt]]
  }
}

# Read the platform and a stage's database
proc load_stage {name} {
  read_platform
  read_db [file join $::out_dir $name.odb]
}

proc save_stage {name} {
  write_db [file join $::out_dir $name.odb]
}

file mkdir [file join $out_dir reports]
