# Release 1.2.1 patch of the routed top

source flow/common/load.tcl
source flow/common/corners.tcl
set base_dir $::env(ECO_BASE)
set reports [file join $out_dir reports]
read_platform_corners
read_db [file join $base_dir final.odb]
set block [ord::get_db_block]

# Stop unless the database writes exactly the base DEF, whose digest the stage has checked.
# The edit starts from the database, so the digests alone would not cover it.
set written [file join $out_dir base_from_database.def]
write_def $written
set same 1
set first [open $written rb]
set second [open [file join $base_dir final.def] rb]
while {$same} {
  set chunk [read $first 4194304]
  if {$chunk ne [read $second 4194304]} {
    set same 0
  } elseif {$chunk eq ""} {
    break
  }
}
close $first
close $second
file delete $written
if {!$same} {
  error "eco: [file join $base_dir final.odb] does not write [file join $base_dir final.def]"
}
puts "eco: the base database writes the released DEF"

# Find the merge's registers and the spare clusters in one pass over the cells. The scan
# flops have only QN, so a register holds its D value and its QN net carries the complement.
set merge u_output_merge
set targets {word_data[127] word_data[126] word_data[95] word_data[94] grant[1] grant[0]}
set registers [dict create]
set clusters [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(spare_\d+_\d+)_(\w+)$} $name -> cluster role]} {
    dict set clusters $cluster $role $inst
  } elseif {[string first $merge. $name] == 0} {
    foreach target $targets {
      if {$name eq "$merge.$target" || [string first "$merge.$target\$" $name] == 0} {
        dict lappend registers $target $inst
      }
    }
  }
}
foreach target $targets {
  if {![dict exists $registers $target] || [llength [dict get $registers $target]] != 1} {
    error "eco: no single register $merge.$target"
  }
  set inst [dict get $registers $target]
  set pins [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}]
  foreach pin {D SI SE CLK QN} {
    if {$pin ni $pins} {
      error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
  }
  if {"Q" in $pins} {
    error "eco: [$inst getName] has a Q pin, and the mapping takes the grant from QN"
  }
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# Take each word bit ahead of any buffer in front of its D pin. Such buffers are hold repair,
# and the new paths have hold to spare.
proc ahead_of_buffers {net} {
  for {set step 0} {$step < 10} {incr step} {
    set input {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        continue
      }
      set driver [$iterm getInst]
      set cell [lindex [get_lib_cells -quiet */[[$driver getMaster] getName]] 0]
      if {$cell ne "" && [get_property $cell is_buffer]} {
        foreach pin [$driver getITerms] {
          if {[[$pin getMTerm] getIoType] eq "INPUT" && [$pin getNet] ne "NULL"} {
            set input [$pin getNet]
          }
        }
      }
    }
    if {$input eq ""} {
      return $net
    }
    set net $input
  }
  return $net
}
set end_high [ahead_of_buffers [pin_net [dict get $registers word_data\[127\]] D]]
set end_low [ahead_of_buffers [pin_net [dict get $registers word_data\[126\]] D]]
set other_95 [ahead_of_buffers [pin_net [dict get $registers word_data\[95\]] D]]
set other_94 [ahead_of_buffers [pin_net [dict get $registers word_data\[94\]] D]]
set grant_1_n [pin_net [dict get $registers grant\[1\]] QN]
set grant_0_n [pin_net [dict get $registers grant\[0\]] QN]
foreach {label net} [list "word\[grant\]\[127\]" $end_high "word\[grant\]\[126\]" $end_low \
    "word\[grant\]\[95\]" $other_95 "word\[grant\]\[94\]" $other_94 "~grant\[1\]" $grant_1_n "~grant\[0\]" $grant_0_n] {
  puts [format "eco: %-18s on net %s, %d pins" $label [$net getName] [llength [$net getITerms]]]
}

# Time the nets that the patch loads, before any edit
proc path_slack {args} {
  with_output_to_variable text {
    report_checks {*}$args -format end -group_path_count 1
  }
  if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $text -> slack]} {
    return $slack
  }
  return none
}
set ::clock_tree_built 1
read_constraints
read_spef -corner slow [file join $base_dir final.spef]
read_spef -corner fast [file join $base_dir final.spef]
set timing [open $reports/eco_patch_before.txt w]
foreach net [list $end_high $end_low $other_95 $other_94 $grant_1_n $grant_0_n] {
  set through [get_nets [$net getName]]
  puts $timing [format "%-20s setup_slow_ps %8s hold_fast_ps %8s hold_slow_ps %8s" [$net getName] \
    [path_slack -path_delay max -corner slow -through $through] \
    [path_slack -path_delay min -corner fast -through $through] \
    [path_slack -path_delay min -corner slow -through $through]]
}
close $timing
puts [string trim [read_file $reports/eco_patch_before.txt]]

