# Layout figures of one level

# Read the views and the layout
foreach lef $::env(FIGURES_LEFS) {
  read_lef $lef
}
foreach library $::env(FIGURES_LIBS) {
  read_liberty $library
}
set layout $::env(FIGURES_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out [open $::env(FIGURES_OUT) w]
puts $out "layout $layout"

# Add up the placed cell and macro areas. Taps count as cells, fill and decap do not.
set cell_area 0.0
set macro_area 0.0
set cells 0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp -nocase {^(FILL|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp -nocase {^TAPCELL} $name]} {
    continue
  }
  incr cells
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    error "cell $name has no threshold flavour in its name"
  }
  dict incr flavours $flavour
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
puts $out "core_area_um2 [format %.1f $core_area]"
puts $out "cell_area_um2 [format %.1f $cell_area]"
puts $out "macro_area_um2 [format %.1f $macro_area]"
puts $out "cells $cells"
dict for {flavour count} $flavours {
  puts $out "cells_$flavour $count"
}

# Find out whether a clock tree stands between the clock port and the registers
set clock_net [[$block findBTerm $::env(FIGURES_CLOCK)] getNet]
set direct 0
set repeaters 0
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    incr direct
  } else {
    incr repeaters
  }
}
puts $out "clock_port_sinks $direct"
puts $out "clock_port_repeaters $repeaters"

# Follow the clock of a pin up its tree: the buffer that drives it, the clock gates on the way,
# and the group root (clock_root_*) or clock port where the way ends
proc clock_way {pin} {
  set net [$pin getNet]
  set leaf -
  set leaf_cell -
  set gates {}
  for {set depth 0} {$depth < 60} {incr depth} {
    if {$net eq "NULL"} {
      return [list $leaf $leaf_cell $gates open -]
    }
    if {[llength [$net getBTerms]]} {
      return [list $leaf $leaf_cell $gates port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list $leaf $leaf_cell $gates undriven [$net getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$leaf eq "-"} {
      set leaf [$inst getName]
      set leaf_cell $master
    }
    if {[string match clock_root_* [$inst getName]]} {
      return [list $leaf $leaf_cell $gates root [$inst getName]]
    }
    if {[string match ICG* $master]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } else {
      set input [$inst findITerm A]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
  }
  return [list $leaf $leaf_cell $gates deep -]
}

# List the spare flops, and any cell named like one, with the way to their clock
set spare_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp -nocase {(^|/)spare} $name]} {
    continue
  }
  if {![[$inst getMaster] isSequential] && ![string match *_dff $name]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set way [list - - {} nopin -]
  } else {
    set way [clock_way $pin]
  }
  lappend spare_flops [concat [list $name [[$inst getMaster] getName]] $way]
}
puts $out "spare_flops [llength $spare_flops]"

# Time the clock in the functional mode once a tree stands
if {$repeaters > 0 && $direct <= $repeaters} {
  set sdc_mode func
  set scan_en_case 0
  set ::clock_tree_built 1
  source $::env(FIGURES_SDC)
  set_propagated_clock [all_clocks]

  # Take the most exact parasitics that the layout allows
  set wired 0
  set guided 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set wired 1
      break
    }
    if {!$guided && [llength [$net getGuides]]} {
      set guided 1
    }
  }

  # Set the layer resistance first, which extraction also takes, since the LEF has none.
  # Clock wires are estimated on M5, where the tree runs, as the flow's stages do.
  source $::env(FIGURES_RC)
  set_wire_rc -clock -layer M5
  if {$::env(FIGURES_SPEF) ne ""} {
    read_spef $::env(FIGURES_SPEF)
    puts $out "parasitics extracted"
  } elseif {$wired} {
    # Pass the extraction to the timer through a SPEF, since it is kept in the database only
    set spef [file rootname $::env(FIGURES_OUT)].spef
    extract_parasitics -ext_model_file $::env(FIGURES_RCX)
    write_spef $spef
    read_spef $spef
    puts $out "parasitics extracted"
  } else {
    if {$guided} {
      estimate_parasitics -global_routing
      puts $out "parasitics estimated_from_global_route"
    } else {
      estimate_parasitics -placement
      puts $out "parasitics estimated_from_placement"
    }
  }
  with_output_to_variable skew {report_clock_skew -setup -digits 1}
  with_output_to_variable latency {report_clock_latency -digits 1}
  puts $out "BEGIN skew\n$skew\nEND skew"
  puts $out "BEGIN latency\n$latency\nEND latency"

  # Time the clock at each spare flop, midway between early and late
  foreach index [lsearch -all [lmap flop $spare_flops {expr {[lindex $flop 5] ne "nopin"}}] 1] {
    set flop [lindex $spare_flops $index]
    set arrival -
    set text ""
    catch {
      with_output_to_variable text {
        report_arrival -digits 3 [get_pins [lindex $flop 0]/CLK]
      }
    }
    if {[regexp {\(clk \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      set arrival [format %.1f [expr {($early + $late) / 2}]]
    }
    lset spare_flops $index [linsert $flop end $arrival]
  }
}
puts $out "BEGIN spares"
foreach flop $spare_flops {
  lassign $flop name cell leaf leaf_cell gates end root arrival
  puts $out [join [list $name $cell $leaf $leaf_cell [expr {[llength $gates] ? [join $gates ,] : "-"}] $end $root \
    [expr {$arrival eq "" ? "-" : $arrival}]]]
}
puts $out "END spares"
close $out
puts "figures: wrote $::env(FIGURES_OUT)"
