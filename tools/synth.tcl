# gatesyn synthesis of one level

set top $::env(TOP)
set netlist $::env(NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the slow corner, LVT first so that flops and clock buffers stay LVT
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# Keep every flop LVT, and allow the clock gate cell that the RTL instantiates
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
unset_dont_use ICGx1_ASAP7_75t_L

# Read the RTL, with hardened partitions as black boxes
set rtl_options {}
foreach block $::env(BLACKBOXES) {
  lappend rtl_options -blackbox $block
}
read_rtl -top $top {*}$rtl_options {*}$::env(RTL_FILES)
set_reset_inputs rst_n

# Keep every register of the RTL under its own name and polarity, because sign-off's
# RTL check pairs registers by name and can't follow constant or merged ones.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the functional constraints, with scan_en free as in the flow
set sdc_mode func
set func_period $::env(FUNC_PERIOD)
read_sdc -read_dir /opt/signoff $::env(SDC)

# Keep the instantiated clock gates
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Synthesize, with the inner stages kept for the equivalence check
synthesize -stages $::env(SYNTH_STAGES)
report_results
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate > $reports/estimate.txt
write_netlist $netlist
