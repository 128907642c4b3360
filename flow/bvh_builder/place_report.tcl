# Top placement report

source flow/common/load.tcl
source $::env(PLAN)
load_stage detail_place
read_constraints
estimate_parasitics -placement
set block [ord::get_db_block]
set reports [file join $out_dir reports]

# Find the engines by their master
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $engine_master} {
    lappend engines [$inst getName]
  }
}
set engines [lsort $engines]

# Report the load bus into each engine and the link out of it
set summary [open $reports/place_engine_ports.txt w]
puts $summary [format "%-12s %-10s %10s %10s %s" engine interface "slack ps" "min ps" "worst path"]
foreach engine $engines {
  foreach {interface pattern direction} {load load_* to link out_* from credit out_credit to} {
    set pins [get_pins -quiet $engine/$pattern]
    if {![llength $pins]} {
      continue
    }
    set paths [find_timing_paths -path_delay max -$direction $pins -group_path_count 1]
    set hold_paths [find_timing_paths -path_delay min -$direction $pins -group_path_count 1]
    if {![llength $paths]} {
      puts $summary [format "%-12s %-10s %10s" $engine $interface untimed]
      continue
    }
    set path [lindex $paths 0]
    set slack [format %.1f [get_property $path slack]]
    set hold_slack [expr {[llength $hold_paths] ? [format %.1f [get_property [lindex $hold_paths 0] slack]] : "-"}]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $summary [format "%-12s %-10s %10s %10s %s -> %s" $engine $interface $slack $hold_slack $start $end]
    report_checks -path_delay max -$direction $pins -fields {slew cap fanout} -digits 1 \
      > $reports/place_${interface}_[string map {/ _} $engine].txt
  }
}
close $summary

# Report the worst paths of the whole top, and apart from them those that start at a
# register, because the unbuffered scan_en net leads the list until repair
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/place_worst_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/place_worst_paths.txt
set register_clocks [all_registers -clock_pins]
report_checks -path_delay max -from $register_clocks -group_path_count 20 -endpoint_path_count 1 \
  -format end > $reports/place_register_endpoints.txt
report_checks -path_delay max -from $register_clocks -group_path_count 3 -fields {slew cap fanout} \
  -digits 1 > $reports/place_register_paths.txt
report_worst_slack -max -digits 1 > $reports/place_wns.txt
report_tns -digits 1 > $reports/place_tns.txt

# Measure the utilization of the top's own area: its cells, taps included, over the core
# that the macros and the keep-out leave free
set cell_area 0
set macro_area 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
lassign [lmap value $keepout {ord::microns_to_dbu $value}] x1 y1 x2 y2
set keepout_area [expr {double($x2 - $x1) * ($y2 - $y1)}]
set free_area [expr {$core_area - $macro_area - $keepout_area}]
set to_um2 [expr {1.0 / [ord::microns_to_dbu 1] / [ord::microns_to_dbu 1]}]
set utilization [open $reports/place_utilization.txt w]
puts $utilization [format "top cells, taps included   %8d" $cell_count]
puts $utilization [format "top cell area              %10.1f um2" [expr {$cell_area * $to_um2}]]
puts $utilization [format "free core area             %10.1f um2" [expr {$free_area * $to_um2}]]
puts $utilization [format "top own utilization        %10.1f %%" [expr {100.0 * $cell_area / $free_area}]]
puts $utilization [format "macro and engine area      %10.1f um2" [expr {$macro_area * $to_um2}]]
puts $utilization [format "utilization, macros in     %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $utilization

foreach report {place_wns place_tns place_engine_ports place_utilization} {
  puts [string trim [read_file $reports/$report.txt]]
}
