# Database, netlist and timing of the ECO's routed top

source flow/common/load.tcl
source flow/common/corners.tcl
set reports [file join $out_dir reports]
read_platform_corners
read_def [file join $out_dir final.def]
set block [ord::get_db_block]

# Set dont_touch on the spare gates and their tie nets again, since the DEF does not carry it
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_lo [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Check the wiring of the rerouted nets by metal alone
set rerouted [split [string trim [read_file [file join $out_dir eco_nets.txt]]] "\n"]
set faults [check_wiring]
puts "eco final: $faults wiring faults"
if {$faults} {
  error "eco final: check_wiring found $faults faults"
}

# Check the design rules around the patch with the true nets, where the base's count is the
# bound, and the antennas of the routed nets. Every routed net must lie inside that area.
set area [string trim [read_file [file join $out_dir eco_area.txt]]]
lassign $area x0 y0 x1 y1
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  set box [$wire getBBox]
  if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
    error "eco final: the wires of $name leave the checked area $area"
  }
}
drt::check_drc -output_file $reports/eco_final_drc.rpt -box $area
set violations [llength [lsearch -all [split [read_file $reports/eco_final_drc.rpt] "\n"] "violation type:*"]]
set base_violations [llength [lsearch -all [split [read_file $reports/eco_base_drc.rpt] "\n"] "violation type:*"]]
set antennas 0
foreach name $rerouted {
  incr antennas [check_antennas -net $name]
}
puts "eco final: $violations violations around the patch, $base_violations in the base, $antennas antenna violations"
set channel [open $reports/eco_final_checks.txt w]
puts $channel "wiring_faults $faults"
puts $channel "violations_around_patch $violations"
puts $channel "violations_around_patch_in_base $base_violations"
puts $channel "antenna_violations $antennas"
close $channel
if {$violations > $base_violations || $antennas} {
  error "eco final: $violations violations against $base_violations in the base and $antennas antenna violations"
}

save_stage final
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] [file join $out_dir final.v]

# Time the extracted layout at both corners
set ::clock_tree_built 1
read_constraints
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file join $out_dir final.spef]
read_spef -corner slow [file join $out_dir final.spef]
read_spef -corner fast [file join $out_dir final.spef]
report_corners eco_final

# Slack of the new paths into word_data[95:94], and through every rerouted net
proc path_slack {args} {
  with_output_to_variable text {
    report_checks {*}$args -format end -group_path_count 1
  }
  if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $text -> slack]} {
    return $slack
  }
  return none
}
set endpoints [get_pins -of_objects [get_nets {eco_word_data_95_next eco_word_data_94_next}] -filter "direction == input"]
report_checks -path_delay max -corner slow -to $endpoints -group_path_count 2 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/eco_final_new_setup.txt
report_checks -path_delay min -corner fast -to $endpoints -group_path_count 2 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/eco_final_new_hold_fast.txt
report_checks -path_delay min -corner slow -to $endpoints -group_path_count 2 -endpoint_path_count 1 \
  -digits 1 > $reports/eco_final_new_hold_slow.txt
set channel [open $reports/eco_final_timing.txt w]
puts $channel [format "%-24s setup_slow_ps %8s hold_fast_ps %8s hold_slow_ps %8s" "word_data\[95:94\]/D" \
  [path_slack -path_delay max -corner slow -to $endpoints] [path_slack -path_delay min -corner fast -to $endpoints] \
  [path_slack -path_delay min -corner slow -to $endpoints]]
foreach name $rerouted {
  set through [get_nets $name]
  puts $channel [format "%-24s setup_slow_ps %8s hold_fast_ps %8s hold_slow_ps %8s" $name \
    [path_slack -path_delay max -corner slow -through $through] \
    [path_slack -path_delay min -corner fast -through $through] \
    [path_slack -path_delay min -corner slow -through $through]]
}
close $channel
puts [string trim [read_file $reports/eco_final_timing.txt]]
