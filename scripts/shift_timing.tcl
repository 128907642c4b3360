# Scan path slack in mode shift

# Read one corner's views and the netlists
foreach lef $::env(SHIFT_TIMING_LEFS) {
  read_lef $lef
}
foreach library $::env(SHIFT_TIMING_LIBS) {
  read_liberty $library
}
foreach netlist $::env(SHIFT_TIMING_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(SHIFT_TIMING_TOP)

# Read the parasitics, each block's under its instance path
foreach {path spef} $::env(SHIFT_TIMING_SPEF) {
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

# Constrain in mode shift with the tree built. No scan_en_case is set, so scan_en stays free
# and the clock passes the clock gates to the registers behind them.
set sdc_mode shift
set ::clock_tree_built 1
source $::env(SHIFT_TIMING_SDC)
set_propagated_clock [all_clocks]
rename set_output_delay {}
rename set_output_delay_on_edge set_output_delay
puts "shift timing: [dict size $referenced_outputs] output ports timed on the clock's edge with their reference pin's arrival"
puts "shift timing: $::env(SHIFT_TIMING_TOP) in mode $sdc_mode at corner $::env(SHIFT_TIMING_CORNER), scan_en free"

# Find the scan flops and their clocks
set cell $::env(SHIFT_TIMING_SCAN_CELL)
set flops [get_cells -hier -filter "ref_name == $cell"]
if {![llength $flops]} {
  error "no $cell instance found"
}
set clocks {}
foreach pin [get_pins -of_objects $flops -filter "name == CLK"] {
  set names [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  dict set clocks [string range [get_full_name $pin] 0 end-4] [expr {[llength $names] ? [join $names " "] : "none"}]
}
set scan_inputs [get_pins -of_objects $flops -filter "name == SI"]
set scan_outputs [get_ports -quiet {scan_out[*]}]
if {[llength $scan_inputs] != [llength $flops] || [dict size $clocks] != [llength $flops]} {
  error "[llength $flops] $cell instances but [llength $scan_inputs] SI and [dict size $clocks] CLK pins"
}

# Worst slack of each endpoint over every timed path, in one search
proc endpoint_slacks {pins delay} {
  set slacks {}
  set count [expr {2 * [llength $pins] + 10}]
  foreach path [find_timing_paths -to $pins -path_delay $delay -group_path_count $count -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    set name [get_full_name [get_property $path endpoint]]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

proc slack_field {slacks name} {
  if {![dict exists $slacks $name]} {
    return none
  }
  return [format %.1f [dict get $slacks $name]]
}

proc csv_field {text} {
  return "\"[string map {\" \"\"} $text]\""
}

# Write the setup and hold slack of every scan input and scan output port
set setup [endpoint_slacks $scan_inputs max]
set hold [endpoint_slacks $scan_inputs min]
set out [open $::env(SHIFT_TIMING_OUT) w]
puts $out "kind,pin,clock,setup_ps,hold_ps"
foreach pin $scan_inputs {
  set name [get_full_name $pin]
  set clock [dict get $clocks [string range $name 0 end-3]]
  puts $out "SI,[csv_field $name],$clock,[slack_field $setup $name],[slack_field $hold $name]"
}
if {[llength $scan_outputs]} {
  set setup [endpoint_slacks $scan_outputs max]
  set hold [endpoint_slacks $scan_outputs min]
}
foreach port $scan_outputs {
  set name [get_full_name $port]
  puts $out "scan_out,[csv_field $name],-,[slack_field $setup $name],[slack_field $hold $name]"
}
close $out
puts "shift timing: scan flops [llength $flops], scan output ports [llength $scan_outputs]"
puts "shift timing: wrote $::env(SHIFT_TIMING_OUT)"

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
