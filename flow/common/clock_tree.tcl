# Clock tree stage

source flow/common/load.tcl
source flow/common/corners.tcl
source flow/common/clock_macros.tcl
load_stage_corners detail_place
set block [ord::get_db_block]
read_constraints
set_clock_wires

# Take the SRAM clock pins off the clock before the tree is built. The tree builder would
# put them on a macro tree of their own, clocked well before the registers that face them.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(MACROS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] in $clock_nets} {
      lappend srams [list $inst $iterm]
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $srams] SRAM clock pins taken off the clock"

# Build the tree of LVT buffers, with a bound on its skew
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}$::env(TREE_OPTIONS)

hang_srams $srams
connect_supplies

# Legalize the tree's buffers
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners clock_tree

save_stage clock_tree
