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

# Set each output delay that names a reference pin on the clock's edge, with the pin's clock
# arrival added in. Sign-off's timer counts such a delay from the pin's early arrival for hold
# and its late one for setup, with no pessimism removal, while this timer takes the opposite
# arrivals less the shared clock path and read the engine's outputs 12 to 26 ps short.
rename set_output_delay set_output_delay_on_edge
set referenced_outputs {}
proc set_output_delay {args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0} {
    return [set_output_delay_on_edge {*}$args]
  }
  set pin [lindex $args $at+1]
  set args [lreplace $args $at $at+1]
  set at [lsearch -exact $args -clock]
  if {$at < 0 || "-clock_fall" in $args} {
    error "set_output_delay $args: a reference pin is taken only with -clock at its rising edge"
  }
  set clock [lindex [get_clocks [lindex $args $at+1]] 0]
  set name [get_full_name $pin]
  if {[catch {get_property $pin clocks} clocks] || [get_name $clock] ni [lmap found $clocks {get_name $found}]} {
    error "reference pin $name has no arrival of clock [get_name $clock]"
  }
  if {[llength $clocks] > 1} {
    error "reference pin $name has [llength $clocks] clocks, so its arrival is not that of [get_name $clock] alone"
  }
  lassign [lrange $args end-1 end] delay ports
  if {![string is double -strict $delay]} {
    error "set_output_delay $args: the delay must stand just before the ports"
  }
  set sides {}
  foreach side {-min -max} {
    if {$side in $args} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {-min -max}
  }
  set options [lsearch -all -inline -not -regexp [lrange $args 0 end-2] {^-(min|max)$}]
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set arrivals [dict create -min [get_property $pin arrival_min_rise] -max [get_property $pin arrival_max_rise]]
  foreach side $sides {
    set arrival [dict get $arrivals $side]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      error "reference pin $name has no $side arrival of clock [get_name $clock]"
    }
    set_output_delay_on_edge {*}$options $side [expr {$delay - ($arrival - $edge)}] $ports
  }
  puts [format "output delay %s %s on %d ports against %s, clock arrival %.1f early and %.1f late" \
    [join $sides " "] $delay [llength $ports] $name [dict get $arrivals -min] [dict get $arrivals -max]]
  foreach port $ports {
    dict set ::referenced_outputs [get_full_name $port] 1
  }
}

# Constrain in the sign-off mode, with the tree built, so that port delays count from the
# mean clock arrival
set sdc_mode $::env(PORT_TIMING_MODE)
set scan_en_case [dict get {func 0 shift 1} $sdc_mode]
set func_period $::env(PORT_TIMING_PERIOD)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(PORT_TIMING_SDC)
set_propagated_clock [all_clocks]
rename set_output_delay {}
rename set_output_delay_on_edge set_output_delay
puts "port timing: [dict size $referenced_outputs] output ports timed on the clock's edge with their reference pin's arrival"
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
