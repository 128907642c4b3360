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
