# Clock group helpers

# Early and late clock arrival at a pin at one corner, in ps
proc pin_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  regexp {\(clk \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> early late
  return [list $early $late]
}

# Clock group of a register: the group whose root buffer (clock_root_GROUP) its clock passes,
# traced up through the tree's buffers and the clock gates, or none
proc register_group {inst clock_pin} {
  set net [[$inst findITerm $clock_pin] getNet]
  for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[regexp {^clock_root_([a-z0-9]+)(?:_(.*))?$} [$driver getName] -> kind rest]} {
      return [string trim "$kind $rest"]
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  }
  return none
}

# Leaf buffer, clock group and arrival at both corners of every spare flop, midway between
# early and late, for the figures check
proc report_spare_clocks {path} {
  set channel [open $path w]
  puts $channel [format "%-24s %-44s %-16s %8s %8s" flop leaf group slow fast]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_*_dff [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    set leaf [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]
    set arrivals {}
    foreach corner {slow fast} {
      if {[catch {pin_arrival [get_pins [$inst getName]/CLK] $corner} times]} {
        lappend arrivals -
      } else {
        lappend arrivals [format %.1f [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
      }
    }
    puts $channel [format "%-24s %-44s %-16s %8s %8s" [$inst getName] $leaf \
      [string map {" " _} [register_group $inst CLK]] {*}$arrivals]
  }
  close $channel
  puts [string trim [read_file $path]]
}