# Find the spare clusters whose gates are still free: every input on the cluster's tie net
# and every output open
proc middle {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}
set free [dict create]
set places [dict create]
foreach cluster [lsort [dict keys $clusters]] {
  set tie [$block findNet ${cluster}_lo]
  set usable [expr {$tie ne "NULL"}]
  set xs {}
  set ys {}
  dict for {role inst} [dict get $clusters $cluster] {
    lassign [middle $inst] x y
    lappend xs $x
    lappend ys $y
    if {$role eq "tielo"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq "CLK"} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT" && [$iterm getNet] ne $tie} {
        set usable 0
      }
      if {[$mterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        set usable 0
      }
    }
  }
  foreach role {inv0 inv1 inv2 nand2 aoi21 ao21 oai21 oa21} {
    if {![dict exists $clusters $cluster $role]} {
      set usable 0
    }
  }
  if {$usable} {
    dict set free $cluster 1
  }
  dict set places $cluster [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# Pick the select cluster: the free one whose middle has the least largest Manhattan distance
# to the four word_data registers, ties broken by the sum. The registers can stand far apart
# and the mux outputs reach them late, so the longest wire in series decides the slack. The
# spare grid was laid before this change, so the rule is only a stated choice among the
# clusters.
set units [$block getDbUnitsPerMicron]
set word_registers [lmap bit {127 126 95 94} {middle [dict get $registers word_data\[$bit\]]}]
set grant_registers [lmap bit {1 0} {middle [dict get $registers grant\[$bit\]]}]
set choices [open $reports/eco_patch_clusters.txt w]
set ranked {}
dict for {cluster place} $places {
  set reaches [lmap register $word_registers {distance $place $register}]
  set largest [tcl::mathfunc::max {*}$reaches]
  set total [tcl::mathop::+ {*}$reaches]
  set grant_reach [tcl::mathop::+ {*}[lmap register $grant_registers {distance $place $register}]]
  puts $choices [format "%s at %.2f %.2f largest %.2f um sum %.2f um grant %.2f um free %d" $cluster \
    {*}[lmap value [concat $place $largest $total $grant_reach] {expr {$value / double($units)}}] \
    [dict exists $free $cluster]]
  if {[dict exists $free $cluster]} {
    lappend ranked [list $cluster $largest $total $grant_reach]
  }
}
close $choices
if {[llength $ranked] < 2} {
  error "eco: [llength $ranked] spare clusters are free, and the patch takes two"
}
set select_cluster [lindex [lsort -integer -index 1 [lsort -integer -index 2 $ranked]] 0 0]

# Pick the grant cluster: the free one nearest the grant registers, other than the select
# cluster. Its inverters give the grant in true polarity and keep the long wires off the
# registers' QN, which also drives the merge's select tree.
set grant_cluster [lindex [lsort -integer -index 3 [lsearch -all -inline -not -index 0 $ranked $select_cluster]] 0 0]

# Pick a buffer for each of the two kind bits: a free buffer of the cluster nearest the bit's
# driver, other than the select cluster. The mux drives these bits with small inverters and
# their registers can stand far from the select cluster, so a buffer beside the driver takes the
# long wire.
set uses [dict create $select_cluster {nand2 inv0 inv1 aoi21 ao21 inv2 oai21 oa21} $grant_cluster {inv0 inv1}]
set kind_buffers {}
foreach net [list $end_high $end_low] {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "eco: net [$net getName] has no driver"
  }
  set nearest {}
  foreach entry $ranked {
    set cluster [lindex $entry 0]
    if {$cluster eq $select_cluster} {
      continue
    }
    set taken [expr {[dict exists $uses $cluster] ? [dict get $uses $cluster] : {}}]
    set role [lindex [lsearch -all -inline -not -regexp {buf0 buf1} "^([join $taken |])\$"] 0]
    if {$role eq ""} {
      continue
    }
    set reach [distance [dict get $places $cluster] [middle $driver]]
    if {$nearest eq "" || $reach < [lindex $nearest 2]} {
      set nearest [list $cluster $role $reach]
    }
  }
  if {$nearest eq ""} {
    error "eco: no spare buffer is free for net [$net getName]"
  }
  lassign $nearest cluster role
  dict lappend uses $cluster $role
  lappend kind_buffers $cluster $role
}
puts "eco: select cluster $select_cluster, grant cluster $grant_cluster, kind buffers $kind_buffers"

