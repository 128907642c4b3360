# Engine port slack, alone or flat

# Read one corner's views and the netlists
foreach lef $::env(PORT_TIMING_LEFS) {
  read_lef $lef
}
foreach library $::env(PORT_TIMING_LIBS) {
  read_liberty $library
}
foreach netlist $::env(PORT_TIMING_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(PORT_TIMING_TOP)

# Read the parasitics, each block's under its instance path
foreach {path spef} $::env(PORT_TIMING_SPEF) {
  if {$path eq "."} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# Constrain in the sign-off mode, with the tree built, so that port delays count from the
# mean clock arrival
set sdc_mode $::env(PORT_TIMING_MODE)
set scan_en_case [dict get {func 0 shift 1} $sdc_mode]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(PORT_TIMING_SDC)
set_propagated_clock [all_clocks]
puts "port timing: $::env(PORT_TIMING_TOP) in mode $sdc_mode at corner $::env(PORT_TIMING_CORNER)"

# Worst slack of the paths from or to a pin, or "none" without a path
proc worst_slack {direction pin delay} {
  set option [dict get {input -from output -to through -through} $direction]
  set paths [find_timing_paths $option $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return none
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack] || $slack > 1e20} {
    return none
  }
  return [format %.1f $slack]
}

# Write the slack of every port or block pin but the clock
set out [open $::env(PORT_TIMING_OUT) w]
puts $out "instance,port,direction,setup_ps,hold_ps"
set count 0
if {$::env(PORT_TIMING_INSTANCES) eq ""} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} {
      continue
    }
    set direction [get_property $port direction]
    puts $out ".,$name,$direction,[worst_slack $direction $port max],[worst_slack $direction $port min]"
    incr count
  }
} else {
  foreach instance $::env(PORT_TIMING_INSTANCES) {
    foreach pin [get_pins $instance/*] {
      set name [get_property $pin name]
      if {$name eq "clk"} {
        continue
      }
      set direction [get_property $pin direction]
      puts $out "$instance,$name,$direction,[worst_slack through $pin max],[worst_slack through $pin min]"
      incr count
    }
  }
}
close $out
puts "port timing: wrote $count ports to $::env(PORT_TIMING_OUT)"

# Count the drivers without parasitics whose nets have loads. Unused outputs, such as
# spare SRAM read bits, have no wire and need none.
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
puts "unannotated drivers with loads [llength $loaded], without loads $unloaded"
foreach name [lrange $loaded 0 9] {
  puts "unannotated driver with loads $name"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
