# Engine clock arrival by group

source flow/common/clock_groups.tcl

# Registers that launch a list of the engine's outputs, by default the link, as a list of
# instance names
proc find_link_registers {{ports {done out_valid out_last out_data[*]}}} {
  set outputs [get_ports $ports]
  set found {}
  foreach start [get_fanin -to $outputs -startpoints_only -flat] {
    set inst [[ord::get_db_block] findInst [get_full_name [$start instance]]]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -unique $found]
}

# Clock arrival midway between early and late at every register and SRAM clock pin by clock
# group, as a dict from group to a list of arrivals in ps
proc engine_clock_groups {corner} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    if {[sta::is_clock [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]]} {
      continue
    }
    set inst [$block findInst [get_full_name $cell]]
    set group [register_group $inst [lindex [split [get_full_name $pin] /] end]]
    lassign [pin_arrival $pin $corner] early late
    dict lappend groups $group [expr {($early + $late) / 2}]
  }
  return $groups
}

# Mean arrival of each group at one corner, and of every register and SRAM as "engine"
proc engine_group_means {corner} {
  set means [dict create]
  set all {}
  dict for {group arrivals} [engine_clock_groups $corner] {
    dict set means $group [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend all {*}$arrivals
  }
  dict set means engine [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  return $means
}

# Write the count, mean and spread of each group at both corners
proc report_engine_groups {path} {
  set channel [open $path w]
  puts $channel [format "%-14s %6s %6s %8s %8s %8s" group corner count mean earliest latest]
  foreach corner {slow fast} {
    set groups [engine_clock_groups $corner]
    set all {}
    dict for {group arrivals} $groups {
      lappend all {*}$arrivals
    }
    dict set groups engine $all
    foreach group [lsort [dict keys $groups]] {
      set arrivals [dict get $groups $group]
      puts $channel [format "%-14s %6s %6d %8.1f %8.1f %8.1f" [string map {" " _} $group] $corner \
        [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
  }
  close $channel
  puts [string trim [read_file $path]]
}