# Check the design rules of the base around every cell that the patch touches, before any
# edit, as the ground that the ECO's own check is held to
set margin [expr {5 * $units}]
set xs {}
set ys {}
set touched {}
foreach cluster [dict keys $uses] {
  lappend touched {*}[dict values [dict get $clusters $cluster]]
}
foreach net [list $end_high $end_low $other_95 $other_94 $grant_1_n $grant_0_n] {
  foreach iterm [$net getITerms] {
    lappend touched [$iterm getInst]
  }
}
foreach inst $touched {
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
set channel [open [file join $out_dir eco_area.txt] w]
puts $channel $area
close $channel
drt::check_drc -output_file $reports/eco_base_drc.rpt -box $area
set base_violations [llength [lsearch -all [split [read_file $reports/eco_base_drc.rpt] "\n"] "violation type:*"]]
puts [format "eco: %d violations in the base within %.1f %.1f %.1f %.1f um" $base_violations \
  {*}[lmap value $area {expr {$value / double($units)}}]]

# Lift dont_touch on the gates in use and their tie nets, since the database refuses to
# connect a pin of a dont_touch cell
set gates {}
set ties {}
dict for {cluster roles} $uses {
  foreach role $roles {
    set inst [dict get $clusters $cluster $role]
    $inst setDoNotTouch 0
    lappend gates $inst
  }
  set tie [$block findNet ${cluster}_lo]
  $tie setDoNotTouch 0
  lappend ties $tie
}

# Highest routing level that a net's wiring reaches, vias counted at their upper layer
proc wire_top_level {net} {
  set wire [$net getWire]
  set top 0
  if {$wire eq "NULL"} {
    return $top
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via eq "NULL" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}]
    } else {
      set layer [$shape getTechLayer]
    }
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  return $top
}

