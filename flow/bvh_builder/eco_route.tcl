# Routing of the patched nets with every other net held

source flow/common/load.tcl
set reports [file join $out_dir reports]
read_platform

# Start from the patch's DEF. Held nets can't be made special in a session that read the
# database, because the router then crashes.
read_def [file join $out_dir patch.def]
set block [ord::get_db_block]
set routed [dict create]
foreach name [split [string trim [read_file [file join $out_dir eco_nets.txt]]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    error "eco route: no net $name"
  }
  dict set routed $name 1
}

# Turn a net's wires and vias into special shapes of the same net, which the router keeps as
# they are. Fixed wires of a regular net stall it, and free wires would move.
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc hold_wires {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set special [odb::dbSWire_create $net ROUTED]
  set count 0
  $::iterator begin $wire
  while {[$::iterator next $::shape]} {
    if {[$::shape isVia]} {
      lassign [$::shape getViaXY] x y
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$::shape getBox]
      odb::dbSBox_create $special [$::shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# Hold every net that the ECO leaves alone as a special net
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  incr shapes [hold_wires $net]
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  incr held
}

# Keep the wires of each net that only gains loads, and leave it its driver and the new loads
# alone in this session, so that the router draws just the branch from the driver's pin.
# The splice adds that branch to the net's old wiring.
set branches [dict create]
foreach line [split [string trim [read_file [file join $out_dir eco_branches.txt]]] "\n"] {
  lassign $line name inst pin
  dict lappend branches $name "$inst $pin"
}
set cut_off [dict create]
dict for {name loads} $branches {
  set net [$block findNet $name]
  incr shapes [hold_wires $net]
  foreach iterm [$net getITerms] {
    set inst [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT" && "$inst $pin" ni $loads} {
      $iterm disconnect
      set plain [string map {\\ {}} $inst]
      dict set cut_off iterm:$plain/$pin 1
      dict set cut_off inst:$plain 1
    }
  }
  dict set cut_off net:$name 1
}
puts "eco route: held $held nets with $shapes shapes, routing [dict size $routed], [dict size $branches] of them as branches"

# Route on M2 to M4 alone, so that no wire of M5 and above changes
set bottom_layer $::env(ECO_BOTTOM_LAYER)
set top_layer $::env(ECO_TOP_LAYER)
set_routing_layers -signal $bottom_layer-$top_layer
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -spread_off_track \
  -output_drc $reports/eco_route_drc.rpt -verbose 1

# Count what the router left. A violation between a branch net's held wires and the pins that
# this session cut off from it is no fault of the layout, since those pins are on that net.
# The final stage checks the spliced layout with its true nets.
set violations 0
set cut_off_only 0
set sources {}
set lines [split [read_file $reports/eco_route_drc.rpt] "\n"]
lappend lines "violation type: end"
foreach line $lines {
  if {[string match "violation type:*" $line] && [llength $sources]} {
    set own 1
    foreach source $sources {
      if {![dict exists $cut_off $source]} {
        set own 0
      }
    }
    if {$own} {
      incr cut_off_only
    } else {
      incr violations
    }
    set sources {}
  } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> listed]} {
    set sources [string map {\\ {}} $listed]
  }
}
set open {}
foreach name [dict keys $routed] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend open $name
  }
}
puts "eco route: $violations violations, $cut_off_only more only at pins cut off from a branch net,\
  [llength $open] nets without wires"
set channel [open $reports/eco_route.txt w]
puts $channel "held_nets $held"
puts $channel "held_shapes $shapes"
puts $channel "routed_nets [dict size $routed]"
puts $channel "branch_nets [dict size $branches]"
puts $channel "router_violations $violations"
puts $channel "violations_at_cut_off_pins $cut_off_only"
puts $channel "unrouted_nets [llength $open]"
close $channel
if {$violations || [llength $open]} {
  error "eco route: $violations violations and [llength $open] unrouted nets, see $reports/eco_route_drc.rpt"
}

write_def [file join $out_dir route.def]
