# Scan flop stage

source flow/common/load.tcl
load_stage taps
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each flop by the scan flop under the same name. Its scan input takes the flop's
# own output until the chains are stitched after the first placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFFHQN* $master]} {
    continue
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm QN] connect $output
  [$flop findITerm SI] connect $output
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
connect_supplies
check_supplies

# Check that no flop without scan is left
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] &&
      ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "flop [$inst getName] ([$master getName]) has no scan twin"
    incr plain
  }
}
if {$plain} {
  error "$plain flops are left without scan"
}
puts "scan: $swapped flops swapped to $::env(SCAN_FLOP)"

save_stage scan_swap