# Take the wires off the nets that lose a pin. A net that only gains loads is routed anew where
# its wiring lies within the ECO's layers, which gives the router room at its old pins (in one
# run the branch of a word bit's D net could not pass the register's QN wire beside its driver).
# A net whose wiring reaches above them keeps its wires, and the router adds a branch to it, so
# that no wire above the ECO's layers moves (the grant's QN nets reach M5 and feed the select
# tree).
set eco_top_level [[[$block getTech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
set branched {}
set rerouted [concat [list $other_95 $other_94] $ties]
foreach net [list $end_high $end_low $grant_1_n $grant_0_n] {
  if {[wire_top_level $net] > $eco_top_level} {
    lappend branched $net
  } else {
    lappend rerouted $net
  }
}
puts "eco: nets that gain a branch: [lmap net $branched {$net getName}]"
set changed [concat $branched $rerouted]
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Create the nets of the patch
set nets [dict create]
foreach name {grant_1 grant_0 word_127 word_126 end_of_task_n end_of_task word_data_95_in_n
    word_data_95_keep word_data_95_next word_data_94_in_n word_data_94_keep word_data_94_next} {
  if {[$block findNet eco_$name] ne "NULL"} {
    error "eco: net eco_$name exists already"
  }
  dict set nets $name [odb::dbNet_create $block eco_$name]
}
proc patch_net {name} {
  return [dict get $::nets $name]
}
set branches {}
set removed_nets {}
proc connect {cluster role pin net} {
  set inst [dict get $::clusters $cluster $role]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $cluster $role has no pin $pin"
  }
  $iterm disconnect
  $iterm connect $net
  if {$net in $::branched} {
    lappend ::branches "[$net getName] [$inst getName] $pin"
  }
}

# Invert the grant beside its registers
connect $grant_cluster inv0 A $grant_1_n
connect $grant_cluster inv0 Y [patch_net grant_1]
connect $grant_cluster inv1 A $grant_0_n
connect $grant_cluster inv1 Y [patch_net grant_0]

# Buffer the kind bits beside their drivers
lassign $kind_buffers cluster_127 role_127 cluster_126 role_126
connect $cluster_127 $role_127 A $end_high
connect $cluster_127 $role_127 Y [patch_net word_127]
connect $cluster_126 $role_126 A $end_low
connect $cluster_126 $role_126 Y [patch_net word_126]

# Decode the end-of-task kind, s = w127 & w126
connect $select_cluster nand2 A [patch_net word_127]
connect $select_cluster nand2 B [patch_net word_126]
connect $select_cluster nand2 Y [patch_net end_of_task_n]
connect $select_cluster inv0 A [patch_net end_of_task_n]
connect $select_cluster inv0 Y [patch_net end_of_task]

# Select bit 95: s ? grant[1] : w95 = AO21(s, grant[1], AOI21(w127, w126, ~w95))
connect $select_cluster inv1 A $other_95
connect $select_cluster inv1 Y [patch_net word_data_95_in_n]
connect $select_cluster aoi21 A1 [patch_net word_127]
connect $select_cluster aoi21 A2 [patch_net word_126]
connect $select_cluster aoi21 B [patch_net word_data_95_in_n]
connect $select_cluster aoi21 Y [patch_net word_data_95_keep]
connect $select_cluster ao21 A1 [patch_net end_of_task]
connect $select_cluster ao21 A2 [patch_net grant_1]
connect $select_cluster ao21 B [patch_net word_data_95_keep]
connect $select_cluster ao21 Y [patch_net word_data_95_next]

# Select bit 94: s ? grant[0] : w94 = OA21(~s, grant[0], OAI21(~s, 0, ~w94)). The OAI21's A2
# stays on the tie net, which keeps a load off ~s.
connect $select_cluster inv2 A $other_94
connect $select_cluster inv2 Y [patch_net word_data_94_in_n]
connect $select_cluster oai21 A1 [patch_net end_of_task_n]
connect $select_cluster oai21 B [patch_net word_data_94_in_n]
connect $select_cluster oai21 Y [patch_net word_data_94_keep]
connect $select_cluster oa21 A1 [patch_net end_of_task_n]
connect $select_cluster oa21 A2 [patch_net grant_0]
connect $select_cluster oa21 B [patch_net word_data_94_keep]
connect $select_cluster oa21 Y [patch_net word_data_94_next]

# Move the D pins of word_data[95:94] to the new nets. SI, SE and the clock stay as they are.
# A hold buffer that drove the D pin keeps its place and its input and is left with its output
# open, and its output net goes: in one run, kept in the path, such a buffer cost 78 ps at SS
# behind the select's AO21, which the new path's hold slack (over 100 ps at FF) does not need.
foreach {bit name} {95 word_data_95_next 94 word_data_94_next} {
  set iterm [[dict get $registers word_data\[$bit\]] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $name]
  if {$old ne $other_95 && $old ne $other_94} {
    foreach pin [$old getITerms] {
      puts "eco: [[$pin getInst] getName]/[[$pin getMTerm] getName] is left open, off net [$old getName]"
      $pin disconnect
    }
    set wire [$old getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend removed_nets [$old getName]
    odb::dbNet_destroy $old
  }
}

# Set dont_touch again
foreach inst $gates {
  $inst setDoNotTouch 1
}
foreach tie $ties {
  $tie setDoNotTouch 1
}

# Stop on a gate input left open or a new net without one driver and a load
foreach inst $gates {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}
foreach net [dict values $nets] {
  set directions [lmap iterm [$net getITerms] {[$iterm getMTerm] getIoType}]
  if {[llength [lsearch -all $directions OUTPUT]] != 1 || [llength [lsearch -all $directions INPUT]] < 1} {
    error "eco: net [$net getName] has pins $directions"
  }
}

# List the nets that the router takes, and the connections made
set channel [open [file join $out_dir eco_nets.txt] w]
foreach net [concat $changed [dict values $nets]] {
  puts $channel [$net getName]
}
close $channel
set channel [open [file join $out_dir eco_removed.txt] w]
puts $channel [join $removed_nets "\n"]
close $channel
set channel [open [file join $out_dir eco_branches.txt] w]
puts $channel [join $branches "\n"]
close $channel
set channel [open $reports/eco_patch.txt w]
puts $channel "select_cluster $select_cluster"
puts $channel "grant_cluster $grant_cluster"
puts $channel "kind_buffers $kind_buffers"
foreach inst $gates {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $channel "[$inst getName] [[$inst getMaster] getName] [join $pins { }]"
}
foreach bit {95 94} {
  set inst [dict get $registers word_data\[$bit\]]
  puts $channel "[$inst getName] D=[[[$inst findITerm D] getNet] getName]"
}
puts $channel "removed_nets [join $removed_nets { }]"
puts $channel "spare_gates_used [llength $gates]"
puts $channel "rerouted_nets [expr {[llength $changed] + [dict size $nets]}]"
close $channel
puts [string trim [read_file $reports/eco_patch.txt]]

write_def [file join $out_dir patch.def]
