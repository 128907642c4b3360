# Timing read-back of the hand-off views

set part $::env(HANDOFF_PART)
set out $::env(HANDOFF_TABLE)

# Read the views of this part
read_lef $::env(TECH_LEF)
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}

# Count a model's pins alone, without timing
if {$part eq "model"} {
  set pins [get_lib_pins */$::env(HANDOFF_TOP)/*]
  puts "handoff timing: model $::env(HANDOFF_TOP) with [llength $pins] pins"
  exit
}

foreach netlist $::env(HANDOFF_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(HANDOFF_TOP)
puts "handoff timing: $part linked $::env(HANDOFF_TOP) with [llength [get_cells -hierarchical *]] instances"

# Read the parasitics, each block's under its instance path
foreach {path spef} $::env(HANDOFF_SPEF) {
  if {$path eq "."} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# Time the ports against the clock at the clock port, so that the block model and the
# netlist meet the same constraints
proc port_constraints {} {
  create_clock -name clk -period 1000 [get_ports clk]
  set_propagated_clock [all_clocks]
  set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
  set_input_delay 0 -clock clk $inputs
  set_output_delay 0 -clock clk [all_outputs]
  set_load 8 [all_outputs]

  # Derate as the constraints do. The model holds derated checks at its inputs, and the timer
  # derates its output arcs.
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}

# Worst slack of the paths from or to a port, or "none" without a path
proc worst_slack {port delay} {
  set option [dict get {input -from output -to} [get_property $port direction]]
  set paths [find_timing_paths $option $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return none
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack] || $slack > 1e20} {
    return none
  }
  return [format %.1f $slack]
}

if {$part eq "flat"} {
  # Constrain in mode func with the tree built, as sign-off does
  set sdc_mode func
  set scan_en_case 0
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  source $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
} else {
  port_constraints
}

# Write the slack of every port but the clock
if {$part ne "flat"} {
  set table [open $out w]
  puts $table "port,direction,setup_ps,hold_ps"
  set count 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} {
      continue
    }
    puts $table "$name,[get_property $port direction],[worst_slack $port max],[worst_slack $port min]"
    incr count
  }
  close $table
  puts "handoff timing: wrote $count ports to $out"
}

# Count the drivers without parasitics
if {$::env(HANDOFF_SPEF) ne ""} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unloaded 0
  set loaded {}
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
      error "unannotated driver $name can't be found"
    }
    set net [get_nets -quiet -of_objects $driver]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $net] && [llength $loads]} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  puts [string trim [lindex [split $annotation "\n"] 0]]
  puts "unannotated drivers with loads [llength $loaded], without loads $unloaded"
  foreach name [lrange $loaded 0 9] {
    puts "unannotated driver with loads $name"
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
