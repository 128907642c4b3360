# Repair and detailed placement stage

source flow/common/load.tcl
source $::env(PLAN)
load_stage spares

# Buffer each output port whose net also feeds logic inside, so that the outside load never
# sets the slew at those gates. The level's timing model holds its input checks at the largest
# load of its output tables, and without the buffer it read those inputs several ps late. The
# buffers go in after global placement, which then stays as it was without them.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set isolated 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL" ||
      [string match scan_* [$bterm getName]]} {
    continue
  }
  set inside 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr inside
    }
  }
  if {!$inside} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]_port_buffer
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set inner_net [odb::dbNet_create $block ${name}_in]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  [$buffer findITerm A] connect $inner_net
  [$buffer findITerm Y] connect $net
  set pin [$bterm getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr isolated
}
connect_supplies
puts "detail place: $isolated output ports buffered apart from the logic that their net feeds"

read_constraints
check_constraints
estimate_parasitics -placement

# Repair slew, load and fanout, then setup, on the scan enable tree too
repair_design
repair_timing -setup

# Legalize, and stop on any cell or macro out of place
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_placed detail_place

save_stage detail_place
write_def [file join $out_dir detail_place.def]
write_verilog -remove_cells $::env(TAP_CELL) [file join $out_dir detail_place.v]
